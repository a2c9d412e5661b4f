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
transfer on ``psel``. From 1.2.3 each clock input's only load is likewise one
buffer (``sg13g2_buf_16``) in the row next to its pin, and the block's clock
tree starts behind it.

Clocks
======

=========== ================ ============== ================================================
clock       functional       scan shift     source
=========== ================ ============== ================================================
``clk``     100 MHz at most  25 MHz         the chip's core clock
``pclk``    50 MHz at most   25 MHz         the APB clock of the processor subsystem
=========== ================ ============== ================================================

The two clocks are asynchronous, and the block needs no phase relation
between them. ``pclk`` may stop or change its frequency between transfers.
Both enter on the south edge. The ``min_clock_tree_path`` and
``max_clock_tree_path`` tables of each Liberty view bracket the latency of
every register of the block, the partitions' included, with the OCV derate
and at least 10 ps outside, over the clock pin's transition (Liberty views).
The views' arcs count from the clock at the block's pin, so a chip that times
the block through them needs no latency figure of its own. The port budgets
of the SDC count from the mean clock arrival at the block's registers instead.

========= ========== ==================== ==================== ====================
clock     edge       slow (ns)            typical (ns)         fast (ns)
========= ========== ==================== ==================== ====================
``clk``   rise       1.617 to 5.621       1.055 to 3.695       0.749 to 2.655
``pclk``  rise       0.589 to 0.743       0.375 to 0.492       0.259 to 0.354
========= ========== ==================== ==================== ====================

These are the 1.2.3 views' figures on 0.1.4 as a chip's timer reads them, with
the clock pin driven by ``sg13g2_buf_4`` (``make timing-model`` in the run of
c73cd94, ``runs/signoff_7.rst``). The registers' own latencies there are
1.632 to 5.609 ns for ``clk`` and 0.604 to 0.731 ns for ``pclk`` at slow. The
1.2.2 views gave 1.709 to 5.763 ns and 0.558 to 0.708 ns
(``runs/signoff_6.rst``).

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
synchronized inside the block. ``rst_n`` must be held low for 16 ``clk``
cycles or 5 ``pclk`` cycles, whichever is longer, or for 16 ``clk`` cycles
while ``pclk`` is stopped. ``presetn`` must be held low for 8 ``pclk`` cycles
or 5 ``clk`` cycles, whichever is longer.

After ``rst_n`` rises the block clears its memories for at most 1,040 ``clk``
cycles, and ``prof*_tready`` stays low until then. An APB access while the
core is in reset ends with ``pslverr``. In scan mode the reset synchronizers
are bypassed, so both resets must be held high while shifting.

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
views are those of release 1.2.3, written from its databases in the same
way as release 1.2.1's.
The checks run as ``make timing-model``, ``make view-pairs``, ``make
antenna-check``, ``make antenna-proof`` and ``make chip-trial``.

=========== ================================================================ ==================================================
view        content                                                          check
=========== ================================================================ ==================================================
GDS         the full layout of ``vsi_top`` with its four partitions          sign-off DRC and LVS (``signoff_vsi_top_13``)
LEF         outline, pins and obstructions, Metal5 open on the reserved      rule check of the abstract (``make rules-check``),
            tracks (3,002 strips), antenna figures on every signal pin       figures against the database (``make
                                                                             antenna-check``), the kit's antenna deck on a
                                                                             merged layout (``make antenna-proof``), a chip
                                                                             routed over it (``make chip-trial``)
Liberty     twelve views, a pair for ``func`` and ``shift`` at slow          every port, edge and clock against the flat routed
            (1.08 V, 125 C), typical (1.2 V, 25 C) and fast (table below)    block, three reads at three edge settings
                                                                             (``make timing-model``), each pair's files
                                                                             against each other (``make view-pairs``)
hook        ``vsi_top_read_views.tcl``, which reads each view with           a read of both orders (below)
            ``-min`` or ``-max`` in a chip on the flow's stock scripts
netlist     Verilog of ``vsi_top`` and ``vsi_channel`` after scan insertion  sign-off LVS and equivalence
SPEF        parasitics of each level at the slow, typical and fast corners   the sign-off runs' own extraction
SDC         ``vsi_top_func.sdc`` and ``vsi_top_shift.sdc``, each port        read by the flat timing and the view checks
            budget written against the register that the final database
            gives
=========== ================================================================ ==================================================

Liberty views
-------------

On 0.1.4 the earliest and latest clock-to-output paths differ by more than the
5% derate, since the early paths see the pins' lighter loads, and a table
holds one figure. Each mode and corner therefore has two files. The file under
the 1.2 name holds the side that binds at its corner, and the added file holds
the other side.

====== ================================= ================================= ================
corner maximum library (``-max``)        minimum library (``-min``)        read alone
====== ================================= ================================= ================
slow   ``vsi_top_<mode>_slow.lib``       ``vsi_top_<mode>_slow_early.lib`` the late file
typ    ``vsi_top_<mode>_typ.lib``        ``vsi_top_<mode>_typ_early.lib``  the late file
fast   ``vsi_top_<mode>_fast_late.lib``  ``vsi_top_<mode>_fast.lib``       the early file
====== ================================= ================================= ================

The two files of a pair differ only in their clock-to-output delay and output
transition tables and in their ``comment``, which names the side, mode, corner
and standard-cell revision. The timer takes setup arcs from the maximum
library, hold arcs from the minimum and clock-tree figures from the first file
read, so both files carry the same check arcs and clock-tree figures. A chip
that reads only the 1.2-named file gets what 1.2 gave, and the other side of
the outputs (hold at slow and typical, setup at fast) then reads optimistic by
up to the figure in that file's ``comment`` (0.1214, 0.1023 and 0.1011 ns in
1.2.3).

OpenSTA and OpenROAD read a pair as::

   read_liberty -corner slow -max vsi_top_func_slow.lib
   read_liberty -corner slow -min vsi_top_func_slow_early.lib
   read_liberty -corner fast -max vsi_top_func_fast_late.lib
   read_liberty -corner fast -min vsi_top_func_fast.lib

ORFS reads every file of a corner's ``LIB_FILES`` without ``-min`` or
``-max``, and the timer then keeps the last ``vsi_top`` file read for both
sides. A chip on the flow's stock scripts lists both files of each corner and
names ``vsi_top_read_views.tcl`` as its ``PLATFORM_TCL`` (or sources it from
its own). The hook wraps ``read_liberty`` so that each ``vsi_top`` view is read
with the side that its name gives, and it prints one line per view. Read in
either order through the hook, the slow pair gives ``prdata[31]`` 3.082 ns
early and 3.121 ns late at a 0.05 ns clock edge, where a plain read of both
files gives 3.082 ns on both sides.

Each pair is written from the flat routed block, both levels' netlists with
their extraction, with only its own corner and mode loaded. The check arcs are
tables over the data pin's and the clock pin's transition, the clock-to-output
arcs over the clock pin's transition and the load, and the clock-tree figures
over the clock pin's transition. Every table point is timed on the flat block
with the SDC's 5% OCV derate and an ideal edge of that transition at the
block's pins.

=================== ===================== ==========================================================
pins                transitions (ns)      reason
=================== ===================== ==========================================================
data inputs         0.005, 0.1, 0.5       the SDC's ``sg13g2_buf_4`` gives 0.0096 to 0.051 ns at the
                                          pins, and a fast edge from the abutting block is the
                                          hold case
``clk``, ``pclk``   0.05, 0.35            the range of the chip's tree at the pins (below)
=================== ===================== ==========================================================

The chip's tree must bring ``clk`` and ``pclk`` to the block's pins with a
transition of at most 0.35 ns at every corner, and no data pin may see an edge
slower than 0.5 ns. Each clock pin's only load is a ``sg13g2_buf_16`` next to
it (Outline and pins), so the SDC's ``sg13g2_buf_4`` gives 0.021 to 0.057 ns
at both clock pins, faster than the clock axis at typical and fast. The timer
reads the tables there by extrapolation. The view check times the SDC's edges
(0.021 to 0.057 ns) and both ends of the axis. No edge faster than 0.021 ns
was tried. The view lumps each port net into its pin capacitance,
while the block sees the driver on the routed net, so the two differ at the
SDC's drivers, by up to 8.4 ps with the clock pins buffered (42 ps in 1.2.2,
when the ``clk`` port net ran 1.2 mm to the tree's root). Each table is moved
as a whole, only the pessimistic way, until it reads no better than the block
at the edges that the SDC's drivers give at the view's pins. The check arcs
carry a further 10 ps and the clock-tree figures lie 10 ps outside the
registers' latencies.

Checked at every port, edge and clock, in both modes at slow, typical and
fast, with the pair read in both orders and at the SDC's drivers and both
boundaries (fastest data edge with slowest clock edge, slowest data edge with
fastest clock edge), the 1.2.3 views read at least 1 ps less slack than the
flat block and at most 18 ps less (``runs/signoff_7.rst``). The clock-tree
figures lie 10 to 18 ps outside the registers' latencies, inside the check's
bracket of 50 ps. The 1.2.2 views read up to 50 ps less slack, and their
clock-tree figures lay up to 51 ps outside and missed the bracket. The 1.2 views,
whose check arcs hold for the SDC's edges only, read up to 0.221 ns
optimistic at a 0.5 ns data edge with a 0.05 ns clock edge. The fast corner
pairs the cells' 1.32 V, -40 C view with the SRAMs' 1.32 V, -55 C view, the
nearest that the kit provides.

Antenna figures
---------------

Every signal pin of both levels' LEF carries ``ANTENNAGATEAREA``, the gate
area of the block's inputs on its net (0 where it has none), and, where a
driver or diode sits on the net, ``ANTENNADIFFAREA``. From 1.2.1 it also
carries ``ANTENNAPARTIALMETALAREA`` for every routing layer and
``ANTENNAPARTIALCUTAREA`` for every cut layer that its net uses inside the
block, and each input pin carries ``ANTENNAMAXAREACAR`` for each metal layer:
the block's own cumulative area ratio at the worst gate on the net, as
OpenROAD's antenna checker computes it on the routed database. The kit's metal
layers use the cumulative ratio (``ANTENNACUMAREARATIO`` 200), so a chip wire
of area A on Metal2 at an input with gate area G is allowed while
``ANTENNAMAXAREACAR + A / G`` stays within 200.

The checkers read these figures differently:

* OpenROAD's ``check_antennas`` reads only a macro pin's gate and diffusion
  areas, so a chip checked with it counts the chip's wire against the gate
  area alone and misses the block's own part.
* A checker that reads the LEF's partial areas and ``ANTENNAMAXAREACAR``
  counts the block's part as given here.
* The kit's KLayout antenna deck on the merged GDS sees the block's own wires
  and gates directly and needs no LEF figure.

``make antenna-proof`` places the LEF in a die, hangs a Metal2 wire on two
input pins, one at 80% and one at 125% of the length that these figures
allow, streams the chip with the block's GDS and runs the kit's deck. The deck
flags the long wire at ``scan_in[14]`` (ratio 243.08, 241.89 from the
figures) and not the short one at ``paddr[0]`` (166.50 from the figures) in
the run of c73cd94. The proof runs on a layout of its own, not on the routed
trial below.

Partition views and Liberty revision
------------------------------------

The partition's views in ``build/handoff/vsi_channel`` are written in
``func`` for the top's build, in the same way from the routed partition alone
on its sign-off extraction: check arcs and clock-to-output arcs measured with
the derate and the SDC's clock driver, the clock-tree figures the writer's
nominal ones, which the top's tree builder reads as the insertion delay. Each
input carries its net's capacitance range. They stay one file a corner with
scalar checks, and they leave out the slew that the top's tree gives the
partition's clock pin, because the chip is timed flat (``make flat-timing``),
not through them. The top's hold margin against them is derived in the
specification (Standard cells and hold margins).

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
views name. Each input pin gives the capacitance range of its net inside the
block.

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
hand-off LEF                   751 of 751   751        303 of 303  0     67 s
track 375 closed at x 3900 um  751 of 751   748        303 of 303  0     71 s
origin y on the 2.1 um grid    751 of 751   631        303 of 303  0     91 s
============================== ============ ========== =========== ===== =======

The first two rows are the trial in the sign-off run of c73cd94
(``runs/signoff_7.rst``), 140 s for the whole target. With track 375 closed the
router also takes the nets of tracks 374 and 376 around the block, so the run
names all three. The last row was a probe by hand, with the block at (50.40,
50.40) um, and is not part of the target.

Status and limits
=================

Release 1.2.3 (commit c73cd94, tagged ``v1.2.3``) buffers each clock input
at its pin, so that the views' lumped pin capacitance is the load that the
chip's driver sees. The RTL, constraints, ports, outline, pins and partition
are those of 1.2.2, and the top was laid out again. One ``make signoff`` from
a fresh clone of c73cd94 rebuilt both levels and ended ``SIGNOFF PASS`` at
both (``signoff_vsi_channel_13``, ``signoff_vsi_top_13``,
``runs/signoff_7.rst``), and every own check passes, the view check
included. The release runs on its databases pass with nothing open
(``release_vsi_channel_9``, ``release_vsi_top_8``). The partition's databases
are those of 1.2.2 byte for byte.

Release 1.2.2 (commit c5b14ec, tagged ``v1.2.2``) changes the top's RTL at
the range-index table, so that a ``TABLE_DATA_HI`` write whose access ends
normally survives a core reset, and routes the nets into the partitions'
clock gates and clock pins as clock trunks. Both levels were laid out again.
One ``make signoff`` from a fresh clone of c5b14ec rebuilt both levels and
ended ``SIGNOFF PASS`` at both (``signoff_vsi_channel_12``,
``signoff_vsi_top_12``, ``runs/signoff_6.rst``). The ports, outline, pins,
clocks, modes and constraints are those of 1.2.1. A ``TABLE_DATA_HI`` write
takes two ``clk`` cycles longer than before (Catskill-VSI interface, APB).
The release runs on its databases pass with nothing open
(``release_vsi_channel_8``, ``release_vsi_top_7``). Every own check passed
except the view check, whose clock-tree bracket the ``clk`` figures of the
slow views missed by up to 0.97 ps on the pessimistic side.

Release 1.2.1 (commit 3a2440e, tagged ``v1.2.1``) is the views' release. It
changes the hand-off views of ``vsi_top``, both levels' hand-off LEF and
these notes, with the checks that prove them. The RTL, constraints, flow and
databases are those of 1.2. One ``make signoff`` from a fresh clone of
3a2440e with an empty ``build/`` rebuilt both levels, ended ``SIGNOFF PASS``
at both (``signoff_vsi_channel_11``, ``signoff_vsi_top_11``) with the figures of 1.2, and passed every own check, the
view check, view pairs, antenna check and proof and chip trial included
(``runs/views_2.rst``). The release runs on its databases pass with nothing
open (``release_vsi_channel_7``, ``release_vsi_top_6``).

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

The figure for four sweeps and the frame's other steps counts the cycles from
a profile's first beat to its frame's last energy beat on one channel, with
the energies taken at once.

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
* The chip trial routes over the LEF with CUGR. OpenROAD's default global
  router sends every reserved-track net around the block (Chip routing over
  the block), so a chip that keeps it cannot use the tracks.
* The antenna proof hangs Metal2 wires on two inputs whose nets stay on
  Metal1 and Metal2 inside the block. The deck sums the via ratios, while the
  kit's LEF rule for vias is per layer, and no via was tested. Only inputs
  carry ``ANTENNAMAXAREACAR``.
* The IR-drop figures are static, with ideal supplies at the block's pins
  (0.142% in a partition and 0.152% at the top, against shares of 2.0% and
  1.0% of the 3% limit).
* The Liberty views hold for data edges of 0.005 to 0.5 ns and clock edges of
  0.021 to 0.35 ns at the pins, checked at the SDC's drivers and at both
  corners of the tables' range (0.05 to 0.35 ns for the clocks). Between the
  table points they interpolate, a clock edge below 0.05 ns and a load
  beyond the writer's last index (0.3 pF) are extrapolated. Their
  clock-to-output tables carry no OCV margin beyond the chip's derate.
* The 1.2, 1.2.1, 1.2.2 and 1.2.3 views hold for the kit's standard-cell Liberty 0.1.4,
  those of 1.1 for the platform's 0.1.3 (above).

Each partition has about twice the cells of the statement of work's estimate,
so it was made taller to keep the block near 5:1. Release 1.1 has three
multiplier lanes a partition instead of four, the usable lane count nearest
the planned size (Catskill-VSI specification, Hierarchy and levels,
Multiplier lanes). Its function, ports, registers, clocks, modes, memories,
scan chains and constraints are those of 1.0, and the block is 80.64 um
narrower.
