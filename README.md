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

## Release 1.1

Release 1.1 is commit 1c5029f (tagged `v1.1`). It takes each channel
partition from four multiplier lanes to three, the usable lane count nearest
the planned size. The function, ports, registers, clocks, modes, memories,
scan chains, constraints and yield rules are those of 1.0, and the partition
outline is derived again from the smaller netlist (20.16 um narrower a
partition, 80.64 um the block). Its RTL is that of be77225, unchanged since.

The block is signed off at 1.1. One `make signoff SIGNOFF_FLAGS=--record`
from a fresh clone of 1c5029f with an empty `build/` rebuilt both levels to
GDS without a stop, ended `SIGNOFF PASS` at both levels
(`signoff_vsi_channel_9`, `signoff_vsi_top_9`) and passed every own script,
`make handoff`, `make timing-model` and `make antenna-check` included
(`runs/three_lanes_3.rst`). The release runs (`signoff run --release`) on its
databases pass with nothing open at both levels (`release_vsi_channel_5`,
`release_vsi_top_4`).

The run of 8a6ad1f before it built the same databases and also ended
`SIGNOFF PASS` at both levels, with release runs passing at both levels, but
its view check failed: the top's Liberty views read the setup of
`scan_in[0]`, whose first load is a hold cell 1.2 mm from the pin, 12.6 ps
optimistic. 1c5029f changes only the top's view writer, which now adds the
routed port net's extra driver delay to the arcs.

The runs before it (`runs/three_lanes_1.rst`, `runs/three_lanes_2.rst`)
signed off the same partition database and missed at the top: at 66701b9 one
output buffer at 300.008 fF, flat hold by 0.067 ns and the `res_tready` view
arcs; at 7fa5c07 setup (-1.186 ns) and 318 fF on one ECO buffer above
`u_image` with its loads under it, and a port-register clock spread of
0.583 ns. The fixes: port buffers moved to their pins after global placement,
the partition's views measured with the SDC's derates, the top's hold
repaired to 0.08 ns, the south pins beside `u_image` with a soft blockage
under it, and the top's ECO buffering every net within 10% of a slew or
capacitance limit.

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

To build release 1.0.1, check out its commit in a clone of its own, with the
locked limits beside it as for any build, and run the same targets:

    git checkout 3bbf7b6
    make signoff SIGNOFF_FLAGS=--record
    make handoff

<img src="runs/vsi_top_routed.png" width="800" alt="routed vsi_top of the sign-off run of 8a6ad1f, whose layout 1c5029f's run repeats: four three-lane partitions side by side, the top's logic and three SRAMs in the centre column, the south pins beside u_image">

## Targets and measured results

Figures of 1.1 come from the sign-off run of 1c5029f
(`runs/three_lanes_3.rst`): `signoff_vsi_channel_9` and `signoff_vsi_top_9`
and the own checks on their `eco` databases. Figures of 1.0.1 come from the
closure run at 54c750f (`runs/signoff_5.rst`, `signoff_vsi_channel_5` and
`signoff_vsi_top_5`).

| target | required | 1.1 | 1.0.1 |
| --- | --- | --- | --- |
| verdict | `SIGNOFF PASS` | PASS at both levels | PASS at both levels |
| core clock, setup, slow corner with OCV | 100 MHz, slack >= 0 | partition +0.129 ns, top +0.438 ns | partition +0.090 ns, top +0.585 ns |
| hold, slow and fast | slack >= 0 | partition +0.041 ns, top +0.083 ns | partition +0.042 ns, top +0.049 ns |
| column pair | `pair_cycles * lanes <= 800` | 257 x 3 = 771 | 177 x 4 = 708 |
| frame | `4 * sweep + overhead <= 12,500,000` | 4 x 518,112 + 560,884 = 2,633,332 | 4 x 356,832 + 391,396 = 1,818,724 |
| die area, partition | at most 2,420,000 um2 | 1680.00 x 1421.70 um, 2,388,456 um2 | 1700.16 x 1421.70 um, 2,417,117 um2 |
| die area, block | at most 12,450,000 um2, about 5:1 | 7813.44 x 1576.26 um (4.96:1), 12,316,013 um2 | 7894.08 x 1576.26 um (5.01:1), 12,443,123 um2 |
| channels between partitions | at most 30 um | 20.16 um | 20.16 um |
| cells of the partition | estimate 17,000 | 38,927 after synthesis (30,834 without ABC buffers), 43,314 placed | 41,650 (33,049), 44,559 placed |
| cells of the top | estimate 12,000 | 17,778 after synthesis, 23,626 placed | 17,778 after synthesis, 23,764 placed |
| power at typical | (none stated) | partition 39.51 mW, top 184.5 mW | partition 41.82 mW, top 194.2 mW |
| static IR drop | 2.0% partition, 1.0% top | partition 0.129%, top 0.145% | partition 0.142%, top 0.152% |
| DRC and LVS | clean, no waiver | clean at both levels with the kit's main rules | clean at both levels with the kit's main rules |
| clock slew at typical | 150 ps | partition 114 ps, top 76 ps | partition 86 ps, top 141 ps |
| port-register clock spread, slow | 0.5 ns | partition 0.319 ns, top 0.430 ns | partition 0.334 ns, top 0.381 ns |
| benches and coverage | pass, 90% lines and branches | both levels pass; partition 99.2/98.1%, top 99.7/98.4% | 99.1/98.0%, 99.6/98.4% |
| mutants | caught or proved | every survivor proved equivalent (`runs/mutants_2.rst`, `runs/three_lanes_3.rst`) | every survivor proved equivalent (`runs/mutants_1.rst`) |
| partition bench time | 40 s for its runs | 70.0 s on a loaded machine (49.5 s in the run of 8a6ad1f), a listed miss | 50 s in the closure run |
| own checks | pass | pass | pass |

What is closed and what is open at 1.1:

- Closed: three lanes at both levels' benches with the locked benches, the
  outline derived again at 52%, both levels signed off in one uninterrupted
  `make signoff` of 1c5029f, every own script passing on its databases,
  every survivor of the default mutant draw proved equivalent, and every
  slot assertion seen to fire on a planted fault (`tests/engine/faults.sh`,
  in CI).
- Open: the partition bench's three runs take 70.0 s in the run of 1c5029f,
  beside other runs, and 49.5 s in that of 8a6ad1f, against 40 s. The
  engine-bound runs grow with the pair time (257 cycles against 177), and the
  bench was not made faster.
- The top's reserved-track DRC (`make rules-drc-top`, about 45 minutes) is
  not among the own checks of `make signoff`; it passed beside the run of
  8a6ad1f, on a top GDS equal to 1c5029f's (`runs/three_lanes_3.rst`).
- Open: the top's port-register clock spread, 0.430 ns against 0.5, was not
  traced; it was 0.583 ns in the run of 7fa5c07, whose top was placed
  differently.
- The items left open at 1.0.1 stay open: the kit's extra DRC rules, a test
  top routed over the LEF, the Liberty revision (0.1.3 against the kit's
  0.1.4) and the LEF's missing `ANTENNAPARTIALMETALAREA`.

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
on its netlist, the four-state check `tests/xcheck/run.sh` and the planted slot
faults of `tests/engine/faults.sh`, each of which must fire its own assertion, and ends with a
line `ci: N passed, N failed`.

Other targets:

| target | what it does |
| --- | --- |
| `make signoff` | rebuilds both levels from the checkout to GDS, runs `signoff run` on each, then makes the hand-off views and runs our own checks (about 3 h on 15 cores); `SIGNOFF_FLAGS=--record` records the figures in `runs/signoff.csv` |
| `make channel-final`, `make channel-abstract` | partition to GDS, then its LEF abstract and one Liberty view per corner, each corner in its own session: the writer's view with its check and clock-to-output arcs measured again on the routed partition with the SDC's derates (`scripts/timing_view.tcl`) |
| `make channel-eco` | routed-database ECO of the partition in two passes (variants `eco1`, then `eco`), each with the clock trunks held, then its views from the `eco` database on its sign-off extraction |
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
