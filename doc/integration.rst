==============================
Catskill-VSI integration notes
==============================

Catskill-VSI (``vsi_top``) is the processing core of the radar SoC. It sits in
a long strip between the receiver's range-compression block on its north side
and the processor subsystem on its south side. It takes four profile streams
from the north, and it serves the result stream and its registers to the
south. These notes give what the chip needs in order to place, connect and
check the block. Port behaviour and registers are in the interface note
(Catskill-VSI interface).

Outline and pins
================

The block is a strip of 7813.44 um by 1576.26 um (4.96:1). Inside it, from
west to east, are partition 0, partition 1, the top's center region,
partition 2 and partition 3. It is placed in R0 with
its origin on the 0.48 um grid in x and on the 0.42 um grid in y, so that its
reserved tracks fall on the chip's Metal5 tracks (Chip routing over the
block). Signals use Metal1 to Metal5.

=============================== =============================================================
edge                            pins
=============================== =============================================================
north                           ``prof0_*`` to ``prof3_*``, each above its own partition
south, under the center region  ``res_*``, APB, ``clk``, ``pclk``, ``rst_n``, ``presetn``, ``scan_*``
east, west                      none
=============================== =============================================================

The profile pins abut the range-compression block. Each stream passes through
one input buffer in the north strip to its partition, so the outer channels
need no long wires on the chip's side. Every data input's only load inside
the block is its buffer, within 50 um of the pin, and the hold delay cells sit
behind that buffer. ``penable`` has no load, because the APB slave starts a
transfer on ``psel``.

Clocks
======

=========== ================ ============== ================================================
clock       functional       scan shift     source
=========== ================ ============== ================================================
``clk``     100 MHz at most  25 MHz         the chip's core clock
``pclk``    50 MHz at most   25 MHz         the APB clock of the processor subsystem
=========== ================ ============== ================================================

The two clocks are asynchronous, and the block needs no phase relation
between them. Both enter on the south edge. The ``min_clock_tree_path`` and
``max_clock_tree_path`` figures of each Liberty view bracket the latency of
every register of the block, the partitions' included, with the OCV derate
and 10 ps outside (table below), and the views' arcs count from the clock at
the block's pin, so a chip that times the block through them needs no latency
figure of its own. The port budgets of the SDC count from the mean clock
arrival at the block's registers instead.

========= ========== ==================== ==================== ====================
clock     edge       slow (ns)            typical (ns)         fast (ns)
========= ========== ==================== ==================== ====================
``clk``   rise       1.701 to 5.870       1.082 to 3.842       0.747 to 2.744
``pclk``  rise       0.536 to 0.651       0.334 to 0.422       0.218 to 0.291
========= ========== ==================== ==================== ====================

These are the 1.2 views' figures on 0.1.4 as a chip's timer reads them, with
the clock pin driven by ``sg13g2_buf_4`` (``make timing-model`` in the run of
3dff3fd, ``runs/library_1.rst``). Those of 1.1 on 0.1.3 were 1.780 to 5.846 ns
for ``clk`` and 0.503 to 0.605 ns for ``pclk`` at slow
(``runs/three_lanes_3.rst``).

============================== ========= ============ ============
interface                      clock     input delay  output delay
============================== ========= ============ ============
profiles (``prof<n>_*``)       ``clk``   4.0 ns       4.0 ns
result stream (``res_*``)      ``clk``   5.0 ns       5.0 ns
APB                            ``pclk``  9 ns         9 ns
============================== ========= ============ ============

These are the delays that the block was constrained with outside its
boundary. Every input was timed as driven by ``sg13g2_buf_4`` and every output
with a 10 fF load, so a stronger load on an output needs a buffer on the chip's
side.

Resets
======

``rst_n`` (core) and ``presetn`` (APB) are active low. They may be asserted
asynchronously and released at any time and in any order, because each is
synchronized inside the block. The minimum lengths are 16 ``clk`` cycles for
``rst_n`` and 8 ``pclk`` cycles for ``presetn``, with both clocks running.

After ``rst_n`` the block clears its memories for about 1,040 ``clk`` cycles,
and ``prof*_tready`` stays low until then. An APB access while the core is in
reset ends with ``pslverr``. In scan mode the reset synchronizers are
bypassed, so both resets must be held high while shifting.

The block's SDC bounds each reset with ``set_max_delay
-ignore_clock_latency`` from its port (``rst_n`` 10 ns and ``presetn`` 20 ns
in both modes), and removes its hold check. The Liberty view
of each mode carries that bound as the reset pin's setup arc: the delay from
the pin to the farthest reset pin that the mode reaches (the synchronizer in
``func``, every flop through the bypass in ``shift``) plus its recovery time,
with no clock latency subtracted. The chip must bound the two pins in the
same way, counted from its own reset source, for example
``set_max_delay 10 -ignore_clock_latency -through [get_pins <instance>/rst_n]``.
The views write these arcs as setup arcs. Timed as ordinary clocked inputs
instead, they are pessimistic by the block's clock latency.

Reserved Metal5 tracks
======================

Every fifth Metal5 track over the whole block is kept for the chip's own nets.
Metal5 runs east-west at a pitch of 0.42 um, so these tracks lie at
y = k x 2.1 um from the block's origin, 751 of them over its height. The
first lies on the block's lower edge (phase 0.000 um in the LEF).
The chip may route a minimum-width (0.2 um) Metal5 wire along any of them. No
block Metal5 shape comes within 0.21 um of such a wire, or 0.24 um beside a
shape wider than 0.39 um, and the LEF leaves the same tracks open. Its Metal5
obstruction is written as strips between them.

The abstract leaves these points to the chip:

* Only a minimum-width wire is covered. A wider wire on a reserved track is
  not.
* Every other layer is obstructed over the whole outline, so a net must enter
  and leave its reserved track outside the block, with no via inside it.
* The block's Metal5 neighbours of the reserved tracks include its supply
  straps and, in each partition, the clock trunk along two logic channels. The
  block's parasitics and timing model do not include the chip's nets, so
  coupling between them is for the chip's own analysis.

Supply
======

The supply pins (``VDD`` and ``VSS``) are TopMetal2 straps, 2.2 um wide at a
pitch of 75.6 um, across the whole block. The chip joins them on TopMetal2. The block holds its static IR drop within
3% of 1.2 V, measured from these pins. The drop of the chip's own grid down to
the pins comes on top of that and must be budgeted by the chip.

Scan
====

==================== ============================================
chains               flops
==================== ============================================
0 to 2               the top's ``clk`` flops
3                    the top's ``pclk`` flops
4 + 4n to 7 + 4n     partition ``n`` (``n`` = 0 to 3)
==================== ============================================

========= ============== ============ ================================
mode      ``scan_mode``  ``scan_en``  clocks
========= ============== ============ ================================
func      0              0            ``clk`` 100 MHz, ``pclk`` 50 MHz
shift     1              1            both 25 MHz
========= ============== ============ ================================

No chain mixes the two clocks, so there is no lockup latch. Capture
(``scan_mode`` high, ``scan_en`` low) is not constrained as a mode of its own
and should run at the shift frequency. The SRAMs are disabled while
``scan_en`` is high and keep their contents. Each partition has four chains of
1,331 or 1,332 flops at 1.1 (1,309 or 1,310 at 1.0.1, ``scan_in[3:0]`` to ``scan_out[3:0]``), brought to the
top's ``scan_in[19:4]`` and ``scan_out[19:4]``. The top's own chains hold 888,
889 and 889 ``clk`` flops and 91 ``pclk`` flops (chain 3). From 1.2 each of
them starts on the flop nearest its ``scan_in`` pin and ends on the flop
nearest its ``scan_out`` pin, so the chain's ends share the clock tree of the
other port registers.

Hand-off views
==============

``make handoff`` writes these files into ``build/handoff/vsi_top``. The
timing and antenna checks run as ``make timing-model`` and ``make
antenna-check``.

=========== ================================================================ ==================================================
view        content                                                          check
=========== ================================================================ ==================================================
GDS         the full layout of ``vsi_top`` with its four partitions          sign-off DRC and LVS (``signoff_vsi_top_10``)
LEF         outline, pins and obstructions, Metal5 open on the reserved      rule check of the abstract (``make rules-check``),
            tracks (3,002 strips), antenna figures on every signal pin       antenna figures against the database
                                                                             (``make antenna-check``)
Liberty     ``vsi_top_<mode>_<corner>.lib`` for ``func`` and ``shift`` at    every port and the clock-tree figures against the
            slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast, six views  flat routed block (``make timing-model``)
netlist     Verilog of ``vsi_top`` and ``vsi_channel`` after scan insertion  sign-off LVS and equivalence
SPEF        parasitics of each level at the slow, typical and fast corners   the sign-off runs' own extraction
SDC         ``vsi_top_func.sdc`` and ``vsi_top_shift.sdc``, each port        read by the flat timing and the view checks
            budget written against the register that the final database
            gives
=========== ================================================================ ==================================================

Each Liberty view is written from the flat routed block, both levels'
netlists with their extraction, with only its own corner and mode loaded.
The model writer leaves out the SDC's 5% OCV derate, so the check arcs and
the clock-tree figures are measured on the flat block with the derate and
written over the writer's values, and each clock-to-output table is shifted so
that the chip's own derate gives the block's latest and earliest arrivals.
The data arcs count from the port's first load inside the block, its buffer at
the pin. Where the routed port net slows the SDC's driver more than the view's
lumped pin capacitance does, the difference is added to the arc on the
pessimistic side (at most 0.7 ps in 1.2, 22.6 ps in 1.1, whose ``scan_in[0]``
reached a hold cell 1.2 mm from its pin). At every port, edge and clock, in
both modes at slow, typical and fast, the 1.2 views read at most 0.1 ps more
slack than the flat block and at most 16 ps less, apart from the output side
that each view states (``runs/library_1.rst``; 0.3 and 31 ps in 1.1,
``runs/three_lanes_3.rst``). The fast corner pairs the cells' 1.32 V, -40 C view
with the SRAMs' 1.32 V, -55 C view, the nearest that the kit provides.

Every signal pin of the LEF carries ``ANTENNAGATEAREA``, the gate area of the
block's inputs on its net (0 where it has none), and, where a driver sits on
the net, ``ANTENNADIFFAREA``. No antenna diode sits on a pin's net. The
block's own wire from a pin to its buffer is not given
(``ANTENNAPARTIALMETALAREA``), so the chip's antenna check counts only the
chip's wire on these nets. The block's check covers its own part.

The partition's views in ``build/handoff/vsi_channel`` are written in
``func`` for the top's build, in the same way from the routed partition alone
on its sign-off extraction: check arcs and clock-to-output arcs measured with
the derate and the SDC's clock driver, the clock-tree figures the writer's
nominal ones, which the top's tree builder reads as the insertion delay. Each
input carries its net's capacitance range. They leave out the slew that the
top's tree gives the partition's clock pin, and the chip is timed flat
(``make flat-timing``), not through them. The top's hold margin
against them is derived in the specification (Standard cells and hold
margins).

The standard cells of both levels are timed with the kit's own Liberty,
revision 0.1.4, in every stage, view and sign-off run of release 1.2, and each
view names that revision in its ``comment``. Releases 1.0 to 1.1 were timed
with the flow platform's copy, revision 0.1.3, and their views hold for it.
The two revisions have the same cells and nearly the same delay tables (at
most 15 ps apart, in about ten cells). 0.1.4 gives about 200 input pins a
capacitance range, and the timer loads setup paths with its maximum and hold
paths with its minimum. With it the 1.1 databases miss setup inside the
partitions by 0.213 ns and fast hold by 0.007 ns (``runs/library_1.rst``),
because their nets are heavier for setup and lighter for hold, not because the
cells are slower. The chip must time the block with the revision that its
views name.

On 0.1.4 the earliest and latest clock-to-output paths differ by more than the
5% derate, since the early paths see the lighter loads. One table holds one
figure, so the slow and typical views keep the latest paths, for setup, and the
fast view the earliest, for hold. Each view's ``comment`` gives how far the
other side lies (at most 0.123 ns in the top's 1.2 views and 0.082 ns in the
partition's). The chip's setup at the fast corner and hold at the slow corner
on the block's outputs are read that much optimistic. In the block's flat
timing those checks have at least 2.832 ns (setup at fast) and 0.289 ns (hold
at slow) of slack. Each input pin gives the capacitance range of its net
inside the block.

Chip routing over the block
===========================

A chip wire on a reserved track is legal only where the chip's router has a
Metal5 track at the reserved track's exact height. The block's obstruction
strips leave a minimum-width wire 0.01 um of play on either side, so a track
line of another pitch reaches only the few reserved tracks that it happens to
meet. The flow platform's own track file puts Metal5 at a 0.48 um pitch, which
meets 94 of the 751 reserved tracks, and must not be used for a chip that
routes over the block.

We take the technology's own lines, counted from the die origin. Metal5 runs
east-west, so its y line (offset 0, pitch 0.42 um) is the one that matters.
The lower layers carry the chip's nets to the block's pins, which are centred
on the 0.48 um Metal2 and Metal4 pitch. The chip's tracks are::

   make_tracks Metal1 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
   make_tracks Metal2 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
   make_tracks Metal3 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
   make_tracks Metal4 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
   make_tracks Metal5 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42

The block is placed in R0 with its origin on this grid, counted from the die
origin:

====================================== ========== ==================================================
item                                   value      reason
====================================== ========== ==================================================
origin grid, x                         0.48 um    every signal pin is centred on a multiple of
                                                  0.48 um from the origin (the Metal2 and Metal4
                                                  pitch, and the site width)
origin grid, y                         0.42 um    the reserved tracks lie at k x 2.1 um, five
                                                  Metal5 pitches, from the origin
reserved tracks on chip Metal5 tracks  751        k = 0 to 750, from the lower edge to 1575.0 um
====================================== ========== ==================================================

Both grids are multiples of the 0.005 um manufacturing grid. The block's
outline is a whole number of sites wide, so its east edge lands on the x grid
as well.

Two points of OpenROAD's global router matter to a chip routed with it:

* The default router (FastRoute) counts a whole track lost for every
  obstruction strip in a gcell and takes Metal5 away over a block whose Metal4
  is obstructed, so it finds no reserved track free and sends every net around
  the block. CUGR (``global_route -use_cugr``) counts the open tracks and routes
  them straight.
* A reserved track that lies on the edge between two gcell rows is counted in
  neither. With 7.2 um gcells from the die origin this happens to every 24th
  reserved track when the origin is on the 2.1 um grid, and the router sends
  the nets of that track and of the three below it around the block (120 of
  the 751 nets in the trial, with no violation left). An origin y that is not
  a multiple of 2.1 um keeps every track off the edges.

``make chip-trial`` checks these lines by routing a small chip over the
hand-off LEF. It reads the track lines and the grid from this section, counts
the reserved tracks that meet a Metal5 track and stops unless there are 751.
The die is 7914.24 um by 1677.90 um, with the block's origin at (50.40,
50.82) um, one grid step above the first position that puts a track on a
gcell edge. Every signal pin of the block is joined by a chip net of its own
to a die pin straight across the margin on the block's edge of the die, and
every reserved track carries a chip net between die pins at its height on the
west and east edges. Global routing keeps the full Metal5 capacity (layer
adjustment 0) and is followed by detailed routing. The trial passes only
when:

* detailed routing ends with no violation,
* every block pin is connected to its die pin by the routed wire,
* each west-east net is connected and holds exactly one Metal5 segment at its
  track's height across the block's full width, and 751 nets do.

It then repeats the routing over a copy of the LEF in which one reserved
track is closed by a short Metal5 obstruction, and fails unless that run
fails and names the net of the closed track. OpenROAD runs on 8 threads, so
the routing repeats exactly.

============================== ============ ========== =========== ===== =======
run                            tracks met   nets       block pins  DRC   time
                                            across     connected
============================== ============ ========== =========== ===== =======
hand-off LEF                   751 of 751   751        303 of 303  0     54 s
track 375 closed at x 3900 um  751 of 751   748        303 of 303  0     65 s
origin y on the 2.1 um grid    751 of 751   631        303 of 303  0     91 s
============================== ============ ========== =========== ===== =======

The whole target took 120 s to 141 s in our runs, depending on the load of
the machine. With track 375 closed the router also takes the nets of tracks
374 and 376 around the block, so the run names all three. The last row was
run once by hand, with the block left at (50.40, 50.40) um, and is not part
of the target.

Status and limits
=================

Release 1.2 (commit 3dff3fd, tagged ``v1.2``) is release 1.1 timed with the
kit's standard-cell Liberty 0.1.4 at both levels, with the top's inputs
buffered at their pins and its scan chains' ends at their ports. The block is
signed off at 1.2: one ``make signoff`` from a clean checkout of 3dff3fd
builds both levels, both end ``SIGNOFF PASS`` on the 0.1.4 corners, and the
own checks pass on them, flat timing on 0.1.4 and the view check included
(``runs/library_1.rst``). The release runs on its databases pass with nothing
open at both levels. Its hand-off views, written in the
same run, hold for 0.1.4.

Release 1.1 (commit 1c5029f, tagged ``v1.1``) has three multiplier lanes a
partition. Its RTL is that of be77225 and is unchanged in 1.2. It is signed
off on the platform's Liberty 0.1.3 (``runs/three_lanes_3.rst``), and its
views hold for that revision. It is built from its own commit with the same
targets.

========================================= ==================================== ====================================
figure                                    1.2 (3dff3fd, Liberty 0.1.4)         1.1 (1c5029f, Liberty 0.1.3)
========================================= ==================================== ====================================
setup, slow corner with OCV               partition +0.114 ns, top +0.358 ns   partition +0.129 ns, top +0.438 ns
hold                                      partition +0.029 ns, top +0.073 ns   partition +0.041 ns, top +0.083 ns
die, partition                            1680.00 x 1421.70 um                 1680.00 x 1421.70 um
die, block                                7813.44 x 1576.26 um                 7813.44 x 1576.26 um
partition cells after synthesis           38,924                               38,927
placed cells, partition and top           43,855 and 23,882                    43,314 and 23,626
utilization, partition and top            57.8% and 86.0%                      57.5% and 86.0%
column pair                               257 cycles x 3 lanes                 257 cycles x 3 lanes
four sweeps and the frame's other steps   2,633,332 cycles                     2,633,332 cycles
power at typical                          partition 39.87 mW, top 186.2 mW     partition 39.51 mW, top 184.5 mW
static IR drop                            partition 0.131%, top 0.176%         partition 0.129%, top 0.145%
clock slew at typical                     partition 96 ps, top 70 ps           partition 114 ps, top 76 ps
port-register clock spread, slow          partition 0.293 ns, top 0.186 ns     partition 0.319 ns, top 0.430 ns
========================================= ==================================== ====================================

In the run of 3dff3fd flat timing on 0.1.4 is met in both modes at slow and
fast. Setup at slow is +0.114 ns inside a partition and +0.592 ns in the top,
and hold at fast is +0.045 ns inside a partition, +0.085 ns in the top and
+0.089 ns from the top into a partition. The same databases pass flat timing on the platform's 0.1.3 too
(setup +0.328 ns, hold +0.091 ns), so a chip still on that revision can take
the block, though the views are written for 0.1.4.

The block is signed off at release 1.0 (commit df6032c, tagged ``v1.0``).
One ``make signoff`` from a clean checkout of 54c750f builds both levels, and
both end ``SIGNOFF PASS`` on their ``eco`` databases (``runs/signoff_5.rst``),
also as release runs with nothing open (``runs/release_1.rst``). Flat timing
across the hierarchy is met, and the yield-rule check passes on both layouts
and both abstracts.

Release 1.0.1 (commit 3bbf7b6, tagged ``v1.0.1``) changes only the hand-off
views of ``vsi_top``: six Liberty views, one for each mode and corner, checked
against the flat block, and antenna figures on the LEF pins. Its views were
written by ``make handoff`` at commit f602a5b from the ``eco`` databases of
the 1.0 sign-off runs (``signoff_vsi_channel_5``, ``signoff_vsi_top_5``),
which did not change, so those runs stand (``runs/views_1.rst``, run
``views_1``).

These points are left to the chip or were not checked:

* The kit's extra DRC rules were not run at either level.
* No test top was routed over the delivered LEF with a net on every reserved
  track. The kit's DRC with a wire on every reserved track finds no marker at
  a wire on the final GDS of either level (``runs/signoff_5.rst``).
* The IR-drop figures are static, with ideal supplies at the block's pins
  (0.142% in a partition and 0.152% at the top, against shares of 2.0% and
  1.0% of the 3% limit).
* The Liberty views match the flat block for the boundary of the block's SDC
  (``sg13g2_buf_4`` on every input, 10 fF on every output). Their check arcs
  are scalar and their clock-to-output tables are indexed by load only, so a
  different input slew or a much larger load is read with the writer's own
  tables, which carry no OCV margin beyond the chip's derate.
* The 1.2 views hold for the kit's standard-cell Liberty 0.1.4, those of 1.1
  for the platform's 0.1.3 (above).

Each partition has about twice the cells of the statement of work's estimate,
so it was made taller to keep the block near 5:1. Release 1.1 has three
multiplier lanes a partition instead of four, the usable lane count nearest
the planned size (Catskill-VSI specification, Hierarchy and levels,
Multiplier lanes). Its function, ports, registers, clocks, modes, memories,
scan chains and constraints are those of 1.0, and the block is 80.64 um
narrower.
