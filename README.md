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

**Status: not signed off.** Both levels are routed to GDS at full size, with
scan chains, clock trees and a scripted ECO on the routed databases
(`runs/eco_1.rst`), and the whole sign-off run has been made at each level on
the ECO databases built at 76ddebc (`runs/signoff_2.rst`, runs
`signoff_vsi_channel_2` and `signoff_vsi_top_2`). Neither run passes: the
partition misses hold by 0.012 ns on one SRAM input at the fast corner, the top
breaks the slew limit on 3 pins and the capacitance limit on one SRAM output,
and the top's `levels` and inside-partition LVS follow the partition's verdict.
Our own rule check still finds clock-trunk wire below Metal4, and flat timing
fails inside the partitions. Every miss stands in `signoff/pending` with its
figure. The RTL is frozen at 09a57c3 (`runs/rtl_freeze.rst`).

<img src="runs/vsi_top_routed.png" width="800" alt="routed vsi_top: four partitions side by side, the top's logic and three SRAMs in the centre column">

## Targets and measured results

Figures come from the sign-off runs on the ECO databases of 76ddebc unless a
row names another run.

| target | required | measured | run |
| --- | --- | --- | --- |
| core clock, setup, slow corner with OCV | 100 MHz, slack >= 0 | met at both levels (partition +0.192 ns; top met on all 39 slack items) | `runs/signoff_2.rst` |
| hold, slow and fast | slack >= 0 | partition -0.012 ns at fast on one endpoint (bank 0 `A_DIN[14]`); top met | `runs/signoff_2.rst` |
| APB clock | 50 MHz | met at the top | `runs/signoff_2.rst` |
| scan shift | 25 MHz, 4 chains a partition and 4 at the top | chains of 1,309 to 1,310 flops in the partition; 888, 889, 889 and 91 (`pclk`) at the top; shift timing met at both levels; shift simulation passes on both final netlists | `runs/signoff_2.rst` |
| column pair | `pair_cycles * lanes <= 800` | 177 x 4 = 708 | `runs/signoff_2.rst` |
| frame | `4 * sweep + overhead <= 12,500,000` | 4 x 356,832 + 391,396 = 1,818,724 | `runs/signoff_2.rst` |
| outline | about 5:1 | 7894.08 x 1576.26 um, 5.01:1 | `runs/vsi_channel_aspect.rst` |
| utilization | 52% starting | partition 52.0% at the floorplan, 57.2% routed (cells and macros over the core); top 86.0% with the partitions as macros | `runs/signoff_2.rst` |
| channels between partitions | at most 30 um | 20 um | `doc/spec/top_floorplan.rst` |
| cells | 17,000 a partition, 12,000 the top | 45,368 and 17,778 after synthesis (33,051 and 16,341 without buffers) | `runs/sizing_1.rst` |
| clock tree | fanout 8, trunks on Metal4 and Metal5 | partition insertion 2.27 to 2.99 ns (slow), 0.72 ns across all registers; top registers 3.61 to 4.52 ns; trunk rule broken (983 partition, 531 top wire pieces below Metal4) | `runs/signoff_2.rst`, `runs/rules_check_2.rst` |
| power | (none stated) | partition 41.81 mW on the 36-frame workload; top 27.2 mW, in which the partitions count only with what their Liberty views state (an estimate) | `runs/signoff_2.rst` |
| static IR drop | 2.0% partition, 1.0% top | partition 0.16% (VSS), 0.12% (VDD); top 0.16% (VSS), 0.12% (VDD) | `runs/signoff_2.rst` |
| DRC and LVS | clean, no waiver | partition DRC (main rules) and LVS clean; the top's DRC deck was still running when this was committed; top LVS clean apart from the partition's inside, which follows the partition's verdict | `runs/signoff_2.rst` |
| slew, capacitance | Liberty limits | partition met; top 3 pins over slew (2.568 ns against 2.507 ns) and one SRAM output over capacitance (67.7 fF against 64 fF) | `runs/signoff_2.rst` |
| benches, coverage, mutants | pass, 90% lines and branches | both levels pass; coverage 99.1/98.0% and 99.6/98.4% | `runs/coverage_1.rst`, `runs/signoff_2.rst` |
| yield rules | padding, reserved Metal5 tracks, trunk layers | padding met and reserved tracks clear in both layouts and the abstract; trunk rule broken | `runs/rules_check_2.rst` |
| flat timing | every path class across the hierarchy | top inputs into the partitions +0.301 ns (slow setup) and -0.006 ns (fast hold, 2 endpoints); inside the partitions -0.169 ns slow setup and -0.038 ns fast hold, although each partition alone meets setup | `runs/flat_timing_2.rst` |

Open items, each with its record: the ECO's last slew pass left one SRAM input
of the partition 0.012 ns short of hold, and antenna diodes added after its
routing left three slew misses at the top; the clock trunks are not held to
Metal4 and Metal5 (`runs/rules_check_2.rst` gives the cause); flat timing
inside the partitions is worse than the partition's own; the DRC runs use the
kit's main rules, with the extra rules left out as at a release (the
partition's extra decks gave no marker in six of seven, the latch-up deck did
not finish in two hours); `LANES` stays 4 although the plan's sizing rule
points to 3 (`runs/sizing_1.rst`); the partition bench takes about 52 s against
40 s.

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
| `make channel-eco` | routed-database ECO of the partition (`eco` variant), then its views from the ECO database |
| `make top-final`, `make top-eco` | top to GDS with four partitions, then its routed-database ECO |
| `make own-checks` | scan shift simulation, flat timing, rule check with its planted-fault and DRC runs, clock and SRAM-input reports |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of each level's ECO database into `build/handoff`, the SDCs with their port budgets resolved |
| `make cases` | regenerate the bench vectors from the model |
| `make model-long` | the 30,000-frame drift run of the model (about an hour) |

Build output goes to `build/`.
