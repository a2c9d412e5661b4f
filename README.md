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

**Status: not signed off.** Both levels are synthesized and placed at full
size. Clock trees, routing, GDS and the whole sign-off run have not been done
yet. The figures below come from the commits named in the runs (the latest
is d0727d5); every timing figure is from placement with ideal clocks, so it is an
estimate.

<img src="runs/vsi_top_placed.png" width="800" alt="placed vsi_top: four partitions with the centre region between partitions 1 and 2">

## Targets and measured results

| target | required | measured | run |
| --- | --- | --- | --- |
| core clock, slow corner with OCV, placed | 100 MHz, setup slack >= 0 | partition -0.148 ns, top +0.608 ns (ideal clocks) | `runs/vsi_channel_aspect.rst` (e1b11eb) |
| hold, slow and fast | >= 0 | not repaired yet (-0.61 ns before the clock tree) | `runs/runs.csv` |
| APB clock | 50 MHz | placed setup +6.83 ns at the top | placed top func report of run `vsi_top_place_7` (e1b11eb) |
| scan shift | 25 MHz, 4 chains a partition and 4 at the top | flops replaced, setup +16.7 ns (partition) and +5.2 ns (top); chains not stitched | `runs/vsi_channel_aspect.rst`, placed top shift report of run `vsi_top_place_7` |
| column pair | `pair_cycles * lanes <= 800` | 177 x 4 = 708 | `runs/function_1.rst` (c8938e3) |
| frame | `4 * sweep + overhead <= 12,500,000` | 4 x 356,832 + 391,396 = 1,818,724 | `runs/function_1.rst` |
| outline | about 5:1 | 7894.08 x 1576.26 um, 5.01:1 | `runs/vsi_channel_aspect.rst` |
| starting utilization | 52% | 52.0% (partition), 54.7% after placement | `runs/vsi_channel_aspect.rst` |
| channels between partitions | at most 30 um | 20 um | `doc/spec/top_floorplan.rst` |
| cells | 17,000 a partition, 12,000 the top | 33,051 and 16,341 without buffers | `runs/sizing_1.rst` |
| static IR drop | 2.0% partition, 1.0% top | not run | |
| benches on RTL | pass | both levels pass | `runs/ci_3.rst` (d0727d5) |
| mutants | 85% of 30, 70% of 20 | partition 28/30 and 19/20, top 26/30 and 16/20; survivors listed | `runs/ci_3.rst` (d0727d5) |
| yield rules | padding, reserved Metal5 tracks, trunk layers | padding and track clearance hold on the placed partition; trunk layers need a routed database | `runs/vsi_channel_place_4.rst` |

Open items, each with its record: `LANES` stays 4 although the plan's sizing
rule points to 3 (`runs/sizing_1.rst`); the partition's bench runs take about
47 s against a 40 s budget, because the window fills its second bank only after
33 frames; mutant survivors at both levels (`runs/ci_3.rst`); five SRAM inputs over the slew limit
after placement; lane paths of 44 to 53 logic levels. Coverage, gate-level
simulation, equivalence, crossings, the routed checks, DRC and LVS have not
been run.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind `vsi_*` wrappers |
| `tb/`, `tests/` | self-checking testbenches, the case generator `tests/gen_cases.py` and its cases, unit benches, the four-state check |
| `model/` | bit-accurate Python reference model and the long drift run |
| `constraints/` | one SDC per level and mode (`func`, `shift`) |
| `flow/` | ORFS configuration and Tcl hooks by level, the yield-rule script in `flow/common/rules.tcl` |
| `signoff/`, `designs/` | sign-off configuration (locked limits included) and design descriptions |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | table of runs, run records, layout pictures |

## Tools

The project needs the installed `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the `ihp-sg13g2`
platform in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, Yosys, OpenROAD,
Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.

## Commands

The test command, which CI runs:

    make ci

It runs, side by side, `signoff run --only lock,design,bench,mutants` at both
levels, the partition flow through global placement with
`signoff run --early` on its database and the floorplan check
`scripts/check_floorplan.tcl`, the top's synthesis with
`signoff run --early` on its netlist, and the four-state check
`tests/xcheck/run.sh`, and ends with a line `ci: N passed, N failed`.

Other targets:

| target | what it does |
| --- | --- |
| `make cases` | regenerate the bench vectors from the model |
| `make channel-place`, `make channel-abstract` | partition through placement, placed abstract and timing views |
| `make top-place` | top through placement with four partition abstracts |
| `make model-long` | the 30,000-frame drift run of the model (about an hour) |
| `make signoff` | `signoff run` at both levels (the routed layouts it needs do not exist yet) |

Build output goes to `build/`.
