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

The block is a strip of 7894.08 um by 1576.26 um (5.01:1). Inside it, from
west to east, are partition 0, partition 1, the top's center region,
partition 2 and partition 3. It is placed in R0 with
its origin on the 0.48 um grid in x and on the 2.1 um grid in y, so that its
reserved tracks fall on the chip's. Signals use Metal1 to Metal5.

=============================== =============================================================
edge                            pins
=============================== =============================================================
north                           ``prof0_*`` to ``prof3_*``, each above its own partition
south, under the center region  ``res_*``, APB, ``clk``, ``pclk``, ``rst_n``, ``presetn``, ``scan_*``
east, west                      none
=============================== =============================================================

The profile pins abut the range-compression block. Each stream passes through
one input buffer in the north strip to its partition, so the outer channels
need no long wires on the chip's side.

Clocks
======

=========== ================ ============== ================================================
clock       functional       scan shift     source
=========== ================ ============== ================================================
``clk``     100 MHz at most  25 MHz         the chip's core clock
``pclk``    50 MHz at most   25 MHz         the APB clock of the processor subsystem
=========== ================ ============== ================================================

The two clocks are asynchronous, and the block needs no phase relation
between them. Both enter on the south edge. The chip's tree must be balanced
to the block's own ``clk`` latency (given under Status and limits), not to the
``max_clock_tree_path`` of its Liberty view, because the port budgets count
from the mean clock arrival at the block's registers.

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
1,309 or 1,310 flops (``scan_in[3:0]`` to ``scan_out[3:0]``), brought to the
top's ``scan_in[19:4]`` and ``scan_out[19:4]``. The top's own chains hold 888,
889 and 889 ``clk`` flops and 91 ``pclk`` flops (chain 3).

Hand-off views
==============

=========== ========================================================================
view        content
=========== ========================================================================
GDS         the full layout of ``vsi_top`` with its four partitions (``vsi_top.gds``)
LEF         abstract with outline, pins and obstructions, Metal5 open on the reserved tracks (3,002 strips)
Liberty     timing model of ``vsi_top`` at slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast corners
netlist     Verilog of ``vsi_top`` and ``vsi_channel`` after scan insertion
SPEF        parasitics of each level at the slow, typical and fast corners (``vsi_top_slow.spef`` and so on)
SDC         the ``func`` and ``shift`` constraints, each port budget written against the register that the final database gives
=========== ========================================================================

The fast corner pairs the cells' 1.32 V, -40 C view with the SRAMs' 1.32 V,
-55 C view, which is the nearest that the kit provides. Each Liberty view is
written in a session with only its own corner loaded, so the fast view keeps
the fast clock-to-output. The LEF pins carry no antenna values, so the chip
must protect the nets that end at the block's inputs itself.

The standard cells are timed with the flow platform's Liberty (revision
0.1.3). The kit's own Liberty is a later revision (0.1.4) whose cells are up to
9% slower on the partitions' lane paths, and with it the block misses setup by
0.17 ns, measured on the databases of 7801a79 (``runs/flat_timing_3.rst``).
The chip must time the block with the same revision.

Status and limits
=================

The block is signed off at release 1.0. One ``make signoff`` from a clean
checkout of 54c750f builds both levels, and both end ``SIGNOFF PASS`` on their
``eco`` databases (``runs/signoff_5.rst``), also as release runs with nothing
open (``runs/release_1.rst``). Flat timing across the hierarchy is met, and
the yield-rule check passes on both layouts and both abstracts. ``make
handoff`` collects the views above from those databases into
``build/handoff``.

These points are left to the chip or were not checked:

* The kit's extra DRC rules were not run at either level.
* No test top was routed over the delivered LEF with a net on every reserved
  track. The kit's DRC with a wire on every reserved track finds no marker at
  a wire on the final GDS of either level (``runs/signoff_5.rst``).
* The IR-drop figures are static, with ideal supplies at the block's pins
  (0.142% in a partition and 0.152% at the top, against shares of 2.0% and
  1.0% of the 3% limit).
* The Liberty views are optimistic on input setup and hold by up to 0.36 ns
  at slow, because the block's 5% OCV derate does not reach a check arc of a
  timing model, so the chip must add that margin at the block's inputs. Their
  ``max_clock_tree_path`` arc on ``clk`` (2.16 ns at slow,
  ``runs/clock_latency_1.rst``) lies below every register of the block. The
  cause lies in the model writer and was not traced further. The 2.38 ns of
  the timing-model comparison (``runs/signoff_5.rst``) is the view's latency
  as seen through its test wrapper. The chip's tree must be balanced with the
  block's own ``clk`` latency instead, 1.56 to 5.46 ns at slow and 0.79 to
  2.66 ns at fast, the registers inside the partitions counted
  (``runs/clock_latency_1.rst``).

Each partition has about twice the cells of the statement of work's estimate,
so it was made taller to keep the block near 5:1. The number of multiplier lanes
stays at 4 for this release, the statement of work's planned value. The
specification's sizing rule keeps it, because three lanes would save area but
leave the outline as it is. A three-lane derivative is open as area recovery
(Catskill-VSI specification, Hierarchy and levels, Multiplier lanes), and no
synthesis at three lanes has been run.
