# Catskill-VSI

Catskill-VSI is the processing core of a through-wall vital-sign radar. It takes
one 64-cell range profile per 8 Hz frame from each of four receive channels,
removes wall and static clutter with a warm-started one-sided Jacobi SVD over a
64-frame window, band-passes every range cell to the breathing band, and
back-projects the four channels' energies onto a 32 x 32 floor image with its
eight strongest peaks. Results leave on AXI4-Stream and registers sit on APB.
It is built in IHP SG13G2 at 100 MHz with OpenROAD-flow-scripts and our own Tcl
hooks: four identical hardened channel partitions (`vsi_channel`) and a top
level (`vsi_top`), 19 SRAM macros.

## Release 1.0 and 1.0.1

Release 1.0 is commit df6032c (tagged `v1.0`). The block is signed off. One
`make signoff SIGNOFF_FLAGS=--record` from a fresh clone of 54c750f with an
empty `build/` rebuilt both levels to GDS without a stop, ended
`SIGNOFF PASS` at both levels (`signoff_vsi_channel_5`, `signoff_vsi_top_5`)
and passed every own script (`runs/signoff_5.rst`). The release runs
(`signoff run --release`) on its databases pass with nothing open at both
levels (`runs/release_1.rst`). The RTL is frozen at 09a57c3
(`runs/rtl_freeze.rst`).

Release 1.0.1 is commit 3bbf7b6 (tagged `v1.0.1`). It changes only the top's
hand-off views. The Liberty views are now one for each mode and corner,
written from the flat routed block with the SDC's OCV in their check arcs and
clock-tree figures, and the LEF pins carry antenna figures. `make handoff`
wrote them at f602a5b from the `eco` databases of the 1.0 sign-off runs, and
`make timing-model` (at 7ed60df) and `make antenna-check` pass on them
(`runs/views_1.rst`, run `views_1`). No input of a flow stage changed after
54c750f, so the 1.0 sign-off runs stand.

<img src="runs/vsi_top_routed.png" width="800" alt="routed vsi_top: four partitions side by side, the top's logic and three SRAMs in the centre column">

## Targets and measured results

Figures come from the closure run at 54c750f (`runs/signoff_5.rst`), that is
the sign-off runs `signoff_vsi_channel_5` and `signoff_vsi_top_5` and the own
checks on the `eco` databases. A row that names another run says so.

| target | required | measured | run |
| --- | --- | --- | --- |
| core clock, setup, slow corner with OCV | 100 MHz, slack >= 0 | partition +0.090 ns, top +0.585 ns | `signoff_vsi_channel_5`, `signoff_vsi_top_5` |
| hold, slow and fast | slack >= 0 | partition +0.042 ns, top +0.049 ns | same |
| APB clock | 50 MHz | met at the top | `signoff_vsi_top_5` |
| scan shift | 25 MHz, 4 chains a partition and 4 at the top | shift timing met at both levels, shift simulation passes on both final netlists | `signoff_vsi_*_5`, `make scan-shift` in the closure run |
| column pair | `pair_cycles * lanes <= 800` | 177 x 4 = 708 | `signoff_vsi_channel_5` |
| frame | `4 * sweep + overhead <= 12,500,000` | 4 x 356,832 + 391,396 = 1,818,724 | `signoff_vsi_channel_5` |
| outline | about 5:1, die at most 2,420,000 um2 a partition and 12,450,000 um2 the block | 7894.08 x 1576.26 um (5.01:1), die 2,417,117 um2 a partition and 12,443,123 um2 the block | `signoff_vsi_channel_5`, `signoff_vsi_top_5` |
| channels between partitions | at most 30 um | 20.16 um | specification, Top floorplan |
| cells of the partition | estimate 17,000 | 41,650 after synthesis (33,051 without ABC buffers), 44,563 instances in the final database without fillers | `signoff_vsi_channel_5`, `runs/sizing_1.rst` |
| cells of the top | estimate 12,000 | 17,778 after synthesis (16,341 without ABC buffers), 23,764 instances in the final database without fillers, the partitions counted as 4 macros | `signoff_vsi_top_5`, `runs/vsi_top_synth_1.rst` |
| clock tree | fanout 8, trunks on Metal4 and Metal5 only | 0 trunk wire pieces below Metal4 at both levels (444 trunk nets in the partition, 293 at the top) | `make rules-check` in the closure run |
| power | (none stated) | partition 41.82 mW on its workload at typical, top 194.2 mW with each partition at its own run's figure | `signoff_vsi_*_5` |
| static IR drop | 2.0% partition, 1.0% top (3% in all) | partition 0.142% (VSS) and 0.118% (VDD), top 0.152% (VSS) and 0.123% (VDD) | `signoff_vsi_*_5` |
| DRC and LVS | clean, no waiver | clean at both levels with the kit's main rules | `signoff_vsi_*_5` |
| slew, capacitance, fanout, clock slew | Liberty limits, 150 ps clock slew | met at both levels, clock slew 86 ps (partition) and 141 ps (top) at typical | `signoff_vsi_*_5` |
| benches and coverage | pass, 90% lines and branches | both levels pass, lines and branches 99.1/98.0% (partition) and 99.6/98.4% (top) | `signoff_vsi_*_5` |
| mutants | caught or proved | every survivor of the default draw proved equivalent | `signoff_vsi_*_5`, `runs/mutants_1.rst` |
| yield rules | padding, reserved Metal5 tracks, trunk layers | met in both layouts and both abstracts (0 padding misses, 0 shapes within a reserved track's clearance, 0 trunk pieces), and the kit's DRC finds no marker at a wire drawn on each reserved track, at both levels | `make rules-check` and `make rules-drc` in the closure run, the top's DRC in `runs/signoff_5.rst` |
| flat timing | every path class across the hierarchy | met in both modes at both corners, worst setup +0.090 ns and hold +0.044 ns | `make flat-timing` in the closure run |

What is closed and what is open:

- Closed: every target of the table, at both levels, in one uninterrupted
  run from a clean clone. The clock trunks stay on Metal4 and Metal5 through
  the ECO (`runs/clock_trunks_1.rst`).
- The DRC runs use the kit's main rules. The extra rules were not run.
- No test top has been routed over the delivered LEF with a net on every
  reserved track. The abstracts pass the rule check instead.
- The timing views and flat timing hold for the flow platform's standard-cell
  Liberty (revision 0.1.3). With the kit's later revision the partitions
  missed setup by 0.17 ns on the databases of 7801a79
  (`runs/flat_timing_3.rst`).
- Closed in 1.0.1: at every port, edge and clock, in both modes at slow,
  typical and fast, the top's Liberty views read at most 0.1 ps more slack
  than the flat routed block and at most 13 ps less. Their clock-tree figures bracket
  every register's latency within 10 ps. Against the flat block the 1.0 views
  were optimistic by up to 0.85 ns at a data port and 8.5 ns on the reset
  bounds (`runs/views_1.rst`).
- The LEF gives no `ANTENNAPARTIALMETALAREA`, so the block's own wire from a
  pin to its buffer is left out of the chip's antenna ratio on that net.
- The partition bench's three runs take 35.8 s of processor time together in
  CI at 8c32014, within the 40 s that the sign-off command asks for, but 45 to
  50 s on the loaded machine of the closure run (`runs/release_1.rst`). The
  40 s therefore holds only on a lightly loaded machine.
- `LANES` stays 4 for this release. A three-lane derivative stays open as
  area recovery (`runs/sizing_1.rst`, Design review C1.1 to C1.3).

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind `vsi_*` wrappers |
| `tb/`, `tests/` | self-checking testbenches, the case generator `tests/gen_cases.py` and its cases, unit benches, the four-state check, the scan shift simulation |
| `model/` | bit-accurate Python reference model and the long drift run |
| `constraints/` | one SDC per level and mode (`func`, `shift`) |
| `flow/` | ORFS configuration and Tcl hooks by level, the yield-rule script in `flow/common/rules.tcl` |
| `scripts/` | our own checks: floorplan, rules, clock and SRAM-input reports, flat timing |
| `signoff/`, `designs/` | sign-off configuration (locked limits included), open items and design descriptions |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | table of runs, run records, layout pictures |

## Tools

The project needs the installed `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the `ihp-sg13g2`
platform in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, Yosys, OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout with `$PYTHON_EXE` and Python 3 with
NumPy.

## Commands

The test command, which CI runs:

    make ci

It runs, side by side, `signoff run --only lock,design,bench,mutants,coverage`
at both levels, the partition flow through global placement with
`signoff run --early` on its database and the floorplan and scan-chain check
`scripts/check_floorplan.tcl`, the top's synthesis with `signoff run --early`
on its netlist, and the four-state check `tests/xcheck/run.sh`, and ends with a
line `ci: N passed, N failed`.

Other targets:

| target | what it does |
| --- | --- |
| `make signoff` | rebuilds both levels from the checkout to GDS, runs `signoff run` on each, then makes the hand-off views and runs our own checks (about 3 h on 15 cores); `SIGNOFF_FLAGS=--record` records the figures in `runs/signoff.csv` |
| `make channel-final`, `make channel-abstract` | partition to GDS, then its LEF abstract and one Liberty view per corner, each corner in its own session |
| `make channel-eco` | routed-database ECO of the partition in two passes (variants `eco1`, then `eco`), each with the clock trunks held, then its views from the `eco` database |
| `make top-final`, `make top-eco` | top to GDS with four partitions, then its two-pass routed-database ECO |
| `make own-checks` | scan shift simulation, flat timing, rule check (layouts and both abstracts) with its planted-fault and DRC runs, clock and SRAM-input reports, the timing-view and antenna checks |
| `make rules-drc-top` | the kit's DRC on a copy of the top's GDS with a wire on every reserved track (about an hour, not part of the own checks) |
| `make handoff` | each level's GDS, netlist and SPEF of every corner and SDC of each mode from its ECO database into `build/handoff/<level>`, the SDCs with their port budgets resolved, then `make top-views`; the SPEFs come from the sign-off runs, so those run first (about 5 min) |
| `make top-views` | the top's LEF abstract with Metal5 strips between the reserved tracks and antenna figures on its pins, and six Liberty views (`func` and `shift` at slow, typical and fast), each written from the flat routed block in a session of its own; it reads the sign-off runs' netlists and extraction and the hand-off SDCs, so it runs inside `make handoff` |
| `make timing-model` | every port of each top view against the flat routed block, both modes at slow, typical and fast, and the views' clock-tree figures against the registers' latencies |
| `make antenna-check` | the LEF's antenna figures against the database, then a copy with one figure removed, which the check must reject |
| `make cases` | regenerate the bench vectors from the model |
| `make model-long` | the 30,000-frame drift run of the model (about an hour) |

The release runs follow a recorded `make signoff` on its databases, each
with its own output folder:

    signoff run signoff/vsi_channel.toml --release --out build/signoff/release_vsi_channel
    signoff run signoff/vsi_top.toml --release --out build/signoff/release_vsi_top

Build output goes to `build/`.
