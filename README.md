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
scan chains, clock trees and the whole sign-off run at each level
(`runs/signoff_1.rst`), except the kit's DRC deck, which had not finished at either level when these figures were committed. Every miss stands in `signoff/pending` with its figure.
The RTL is frozen at 09a57c3 (`runs/rtl_freeze.rst`). The routed figures below
come from the databases built at ee32615 (partition) and b04a677 (top, whose
flow equals ee32615), unless a row names another run.

<img src="runs/vsi_channel_routed.png" width="600" alt="routed vsi_channel: macro column on the west, buses along the two channels, logic in the east region">

## Targets and measured results

| target | required | measured | run |
| --- | --- | --- | --- |
| core clock, setup, slow corner with OCV | 100 MHz, slack >= 0 | partition met; top -0.303 ns on 28 endpoints (`u_registers` to `u_integrate`) | `runs/signoff_1.rst` |
| hold, slow and fast | slack >= 0 | partition -0.081 ns (fast, 13 endpoints at the rotation macro's address); top -0.041 ns (`scan_in[4]` into `u_chan0`) | `runs/signoff_1.rst` |
| APB clock | 50 MHz | met at the top | `runs/signoff_1.rst` |
| scan shift | 25 MHz, 4 chains a partition and 4 at the top | chains of 1,309 to 1,310 flops in the partition; 888, 889, 889 and 91 (pclk) at the top; shift setup met; shift hold -0.029 ns (partition, 2 endpoints) and -0.041 ns (top) | `runs/signoff_1.rst`, `runs/scan_shift_1.rst` |
| column pair | `pair_cycles * lanes <= 800` | 177 x 4 = 708 | `runs/function_1.rst` (c8938e3) |
| frame | `4 * sweep + overhead <= 12,500,000` | 4 x 356,832 + 391,396 = 1,818,724 | `runs/function_1.rst` |
| outline | about 5:1 | 7894.08 x 1576.26 um, 5.01:1 | `runs/vsi_channel_aspect.rst` |
| utilization | 52% starting | partition 52.0% at the floorplan, 57.1% routed (cells and macros over the core); top 86.0% with the partitions as macros | `runs/signoff_1.rst` |
| channels between partitions | at most 30 um | 20 um | `doc/spec/top_floorplan.rst` |
| cells | 17,000 a partition, 12,000 the top | 45,368 and 17,778 after synthesis (33,051 and 16,341 without buffers) | `runs/sizing_1.rst` |
| clock tree | fanout 8, trunks on Metal4 and Metal5 | partition insertion 2.27 to 2.99 ns (slow), 0.72 ns across all registers; trunk rule broken (902 partition, 531 top wire pieces below Metal4) | `runs/signoff_1.rst`, `runs/rules_check_1.rst` |
| static IR drop | 2.0% partition, 1.0% top | partition 0.155% on the shorter `full_scale` run (estimate, the workload did not finish in time); top 0.16% | `runs/signoff_1.rst` |
| DRC and LVS | clean, no waiver | partition LVS clean, routing checker clean at both levels; the kit's DRC deck had not finished at this commit | `runs/signoff_1.rst` |
| benches, coverage, mutants | pass, 90% lines and branches | both levels pass; coverage 99.1/98.0% and 99.6/98.4% | `runs/coverage_1.rst`, `runs/signoff_1.rst` |
| yield rules | padding, reserved Metal5 tracks, trunk layers | reserved tracks clear in both layouts and the abstract; 10 flops beside antenna diodes without their site; trunk rule broken | `runs/rules_check_1.rst` |

Open items, each with its record: the clock trunks are not held to Metal4 and
Metal5 by the global router; hold misses at both levels and the top's deep
path from `u_registers` to `u_integrate` wait for an ECO on the routed
databases; the partition's scan outputs have no port buffer; the partition
workload (27 M cycles) does not finish on the final netlist within the
sign-off time limit, so its power and IR drop are estimates from a shorter run;
flat timing across the hierarchy fails at func slow (-0.525 ns from top inputs into
the partitions, -0.168 ns inside them, `runs/flat_timing_1.rst`), and the DRC
deck's verdict is missing at both levels;
`LANES` stays 4 although the plan's sizing rule points to 3
(`runs/sizing_1.rst`); the partition bench takes about 52 s against 40 s.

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
| `make top-final` | top to GDS with four partitions |
| `make own-checks` | scan shift simulation, flat timing, rule check with its planted-fault and DRC runs, clock and SRAM-input reports |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of each level into `build/handoff` |
| `make cases` | regenerate the bench vectors from the model |
| `make model-long` | the 30,000-frame drift run of the model (about an hour) |

Build output goes to `build/`.
