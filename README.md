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

## Release 1.2.3

Release 1.2.3 is commit c73cd94 (tagged `v1.2.3`). It keeps the RTL,
constraints and partition of 1.2.2 and changes one step of the top's flow:
each clock input (`clk`, `pclk`) now drives one `sg13g2_buf_16` in the row
next to its pin, and the top's clock tree starts behind it. In 1.2.2 the
`clk` port net ran 1.2 mm to the tree's root with 140 fF of wire. The chip
sees the view's pin as one lumped capacitance while the routed net's
resistance shields most of it from the driver, so the views' clock-tree
tables had to be moved by up to 41 ps to stay pessimistic, and the view check
missed its 50 ps bracket. With the buffer the port nets are 23 and 22 um long
and the tables move by at most 8.4 ps (`runs/signoff_7.rst`).

One `make signoff SIGNOFF_FLAGS=--record` from a fresh clone of c73cd94
with an empty `build/` rebuilt both levels to GDS without a stop and ended
`SIGNOFF PASS` at both (`signoff_vsi_channel_13`, `signoff_vsi_top_13`).
Every own check of that run passes, the view check `make timing-model`
included: the clock-tree figures lie 10 to 18 ps outside the registers'
latencies, against its bracket of 50 ps, and every port figure of the pairs
reads 1 to 18 ps less slack than the flat block.
The release runs on its databases pass with nothing open
(`release_vsi_channel_9`, 30 checks, and `release_vsi_top_8`, 31 checks). The
partition's databases and figures are those of 1.2.2. No metal-only ECO or
patch was used. The ECO passes are part of the flow and ran inside that run.

<img src="runs/vsi_top_routed.png" width="800" alt="routed vsi_top of the release 1.2.3 sign-off run of c73cd94: four three-lane partitions side by side, the top's logic and three SRAMs in the centre column, the south pins beside u_image">

<img src="runs/vsi_channel_routed.png" width="500" alt="routed vsi_channel from the eco database of the release 1.2.2 sign-off run of c5b14ec, which the run of c73cd94 rebuilt unchanged: the SRAM column on the west side, the engine and lanes to the east">

## Since release 1.2.3

The commits after c73cd94 change documents and the top's unit bench only.
`presetn`'s minimum is now the longer of 8 `pclk` and 5 `clk` cycles. With
`clk` much slower than `pclk`, a reset of 8 `pclk` cycles could end before
the bridge saw `request` fall, and the first access after it then returned
the cut access's response. `tests/top/run.sh` cuts accesses by an APB reset
of the new length with `clk` from 10 to 500 ns, and the 8-`pclk` reset must
fail there at 200 ns (`runs/apb_reset_1.rst`). The RTL, constraints and flow
are those of c73cd94, so its sign-off runs and figures stand.

## Release 1.2.2

Release 1.2.2 is commit c5b14ec (tagged `v1.2.2`). It changes the top's RTL
at the range-index table and the clock-trunk trace of both levels, and both
levels are laid out again from the RTL:

- A `TABLE_DATA_HI` write whose APB access ends normally is in the table
  after a core reset. The flops at the port of `u_table` have no asynchronous
  reset, so an asserting `rst_n` changes the macro's inputs only at a clock
  edge, and the bridge acknowledges a table write at the edge where the macro
  takes it (`runs/table_reset_1.rst`).
- The trunk trace of the flow and of the rule check passes through clock
  gates and the partitions' clock pins, so the nets into the partition's four
  clock gates and into the four partitions' `clk` pins are trunks, routed and
  checked on Metal4 and Metal5 (`runs/clock_trunks_2.rst`).
- The documents give `rst_n`'s minimum as the longer of 16 `clk` and 5 `pclk`
  cycles, and bound the clear, an APB access and the result frame.

One `make signoff SIGNOFF_FLAGS=--record` from a fresh clone of c5b14ec with
an empty `build/` rebuilt both levels to GDS without a stop and ended
`SIGNOFF PASS` at both (`signoff_vsi_channel_12`, `signoff_vsi_top_12`).
The release runs on its databases pass with nothing open
(`release_vsi_channel_8`, 30 checks, and `release_vsi_top_7`, 31 checks). Every
own check of that run passes except the view check `make timing-model`: the
`clk` clock-tree figures of both slow views lie up to 50.97 ps outside the
registers' latencies, against the check's bracket of 50 ps, on the
pessimistic side (30 figures, `runs/signoff_6.rst`). Release 1.2.1's views
were up to 49 ps outside. The bracket was kept, so this is a listed miss.
No metal-only ECO or patch was used. The ECO passes are part of the flow
and ran inside that run.

## Release 1.2.1

Release 1.2.1 is commit 3a2440e (tagged `v1.2.1`), the hand-off views'
release. It keeps the RTL, constraints, flow and databases of 1.2 and changes
only what the chip team reads:

- Twelve Liberty views of `vsi_top`: for each mode and corner the 1.2-named
  file holds the side that binds there (the latest clock-to-output paths at
  slow and typical, the earliest at fast), and an added file
  (`vsi_top_<mode>_slow_early.lib`, `..._typ_early.lib`,
  `..._fast_late.lib`) holds the other, read as the minimum or maximum
  library. The two differ only in clock-to-output and output transition tables
  and their comment.
- Check arcs are tables over the data and clock transitions (0.005 to 0.5 ns
  and 0.05 to 0.35 ns), clock-to-output arcs over clock transition and load,
  clock-tree figures over clock transition, all timed on the flat block with
  the SDC's derates.
- Both levels' LEF carry the partial metal and cut areas of each pin's net and,
  on inputs, the block's cumulative antenna ratio.
- `vsi_top_read_views.tcl`, the hook that a chip on the flow's stock scripts
  needs to read each pair with `-min` and `-max`.
- The integration notes give the chip's Metal5 track line and the block
  origin's grid exactly, and a chip trial routes over the LEF with a net on
  each of the 751 reserved tracks.

One `make signoff SIGNOFF_FLAGS=--record` from a fresh clone of 3a2440e with
an empty `build/` rebuilt both levels to GDS without a stop, ended
`SIGNOFF PASS` at both (`signoff_vsi_channel_11`, `signoff_vsi_top_11`) with the figures of 1.2 below, and passed
every own check, the new ones included (`runs/views_2.rst`). The release runs
on its databases pass with nothing open (`release_vsi_channel_7`, 30 checks,
and `release_vsi_top_6`, 31 checks).

| check | target | result in the run of 3a2440e |
| --- | --- | --- |
| view check, 12 views, 2 modes x 3 corners | pair in both orders and the single file, each at the SDC's drivers and both edge boundaries, against the flat block | PASS: every figure of the pair reads at least 1 ps less slack than the flat block and at most 48 ps less; the single file's stated side at most 0.1409, 0.1165 and 0.1166 ns optimistic (slow, typical, fast) against its comment's 0.1493, 0.1220 and 0.1166 ns; clock-tree figures 10 to 49 ps outside the registers; both plants rejected by port name (18 and 12 figures) |
| view pairs | files of a pair differ only in clock-to-output tables and comment | PASS for all six pairs; a changed check value rejected |
| antenna check | every figure of both LEFs against the databases, two plants rejected | PASS: 2,880 figures on 303 top pins and 1,239 on 115 partition pins; a removed gate area (`clk`) and removed metal areas (`cfg_addr[0]`) rejected |
| antenna proof | kit's deck on a merged chip layout | PASS: the deck flags the 364.42 um wire at `scan_mode` (ratio 247.19, 246.33 by the figures) and not the 116.52 um wire at `pwrite` |
| chip trial | 751 reserved tracks routed over the LEF, a closed track named | PASS: 751 of 751 tracks counted, 751 nets across the block, 303 of 303 pins connected, no violation; with track 375 closed the trial fails and names `track_375` |

<img src="runs/chip_trial.png" width="800" alt="chip trial of release 1.2.1: vsi_top's LEF in a die, a Metal5 net on each of the 751 reserved tracks from the west to the east edge, and each signal pin joined to a die pin on its own edge">

## Release 1.2

Release 1.2 is commit 3dff3fd (tagged `v1.2`). It times the standard cells
with the kit's own Liberty, revision 0.1.4, in every flow stage, own script,
view and sign-off corner of both levels, where 1.0 to 1.1 read the flow
platform's copy, revision 0.1.3. `STDCELL_LIB_DIR` in `flow/library.mk`
names the folder, and every own script that reads a Liberty prints the file
and its revision. The views of 1.2 hold for 0.1.4 and name it in their text.
The RTL, outline, ports, clocks, modes, constraints and yield rules are those
of 1.1.
Each top input's first load is now its buffer at the pin, with hold delay
cells behind it, and each of the top's scan chains starts and ends on the flop
nearest its scan ports.

The block is signed off at 1.2. One `make signoff SIGNOFF_FLAGS=--record`
from a fresh clone of 3dff3fd with an empty `build/` rebuilt both levels to
GDS without a stop, ended `SIGNOFF PASS` at both levels on the 0.1.4 corners
(`signoff_vsi_channel_10`, `signoff_vsi_top_10`) and passed every own script,
flat timing on 0.1.4 and the view and antenna checks included
(`runs/library_1.rst`). The release runs (`signoff run --release`) on its
databases pass with nothing open at both levels (`release_vsi_channel_6`,
`release_vsi_top_5`).

On 0.1.4 the 1.1 databases miss setup inside the partitions by 0.213 ns and
fast hold by 0.007 ns. The cause is the pins' capacitance range of 0.1.4,
which the timer reads as heavier loads for setup and lighter for hold. Its
delay tables differ little. The flow closed both levels without an RTL change.

## Release 1.1

Release 1.1 is commit 1c5029f (tagged `v1.1`). It was closed and signed off
on the platform's Liberty 0.1.3, and its figures and views hold for that
revision. To build it, check out its commit in a clone of its own, with the
locked limits beside it as for any build, and run the same targets:

    git checkout 1c5029f
    make signoff SIGNOFF_FLAGS=--record
    make handoff

Release 1.1 takes each channel partition from four multiplier lanes to three,
the usable lane count nearest the planned size. The function, ports, registers, clocks, modes, memories,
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

## Targets and measured results

Figures of 1.2.3 come from the sign-off run of c73cd94
(`signoff_vsi_channel_13`, `signoff_vsi_top_13`, `runs/signoff_7.rst`) and
the own checks on its `eco` databases. Figures of 1.2.2 come from the
sign-off run of c5b14ec (`signoff_vsi_channel_12`, `signoff_vsi_top_12`,
`runs/signoff_6.rst`). The partition's databases of the two runs are the
same byte for byte.

| target | required | 1.2.3 | 1.2.2 |
| --- | --- | --- | --- |
| verdict | `SIGNOFF PASS` | PASS at both levels, release runs pass | PASS at both levels, release runs pass |
| core clock, setup, slow corner with OCV | 100 MHz, slack >= 0 | partition +0.083 ns, top +0.384 ns | partition +0.083 ns, top +0.308 ns |
| hold, slow and fast | slack >= 0 | partition +0.032 ns, top +0.080 ns | partition +0.032 ns, top +0.055 ns |
| column pair | `pair_cycles * lanes <= 800` | 257 x 3 = 771 | 257 x 3 = 771 |
| frame, from a profile's first beat to its frame's last energy beat on one channel, energies taken at once | `4 * sweep + overhead <= 12,500,000` | 4 x 518,112 + 560,884 = 2,633,332 cycles | 2,633,332 cycles |
| die area, partition | at most 2,420,000 um2 | 1680.00 x 1421.70 um, 2,388,456 um2 | the same |
| die area, block | at most 12,450,000 um2, about 5:1 | 7813.44 x 1576.26 um (4.96:1), 12,316,013 um2 | the same |
| channels between partitions | at most 30 um | 20.16 um | 20.16 um |
| cells of the partition | estimate 17,000 | 38,924 after synthesis (30,833 without ABC buffers), 43,858 placed | the same |
| cells of the top | estimate 12,000 | 17,678 after synthesis, 23,856 placed | 17,678, 23,796 placed |
| utilization | (none stated) | partition 57.8%, top 86.0% | partition 57.8%, top 86.0% |
| power at typical | (none stated) | partition 39.88 mW, top 186.5 mW | partition 39.88 mW, top 186.5 mW |
| static IR drop | 2.0% partition, 1.0% top | partition 0.131%, top 0.172% | partition 0.131%, top 0.162% |
| DRC and LVS | clean, no waiver | clean at both levels with the kit's main rules | the same |
| clock trunks on Metal4 and Metal5 | no trunk wire below Metal4 | none, 459 and 291 trunk nets | none, 459 and 289 trunk nets |
| clock slew at typical | 150 ps | partition 98 ps, top 75 ps | partition 98 ps, top 65 ps |
| port-register clock spread, slow | 0.5 ns | partition 0.297 ns, top 0.172 ns | partition 0.297 ns, top 0.176 ns |
| SRAM data output load, slow | 64 fF | partition 10.7 fF, top 53.2 fF | partition 10.7 fF, top 52.5 fF |
| benches and coverage | pass, 90% lines and branches | both levels pass; partition 99.2/98.1%, top 99.5/98.3% | the same |
| mutants | caught or proved | pass at both levels | pass at both levels |
| partition bench time | 40 s for its runs | 55 s, a listed miss | 57.4 s, a listed miss |
| own checks | pass | pass | pass except `make timing-model` (clock-tree figures up to 50.97 ps outside the registers against 50 ps), a listed miss |

What is closed and what is open at 1.2.3:

- Closed: a `TABLE_DATA_HI` write that ends normally survives a core reset
  at every cut that `tests/top/run.sh` tries at four clock ratios, and no
  asynchronous reset reaches the table's port in the RTL or the final netlist
  (`runs/table_reset_1.rst`). The nets into clock gates and partition clock
  pins are trunks, routed and checked on Metal4 and Metal5 at both levels
  (`runs/clock_trunks_2.rst`). Both levels signed off in one uninterrupted
  `make signoff` of c73cd94, every own check passing, with the release runs
  passing (`runs/signoff_7.rst`).
- Closed after 1.2.3: an access in the first cycle after an APB reset of
  minimum length gets its own response at every cut that
  `tests/top/run.sh` tries, with `clk` from 10 to 500 ns
  (`runs/apb_reset_1.rst`).
- Closed: the view check's clock-tree bracket, missed at 1.2.2, holds with
  the clock inputs buffered at their pins (10 to 18 ps outside the
  registers, `runs/signoff_7.rst`).
- The SDC's driver gives 0.021 to 0.057 ns at the buffered clock pins, below
  the views' clock axis (0.05 to 0.35 ns) at typical and fast. The timer
  extrapolates the tables there, and the view check's SDC point covers those
  edges. An edge faster than 0.021 ns was not tried.
- Open: the partition bench's three runs take 55 s against 40 s
  (`signoff_vsi_channel_13`). The engine-bound runs grow with the pair time,
  and the bench was not made faster.
- The top's reserved-track DRC (`make rules-drc-top`) is not among the own
  checks of `make signoff`. Its script ran beside the run of c73cd94 on a
  copy of that run's top GDS and found no marker at a reserved wire.
- Open: ORFS's own stage logs outside our hooks (routing, fill, reports, the
  ECO sessions) and Yosys's logs name the kit's Liberty by its path and print
  no revision line. The own scripts, the placement and clock-tree hooks and
  the synthesis step of `make` print it.
- The kit's extra DRC rules stay unrun at both levels.
- The chip trial needs OpenROAD's CUGR router, since the default router sends
  every reserved-track net around the block. The antenna proof tests Metal2
  wires on two inputs and no via (integration notes, Status and limits).
- Flat timing on the platform's Liberty 0.1.3 was run on the 1.2 databases
  only, not on 1.2.2's or 1.2.3's.
- Not traced: the top's setup slack rose by 0.076 ns and its clock-tree step
  inserted 283 more hold buffers than at 1.2.2.
- In `signoff_vsi_channel_13` the command's equivalence proof of mutant 28
  stopped without a verdict while the machine was shared, so the mutant is
  listed there as a survivor. `signoff run --only mutants` on the same
  databases proved it equivalent, as the run of c5b14ec had
  (`runs/signoff_7.rst`).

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
on its netlist, the four-state check `tests/xcheck/run.sh`, the top's unit
bench `tests/top/run.sh` (table writes cut by a core reset and accesses
cut by an APB reset included), the
table port check `scripts/table_port_check.py` on the RTL with its plant, and
the planted slot faults of `tests/engine/faults.sh`, each of which must fire
its own assertion, and ends with a line `ci: N passed, N failed`.

Other targets:

| target | what it does |
| --- | --- |
| `make signoff` | rebuilds both levels from the checkout to GDS, runs `signoff run` on each, then makes the hand-off views and runs our own checks (3 h 38 min on 15 cores for c73cd94, beside its two release runs and a reserved-track DRC in its second half); `SIGNOFF_FLAGS=--record` records the figures in `runs/signoff.csv` |
| `make channel-final`, `make channel-abstract` | partition to GDS, then its LEF abstract and one Liberty view per corner, each corner in its own session: the writer's view with its check and clock-to-output arcs measured again on the routed partition with the SDC's derates (`scripts/timing_view.tcl`) |
| `make channel-eco` | routed-database ECO of the partition in two passes (variants `eco1`, then `eco`), each with the clock trunks held, then its views from the `eco` database on its sign-off extraction |
| `make top-final`, `make top-eco` | top to GDS with four partitions, then its two-pass routed-database ECO |
| `make own-checks` | scan shift simulation, flat timing, rule check (layouts and both abstracts) with its planted-fault and DRC runs, the table port check on the RTL and the top's final netlist, clock and SRAM-input reports, the timing-view and antenna checks, and beside them the chip trial and the antenna proof |
| `make rules-drc-top` | the kit's DRC on a copy of the top's GDS with a wire on every reserved track (about an hour, not part of the own checks) |
| `make handoff` | each level's GDS, netlist and SPEF of every corner and SDC of each mode from its ECO database into `build/handoff/<level>`, the SDCs with their port budgets resolved, the partition's LEF with antenna figures, then `make top-views`, the read hook and `make view-pairs`; the SPEFs come from the sign-off runs, so those run first (about 20 min) |
| `make top-views` | the top's LEF abstract with Metal5 strips between the reserved tracks and antenna figures on its pins, and six view pairs (`func` and `shift` at slow, typical and fast), each pair written from the flat routed block in a session of its own over a grid of data and clock transitions; it reads the sign-off runs' netlists and extraction and the hand-off SDCs, so it runs inside `make handoff` |
| `make timing-model` | every port, edge and clock of each top view pair against the flat routed block, both modes at slow, typical and fast, read as a pair in both orders and as the single file, each at the SDC's drivers and at the two edge boundaries, with the clock-tree figures against the registers' latencies; then two planted copies (an input's setup values 0.1 ns smaller, an output's early delays 0.1 ns larger) that the check must reject by port name |
| `make antenna-check` | both levels' hand-off LEF antenna figures (gate, diffusion, partial metal and cut areas, cumulative ratio) against their databases, then copies with a gate area and with a pin's metal areas removed, which the check must reject by name |
| `make view-pairs` | the two files of each view pair against each other, then a copy with a check value changed, which the comparison must reject |
| `make antenna-proof` | the top's LEF in a die with a Metal2 wire on two inputs (80% and 125% of what the figures allow), streamed with the block's GDS and run through the kit's antenna deck, which must flag only the long one (about 25 min) |
| `make chip-trial` | a small chip routed over the top's LEF with the track line and origin grid of the integration notes, a net on each reserved track, then the same over a copy with one track closed, which must fail and name its net (about 2 min) |
| `make cases` | regenerate the bench vectors from the model |
| `make model-long` | the 30,000-frame drift run of the model (about an hour) |

`STDCELL_LIB_DIR` can be given on the command line to time the built
databases with another revision of the standard cells, as
`make flat-timing STDCELL_LIB_DIR=<folder> FLAT_OUT=<folder>` did for 0.1.3.

The release runs follow a recorded `make signoff` on its databases, each
with its own output folder:

    signoff run signoff/vsi_channel.toml --release --out build/signoff/release_vsi_channel
    signoff run signoff/vsi_top.toml --release --out build/signoff/release_vsi_top

Build output goes to `build/`.
