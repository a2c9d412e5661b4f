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

**Status: sign-off passes on the closure run's databases
(`runs/signoff_4.rst`).** Both levels were rebuilt from a clean clone and end
`SIGNOFF PASS` in their whole sign-off runs (`signoff_vsi_channel_4`,
`signoff_vsi_top_4`), and our own scripts pass on the same databases: scan
shift, flat timing across the hierarchy, the yield-rule check on both
layouts and both abstracts with no clock-trunk wire below Metal4 (with its
planted-fault run and the kit's DRC over wires on the reserved tracks), the
clock and SRAM-input reports, and the timing-model comparison. The four-state check and the floorplan check pass in CI.
The run was not one unbroken `make signoff` at one commit: it stopped four
times on faults of the ECO, which were fixed in the flow and pulled into the
same clone (see below), so a single uninterrupted run stays to be made. The
`signoff run --release` passes with nothing open at both levels. The RTL is
frozen at 09a57c3 (`runs/rtl_freeze.rst`).

<img src="runs/vsi_top_routed.png" width="800" alt="routed vsi_top: four partitions side by side, the top's logic and three SRAMs in the centre column">

## Targets and measured results

Figures come from the closure run (`runs/signoff_4.rst`): the sign-off runs
`signoff_vsi_channel_4` and `signoff_vsi_top_4` and the own checks on the
`eco` databases built from a clean checkout, with the flow of 930c8cf (partition) and 1f48ba0 (top ECO and sign-off).
A row that names another run says so.

| target | required | measured | run |
| --- | --- | --- | --- |
| core clock, setup, slow corner with OCV | 100 MHz, slack >= 0 | partition +0.090 ns, top +0.585 ns | `signoff_vsi_channel_4`, `signoff_vsi_top_4` |
| hold, slow and fast | slack >= 0 | partition +0.042 ns, top +0.049 ns | same |
| APB clock | 50 MHz | met at the top | `signoff_vsi_top_4` |
| scan shift | 25 MHz, 4 chains a partition and 4 at the top | shift timing met at both levels; shift simulation passes on both final netlists | `signoff_vsi_*_4`, `make scan-shift` in the closure run |
| column pair | `pair_cycles * lanes <= 800` | 177 x 4 = 708 | `signoff_vsi_channel_4` |
| frame | `4 * sweep + overhead <= 12,500,000` | 4 x 356,832 + 391,396 = 1,818,724 | `signoff_vsi_channel_4` |
| outline | about 5:1; die at most 2,420,000 um2 a partition and 12,450,000 um2 the block | 7894.08 x 1576.26 um, 5.01:1; die 2,417,117 um2 a partition and 12,443,123 um2 the block, both goals met | `signoff_vsi_channel_4`, `signoff_vsi_top_4` |
| channels between partitions | at most 30 um | 20 um | `doc/spec/top_floorplan.rst` |
| cells, the size of each level | estimate 17,000 a partition and 12,000 the top | partition 41,650 after synthesis (33,051 without ABC buffers) and 44,563 instances in the final database without fillers; top 17,778 after synthesis (16,315 without buffers and ties) and 23,764 instances in the final database without fillers, the partitions counted as 4 macros; the partition's excess comes mainly from the four multiplier lanes (about 11,900 cells) and the 2,048-flop row register; size check passes at both levels | `signoff_vsi_*_4`, `runs/sizing_1.rst` |
| clock tree | fanout 8, trunks on Metal4 and Metal5 only | 0 trunk wire pieces below Metal4 at both levels (444 trunk nets in the partition, 293 at the top) | `make rules-check` in the closure run |
| power | (none stated) | partition 41.82 mW on its workload at typical; top 194.2 mW with each partition at its own run's figure | `signoff_vsi_*_4` |
| static IR drop | 2.0% partition, 1.0% top (3% in all) | partition 0.142% (VSS), 0.118% (VDD); top top 0.152% (VSS), 0.123% (VDD) | `signoff_vsi_*_4` |
| DRC and LVS | clean, no waiver | clean at both levels (kit's main rules; the extra rules are left out, as at a release of over 10,000 cells) | `signoff_vsi_*_4` |
| slew, capacitance, fanout, clock slew | Liberty limits, 150 ps clock slew | met at both levels | `signoff_vsi_*_4` |
| benches, coverage, mutants | pass, 90% lines and branches | both levels pass; lines and branches 99.1/98.0% (partition), 99.6/98.4% (top); every mutant of the default draw caught or proved equivalent; partition bench 38.7 s for its three runs | `signoff_vsi_*_4`, `runs/mutants_1.rst` |
| yield rules | padding, reserved Metal5 tracks, trunk layers | met in both layouts and both abstracts (0 padding misses, 0 shapes within a reserved track's clearance, 0 trunk pieces) | `make rules-check` in the closure run |
| flat timing | every path class across the hierarchy | met in both modes at both corners (`flat ... PASS` for func and shift, slow and fast) | `make flat-timing` in the closure run |

What is closed and what is open:

- Closed in the closure run: clock trunks on Metal4 and Metal5 only at both
  levels, through the ECO (`runs/clock_trunks_1.rst`); setup, hold, slew,
  capacitance, fanout and clock slew in both modes at every corner; the
  `die_area_um2` goals; every surviving mutant of the draw caught or proved
  equivalent (`runs/mutants_1.rst`); the top's LEF abstract with Metal5 open
  on the reserved tracks.
- The closure run was not one unbroken `make signoff`. It stopped four times
  on faults of the ECO, each fixed in the flow and pulled into the same clone
  before the stage that it changes; the partition's databases come from the
  flow of 930c8cf and the top's ECO and sign-off from 1f48ba0
  (`runs/signoff_4.rst`). A single uninterrupted run at one commit has not
  been made.
- The DRC runs use the kit's main rules; the extra rules are left out as at a
  release.
- The timing views and flat timing hold for the flow platform's standard-cell
  Liberty (revision 0.1.3); with the kit's later revision the partitions miss
  setup by 0.17 ns (`runs/flat_timing_3.rst`, measured on the databases of
  7801a79).
- The top's timing models (one Liberty view a corner) are optimistic on
  input checks by up to 0.36 ns (the OCV derate does not reach a Liberty
  check arc), and their `max_clock_tree_path` on `clk` (2.16 ns at slow) lies
  below every register of the block, a fault of the model writer; the chip
  balances to the block's own latency, 1.56 to 5.46 ns at slow
  (`runs/clock_latency_1.rst`).
- `LANES` stays 4 for this release. The three-lane derivative that the plan's
  sizing rule points to is open as area recovery (`runs/sizing_1.rst`,
  `doc/design_review.rst` C1.1 to C1.3).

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
| `make signoff` | rebuilds both levels from the checkout to GDS, runs `signoff run` on each, then our own checks and the hand-off views; takes hours |
| `make channel-final`, `make channel-abstract` | partition to GDS, then its LEF abstract and one Liberty view per corner, each corner in its own session |
| `make channel-eco` | routed-database ECO of the partition in two passes (variants `eco1`, then `eco`), each with the clock trunks held, then its views from the `eco` database |
| `make top-final`, `make top-eco` | top to GDS with four partitions, then its two-pass routed-database ECO |
| `make own-checks` | scan shift simulation, flat timing, rule check (layouts and both abstracts) with its planted-fault and DRC runs, clock and SRAM-input reports, the timing-model comparison |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of each level's ECO database into `build/handoff`, the SDCs with their port budgets resolved; runs `make top-views` first |
| `make top-views` | the top's LEF abstract with Metal5 strips between the reserved tracks and one Liberty view per corner |
| `make timing-model` | the top's Liberty views timed against the routed block at its ports, both modes, slow and fast |
| `make cases` | regenerate the bench vectors from the model |
| `make model-long` | the 30,000-frame drift run of the model (about an hour) |

Build output goes to `build/`.
