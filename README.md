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

**Status: not signed off.** The last complete sign-off runs pass at both
levels (`SIGNOFF PASS` in `signoff_vsi_channel_3` and `signoff_vsi_top_3`,
`runs/signoff_3.rst`), on the databases built at 7801a79 by the flow of that
commit, and flat timing across the hierarchy is met on them
(`runs/flat_timing_3.rst`). Those databases break the clock-trunk rule. The
flow now routes the trunks first on Metal4 and Metal5, and a clean-checkout
build of 9e9311b gives routed databases with no trunk wire below Metal4 at
either level (`runs/clock_trunks_1.rst`). The routed-database ECO still moves
trunks off those layers, and its first pass on that build left three trunk
nets unrouted, so no sign-off run has judged the new databases yet. The open items
stand in `signoff/pending`. The RTL is frozen at 09a57c3 (`runs/rtl_freeze.rst`).

<img src="runs/vsi_top_routed.png" width="800" alt="routed vsi_top: four partitions side by side, the top's logic and three SRAMs in the centre column">

## Targets and measured results

Figures come from the sign-off runs on the ECO databases of 7801a79 unless a
row names another run.

| target | required | measured | run |
| --- | --- | --- | --- |
| core clock, setup, slow corner with OCV | 100 MHz, slack >= 0 | partition +0.192 ns, top +0.143 ns | `runs/signoff_3.rst` |
| hold, slow and fast | slack >= 0 | partition +0.037 ns, top +0.051 ns | `runs/signoff_3.rst` |
| APB clock | 50 MHz | met at the top | `runs/signoff_3.rst` |
| scan shift | 25 MHz, 4 chains a partition and 4 at the top | chains of 1,309 to 1,310 flops in the partition; 888, 889, 889 and 91 (`pclk`) at the top; shift timing met at both levels; shift simulation passes on both final netlists | `runs/signoff_3.rst`, `make scan-shift` at 7801a79 |
| column pair | `pair_cycles * lanes <= 800` | 177 x 4 = 708 | `runs/signoff_3.rst` |
| frame | `4 * sweep + overhead <= 12,500,000` | 4 x 356,832 + 391,396 = 1,818,724 | `runs/signoff_3.rst` |
| outline | about 5:1, die at most 2,420,000 um2 a partition and 12,450,000 um2 the block | 7894.08 x 1576.26 um, 5.01:1; die 2,417,117 um2 a partition and 12,443,123 um2 the block (goal not yet judged by a sign-off run) | `runs/vsi_channel_aspect.rst`, `runs/signoff_3.rst` |
| utilization | 52% starting | partition 52.0% at the floorplan, 57.2% routed (cells and macros over the core); top 86.0% with the partitions as macros | `make clock-reports` at 7801a79 |
| channels between partitions | at most 30 um | 20 um | `doc/spec/top_floorplan.rst` |
| cells, the size of each level | estimate 17,000 a partition and 12,000 the top; size check at most 51,000 and 36,000 | partition 33,051 at 09a57c3 and top 16,341 at ea18cc2 after synthesis, without ABC buffers (41,654 and 17,778 with them); the partition's excess comes mainly from the four multiplier lanes (about 11,900 cells) and the 2,048-flop row register that holds raw beats until `tlast`, and the floorplan adds tie cells for about 5,200 flops without reset; size check passes at both levels | `runs/vsi_channel_synth_1.rst`, `runs/vsi_top_synth_1.rst`, `runs/sizing_1.rst`, `runs/signoff_3.rst` |
| clock tree | fanout 8, trunks on Metal4 and Metal5 | partition registers 2.27 to 3.00 ns at slow; top registers 3.61 to 4.52 ns, partition clock pins 1.90 to 2.37 ns; trunk rule broken on those databases (966 partition, 535 top wire pieces below Metal4); 0 at both levels on the routed databases of 9e9311b before the ECO, 235 and then, with the guides restored, 346 in the partition after the ECO's first pass | `make clock-reports` at 7801a79, `runs/rules_check_3.rst`, `runs/clock_trunks_1.rst` |
| SRAM input hold | delay cells counted | partition 302 driven SRAM pins, 768 cells in front (524 delay cells); top 195 pins, 107 buffers | `make clock-reports` at 7801a79 |
| power | (none stated) | partition 41.82 mW on the 36-frame workload; top 194.5 mW with each partition at its own run's figure | `runs/signoff_3.rst` |
| static IR drop | 2.0% partition, 1.0% top | partition 0.158% (VSS), 0.122% (VDD); top 0.161% (VSS), 0.117% (VDD) | `runs/signoff_3.rst` |
| DRC and LVS | clean, no waiver | clean at both levels (kit's main rules; the extra rules were not run) | `runs/signoff_3.rst` |
| slew, capacitance | Liberty limits | met at both levels | `runs/signoff_3.rst` |
| benches, coverage, mutants | pass, 90% lines and branches | both levels pass; lines and branches 99.1/98.0% (partition) and 99.6/98.4% (top); mutants caught 29 of 30 and 19 of 20 (partition), 29 of 30 and 17 of 20 (top) with the benches of 9e9311b; of the survivors, partition 8 and top 31, 99 and 106 are proved equivalent, partition 110 and top 92 are not; partition bench 33.5 s on an idle machine, 45.4 s under load | `runs/coverage_1.rst`, `runs/signoff_3.rst`, `runs/mutants_1.rst` |
| yield rules | padding, reserved Metal5 tracks, trunk layers | padding met and reserved tracks clear in both layouts and the abstract; trunk rule broken on the databases of 7801a79, met before the ECO on those of 9e9311b | `runs/rules_check_3.rst`, `runs/clock_trunks_1.rst` |
| flat timing | every path class across the hierarchy | met in both modes at both corners; worst setup +0.142 ns (top only), worst hold +0.045 ns (inside the partitions) | `runs/flat_timing_3.rst` |

Open items, each with its record:

- Clock trunks through the ECO. The flow keeps them on Metal4 and Metal5 up to
  the routed database, but the ECO's router reroutes some of them (235 pieces
  after the first pass) and left three trunk nets unrouted, because the hold
  in the main route had dropped their guides (`runs/clock_trunks_1.rst`).
  With 1c5aa2a, which restores the guides, the first ECO pass leaves no net
  unrouted and its extraction passes, but it has 346 trunk pieces below
  Metal4. The second pass had not ended at this commit, so `make signoff` at
  this commit is not known to pass.
- No sign-off run has judged the databases of the new flow, so the
  `die_area_um2` goals, timing, power and IR of the table above still come
  from 7801a79.
- The DRC runs use the kit's main rules; the extra rules are left out as at a
  release.
- The timing views and flat timing hold for the flow platform's standard-cell
  Liberty (revision 0.1.3); with the kit's later revision the partitions miss
  setup by 0.17 ns (`runs/flat_timing_3.rst`).
- `LANES` stays 4 for this release. The three-lane derivative that the plan's
  sizing rule points to, at most about 3,000 cells fewer a partition, is open
  as area recovery (`runs/sizing_1.rst`, `doc/design_review.rst` C1.1 to C1.3).
- Mutants partition 110 and top 92 are equivalent by reasoning only; their
  proof runs did not decide (`runs/mutants_1.rst`).
- The partition bench is under 40 s only on an idle machine (33.5 s; 45.4 s
  under load), and the top bench took 38 to 45 s (`runs/mutants_1.rst`).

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
| `make channel-eco` | routed-database ECO of the partition in two passes (variants `eco1`, then `eco`), then its views from the `eco` database |
| `make top-final`, `make top-eco` | top to GDS with four partitions, then its two-pass routed-database ECO |
| `make own-checks` | scan shift simulation, flat timing, rule check with its planted-fault and DRC runs, clock and SRAM-input reports |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of each level's ECO database into `build/handoff`, the SDCs with their port budgets resolved |
| `make cases` | regenerate the bench vectors from the model |
| `make model-long` | the 30,000-frame drift run of the model (about an hour) |

Build output goes to `build/`.
