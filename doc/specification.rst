==========================
Catskill-VSI specification
==========================

Catskill-VSI is the processing core of a through-wall vital-sign radar used in
search and rescue. Every 8 Hz frame it takes one gated range profile of 64
cells from each of four receive channels, removes the wall and other static
clutter with a running singular value decomposition, and measures the energy
of every range cell in the breathing band. The top back-projects the four
channels onto a 32 x 32 floor image and sends the image with its eight
strongest peaks. The block is built in IHP SG13G2 with the kit's standard cells
and SRAM macros and runs at 100 MHz.

What is seen at the ports and in the registers is given in the interface note
(Catskill-VSI interface). This document gives the design behind it.

Data flow
=========

A frame lasts 12,500,000 cycles of ``clk``. In that time each enabled channel
partition does the following:

#. Ingest takes the 64 beats of a profile into a row register. Once ``tlast``
   arrives on beat 64, each cell's running background is subtracted and
   updated, and the difference is scaled and saturated to a window sample.
#. The new row ``a`` replaces the oldest row of the 64-frame window as
   ``a V``, so that the window keeps ``B = A V`` from frame to frame.
#. A one-sided Jacobi engine sweeps the column pairs of ``B`` and applies each
   rotation to ``B`` and to ``V``, warm-started from the previous frame.
#. ``V`` is re-orthonormalized once, with the same column operations on ``B``.
#. The leading one to three components are removed from the newest row, and
   each clean sample is band-passed to 0.15 to 0.6 Hz and squared.
#. The 64 energies go to the top on the energy stream.

The top integrates each channel's energies per range cell. Once every enabled
channel has delivered, it sums the four channels into each of the 1,024 pixels
through a range-index table, writes the image, keeps the eight largest pixels
and sends the result frame.

Hierarchy and levels
====================

We harden one channel partition and place it four times. The top holds the
shared logic, its three memories and the wiring between the partitions.

The partition's RTL is part of the top's design and is instantiated without
parameter overrides, so the four copies are one netlist. The level names are
also the sign-off names.

Partition units:

========================= ==========================================================
unit                      function
========================= ==========================================================
``chan_ingest``           profile stream, framing check, MTI, scaling, row register
``chan_window``           window banks, slot schedule, address map, oldest-row pointer
``chan_rotation_memory``  ``V`` in the 1024-word macro, identity after clearing
``chan_sequencer``        frame steps, pair order, hazard interlock, sweep count
``chan_lanes``            ``LANES`` signed 16 x 16 multipliers, 40-bit accumulators, rounding
``chan_cordic``           iterative vectoring and rotation, gain correction
``chan_project``          column norms, choice of leading components, row rebuild
``chan_coefficient``      CORDIC input latch, Gram-Schmidt coefficients
``chan_engine``           assembly of the Jacobi engine and its memories
``chan_state_port``       owner switch of the state memory between ingest and band-pass
``chan_bandpass``         biquad per cell, squaring, energy stream
``chan_config``           configuration registers written over ``cfg_*``
========================= ==========================================================

Top units are ``top_apb``, ``top_bridge``, ``top_registers``, ``top_link``,
``top_link_slice``, ``top_integrate``, ``top_clear``, ``top_backproject``,
``top_peaks`` and ``top_result_stream``. SRAMs, clock gates and synchronizers are used only
through the wrappers ``vsi_sram_64x64``, ``vsi_sram_512x64``,
``vsi_sram_1024x64``, ``vsi_sram_256x32``, ``vsi_clock_gate``, ``vsi_sync``
and ``vsi_reset_sync``.

Size of each level
------------------

The statement of work estimated about 17,000 cells a partition and about
12,000 for the top, or about 80,000 for the block, counted as placed. We size
the floorplan from the synthesized count instead, without the buffers that ABC
inserts, because the floorplan step removes them. Both levels came out larger
by either count.

================ ============================ ========= ============ ============= ========== ======
level            instances                    estimate  synthesized  with buffers  RTL        macros
================ ============================ ========= ============ ============= ========== ======
``vsi_channel``  ``u_chan0`` to ``u_chan3``   17,000    30,836 each  38,931 each   be77225    4 each
``vsi_top``      block top                    12,000    16,341       17,778        ea18cc2    3
================ ============================ ========= ============ ============= ========== ======

The partition count is from the flow's synthesis of the three-lane RTL
(release 1.1). At four lanes (release 1.0.1, RTL 09a57c3) it was 33,051 cells
without buffers and 41,650 with them, recorded beside the first synthesis (run
``vsi_channel_synth_1``) in ``runs/vsi_channel_synth_1.rst`` and
``runs/sizing_1.rst``. Its figure with
buffers is the size check's ``synth_cells`` and leaves out the four macros,
which bring it to 41,654. The first synthesis itself, at cc98e65, had 34,538
cells without buffers. The top count
is from run ``vsi_top_synth_1`` (``runs/vsi_top_synth_1.rst``). The closure
run's synthesis gives the same 17,778 at the top and 41,650 in the partition
(``signoff_vsi_top_5`` and ``signoff_vsi_channel_5``, ``runs/signoff.csv``).
The sign-off limits give 34,000 cells for the partition and 24,000 for the top,
and the size check allows 1.5 times that (51,000 and 36,000). It passes at
both levels in the closure run (``signoff_vsi_channel_5`` and
``signoff_vsi_top_5``, ``runs/signoff_5.rst``).

On the statement of work's basis the counts are those of the placed
databases of e1b11eb, which carry the tie cells, port buffers and repair
buffers of placement but not yet the clock tree or hold repair:

================ ========= ============= ============ ==================================================
level            estimate  placed        of estimate  run
================ ========= ============= ============ ==================================================
``vsi_channel``  17,000    44,233 each   2.6 x        ``vsi_channel_place_5`` (``runs/vsi_channel_aspect.rst``)
``vsi_top``      12,000    21,680        1.8 x        ``vsi_top_place_7`` (``runs/vsi_channel_aspect.rst``)
block            80,000    198,612       2.5 x        4 x 44,233 + 21,680
================ ========= ============= ============ ==================================================

The top's placed count leaves out the partitions, which it places as macros.
The final databases of the closure run hold 44,563 instances a partition and
23,764 at the top without fillers, macros and antenna diodes included (the
flow's final report of each ``eco`` variant).

The partition is about twice its estimate. The records show where it exceeds
the estimate, both in the synthesized netlist and in the cells that the flow
adds later:

* Multiplier lanes. A synthesis of ``chan_engine`` alone gives 19,264 cells,
  and the four lanes are about 11,900 of them (``runs/sizing_1.rst``).
* Row register. Raw 32-bit beats wait in the row register for ``tlast``, so
  that a dropped profile never changes the background. That takes 2,048 flops
  where the implementation plan had 832 (``runs/sizing_1.rst``).
* Tie cells. About 5,200 flops have no reset. Every flop of the kit has a
  reset pin, so each maps to ``sg13g2_dfrbpq_1`` with the reset tied high, and
  the floorplan step adds the ``sg13g2_tiehi`` cells (4,800 at 09a57c3,
  ``runs/vsi_channel_synth_1.rst``). The synthesized counts leave them out.
* SRAM input hold. Each driven macro input needs delay cells for its hold
  time at the slow corner, which the estimate did not carry. On the final
  partition of the closure run, 776 cells (529 of them delay cells) sit in
  front of 302 driven SRAM inputs (``signoff_vsi_channel_5``,
  ``runs/signoff_5.rst``).

ABC adds 8,599 buffers to the partition at 09a57c3 (9,139 at cc98e65), and
the floorplan step removes them.

The top is 36% over its estimate in synthesized cells. The peak sorter (3,176
cells with buffers), the result stream (2,867) and the register file (2,857)
hold half of it, and the ten register slices of the energy links take 3,980
(``runs/vsi_top_synth_1.rst``).

Multiplier lanes
----------------

``LANES`` is a parameter of ``vsi_pkg``, planned at 4 and allowed from 3 to 6.
A value can be used only if its slot table closes and its column pair fits
800/``LANES`` cycles. Among the usable values the one nearest the planned size
is taken. The slot analysis of the engine section (Jacobi engine, Other lane
counts) gives this:

* 3 lanes close the 8-cycle write-back exactly, with a held row for row 0 of
  the new ``q``. A pair takes 64 + 192 cycles of lane work, or 257 with the
  one-cycle wait for the coefficients, against its budget of 266 (771 of 800
  as ``pair_cycles * lanes``).
* 4 lanes close it at 6 cycles. A pair takes 177 cycles against 200 (708 of
  800).
* 5 lanes close the table but miss the pair budget (176 cycles against 160).
* 6 lanes do not close.

Release 1.0 was built with four lanes, the planned value. Its partition came
out at about twice the estimate (Size of each level), so the sizing rule
points to three lanes, and release 1.1 has ``LANES`` = 3. The function,
ports, registers, clocks, modes, memories and scan chains are those of 1.0.

Three lanes need more than four in some places, because the rows of a word
move between lanes and the words are needed longer:

* a third 64-bit operand stage behind the capture flops (the stages hold the
  words captured one, two and three cycles earlier)
* two 16-bit late operands a lane, whose inputs select any row of a stage
  one cycle before the issue, so the multiplier operand trees keep their
  four-lane terms (the ``y`` tree one fewer, since the newest window entry
  also comes through the late operand)
* the 16-bit held row of the result register
* per-row loads of the result register from the three lanes

The saving was measured by ``scripts/engine_size.tcl``, one Yosys synthesis
of ``chan_engine`` with its hierarchy kept (Booth multipliers, slow-corner
cells, no buffering), on the RTL of 3bbf7b6 and of be77225:

============================ ============ ============ ===========
figure                       four lanes   three lanes  change
============================ ============ ============ ===========
engine cells                 19,742       17,940       -1,802
lane cells (``chan_lanes``)  12,429       10,522       -1,907
engine flops                 2,456        2,553        +97
lane area, um2               165,106      147,135      -17,971
============================ ============ ============ ===========

The lanes lose 15% of their cells, not the quarter that one lane in four
would suggest, because the result register, the lane sum, the operand stages
and the late operands do not shrink with the lane count. The same script does
not reproduce the record of the four-lane sizing (19,264 engine cells, about
11,900 in the lanes) exactly, since that synthesis was flat and its script
was not kept. A flat run of the script gives 19,421 cells at four lanes.

In the partition flow's synthesis the three-lane netlist has 30,836 cells
without ABC buffers (33,051 at four lanes) and 592,465 um2 of padded cells
(607,026 um2). That is 14,561 um2 less, inside the plan's bound of at most
about 19,250 um2 (29,750 um2 of lane cells less about 10,500 um2 added). The
outline is derived again from it (Partition floorplan and budgets), and the
partition is 20.16 um narrower.

Clocks, resets and modes
========================

Clocks
------

========= ======== ======== ========================== ==========================================
clock     func     shift    uncertainty (hold, setup)  drives
========= ======== ======== ========================== ==========================================
``clk``   10 ns    40 ns    0.05 ns, 0.3 ns            everything but the APB slave and its half of the bridge
``pclk``  20 ns    40 ns    0.6 ns, 0.6 ns             APB slave and its half of the bridge
========= ======== ======== ========================== ==========================================

The two clocks are asynchronous in both modes, and the SDC clock names are the
port names. Setup is closed at the slow corner (1.08 V, 125 C) with OCV, and
hold at the slow and fast corners. The 1024-word macro sets the clock, because
its read (about 7.3 ns at the slow corner) must be captured in a flop at its
pins within one cycle.

Modes
-----

========= ============== ============ ================================
mode      ``scan_mode``  ``scan_en``  periods
========= ============== ============ ================================
``func``  0              0            ``clk`` 10 ns, ``pclk`` 20 ns
``shift`` 1              1            both 40 ns
========= ============== ============ ================================

Each mode has its own SDC, and the two scan inputs are held by case analysis.
No scan chain mixes the two domains, so no lockup latch is needed. The top
has four chains (three of ``clk`` flops and one of ``pclk`` flops) and each
partition has four. Capture (``scan_mode`` high, ``scan_en`` low) is not
constrained as a mode of its own. It is meant to run at the shift frequency,
where the ``func`` paths have a large margin.

Resets
------

Each domain has an active-low reset that is asserted asynchronously and
released through ``vsi_reset_sync`` in that domain. The top synchronizes
``rst_n`` and ``presetn``, and each partition synchronizes ``rst_n`` itself,
so no reset release path runs between levels. In scan mode the synchronizer
passes the port straight to the flops, so the tester controls the resets.

=========== =============================================== =============================
reset       minimum length                                  at the functional period
=========== =============================================== =============================
``rst_n``   the longer of 16 ``clk`` and 5 ``pclk`` cycles  160 ns
``presetn`` the longer of 8 ``pclk`` and 5 ``clk`` cycles   160 ns
=========== =============================================== =============================

Every flop that needs a reset clears on assertion, so the pipelines and the
synchronizers need no minimum length of their own. The length is set by the
bridge handshake, which runs in both domains and must be idle on both sides
when the reset ends. At assertion a request or an acknowledge can be up in
the other domain. A core reset reaches the APB side through a synchronizer,
and that side drops ``request`` up to 4 ``pclk`` cycles after the assertion,
so ``rst_n`` is counted in ``pclk`` cycles as well. An APB reset drops
``request`` at once, but the core side sees that only at ``clk`` edges and
drops ``acknowledge`` up to 4 ``clk`` cycles after the assertion, so
``presetn`` is counted in ``clk`` cycles as well. Both lengths are derived in
the top level (Top level, Resets).

What each reset must clear:

* ``rst_n`` clears every core control flop at the top and in the partitions,
  the core half of the bridge and the register slices of the energy links.
  The range-index table keeps its contents, and the flops at its port take
  the reset only at a clock edge (Top level, Resets). After
  release each partition clears its window banks and state memory and loads
  the identity into ``V`` (at most 1,040 cycles), and the top clears the
  integration and image memories (768 cycles). ``prof*_tready`` stays low
  until the clearing ends, and ingest then discards beats up to and including
  the first ``tlast``, so every frame starts from known memory. The top's and
  the partitions' synchronizers may release one cycle apart. That is
  harmless, because no energy beat can be offered while the partitions clear.
* ``presetn`` clears the APB slave and the ``pclk`` half of the bridge. An
  access whose request already reached the core side is completed there, and
  the core side drops its acknowledge once it sees the request fall, inside
  the minimum length. Register contents are not touched.

The behaviour at the ports during and after each reset, alone and together,
is given in the interface note (Catskill-VSI interface, Clocks and resets).

Number formats
==============

======================= ==================================================================
quantity                format
======================= ==================================================================
input amplitude         signed 32 bits
background              signed 32 bits, in the state word
new window sample       saturated to plus or minus 4,095 in Q4.12 (below 1.0)
window entry ``B``      signed 16 bits, Q4.12, saturated on every write
rotation entry ``V``    signed 16 bits, Q1.14
``cos``, ``sin``        signed 16 bits, Q1.14
dot products            40-bit accumulators, normalized before the CORDIC
clean sample            signed 16 bits, Q4.12, saturated
band-pass state         two signed 16 bits, in the state word
band-pass coefficients  signed 16 bits, Q2.14
energy                  unsigned 32 bits
integration word        unsigned 32 bits, saturating
pixel sum               34 bits, saturated to 32 bits before the image and the sorter
======================= ==================================================================

The state word of cell ``c`` is ``{background[31:0], bandpass_w1[15:0],
bandpass_w2[15:0]}``. Rotations round to nearest.

The window keeps three guard bits because an entry of ``a V`` reaches the
row's 2-norm, up to 8 times a sample. For a full-scale constant row the ideal
leading entry is 32,760, and rounding can give 32,768, which would wrap to
-8.0. Every write of ``B`` and every clean sample is therefore saturated to
plus or minus 32,767.

The band-pass recursion has a gain of about 21 at DC and 14 at 0.3 Hz with
the reset coefficients, so a breathing component above about 0.57 would wrap
a 16-bit state held in the sample's format. The input is shifted right by
``BP_SHIFT`` before the recursion to avoid this.

Frame steps and cycle budgets
=============================

Each partition runs its steps in a fixed order every frame. The lane work of
the long steps is:

============================ ==================================== ======================
step                         lane products                        cycles at three lanes
============================ ==================================== ======================
row rotation (``a V``)       4,096                                2,048
one column pair              704                                  at most 266
one sweep                    2,016 pairs                          at most 536,256
re-orthonormalization        2,080 serial steps                   553,280 (measured)
============================ ==================================== ======================

The budgets that verification holds are these:

* **Column pair.** The interval between the starts of two consecutive pairs
  is at most 800/``LANES`` cycles, for every pair of a sweep and not only on
  average. A pair forms ``alpha``, ``beta`` and ``gamma`` (192 products) and
  rotates both columns of ``B`` and of ``V`` (512 products). At three lanes
  that is 64 + 192 cycles of lane work against a budget of 266. The CORDIC
  (two 16-iteration passes, 37 cycles) overlaps the lane work. The dot
  products and the rotations take turns on the lanes: the dot products of
  pair ``k + 1`` run before the rotation of pair ``k``, so each CORDIC result
  is ready when its rotation starts. Every pair takes 257 cycles.
* **Round boundary.** A pair may share a column with the pair still rotating,
  and no column is read before its last rotated word is written back. Each
  round therefore starts with pairs that avoid the previous round's last two
  columns (30 of its 32 pairs qualify).
* **Frame.** Four sweeps and the rest of the frame's work fit within
  12,500,000 cycles. At three lanes one sweep takes 518,112 cycles and the
  other engine steps about 560,000 (Gram-Schmidt 553,280 of them), so four
  sweeps and those steps take 2.63 M cycles and 15 sweeps 8.33 M.
* **Read to write-back.** A rotated word is written back in the write slot
  that its read fixes, at most 8 cycles after that read. At three lanes each
  bank reads one word pair and writes one every 12 cycles, the two banks 6
  cycles apart, and ``V`` reads two words and writes two in every 6 cycles.
  Each word returns exactly 8 cycles after its read.

To meet the write-back rule, the lanes issue ``c*p`` as soon as the ``p``
word is captured, and the rounding register drives the macros' data inputs
directly, with no transport stage. At three lanes the new ``p`` is complete
at the end of cycle 6 and must stay until its write in cycle 8, so row 0 of
the new ``q`` waits in a held row and the other three rows are rounded in
cycle 7. A ``LANES`` value whose slot table does not close within 8 cycles is
not used, whatever its cell count. Above four lanes the single port of ``V``
needs 64 cycles a pair, so the rotation of ``V`` must overlap the window's
dot products.

The engine section gives the slot table of each port at the chosen
``LANES``.

.. include:: spec/channel_io.rst

.. include:: spec/engine.rst

.. include:: spec/top.rst

Memories
========

=========================== ======================================= ============ ===========================================
instance                    macro                                   words x bits contents
=========================== ======================================= ============ ===========================================
``u_chan*/u_state``         ``RM_IHPSG13_1P_64x64_c2_bm_bist``      64 x 64      state word per cell
``u_chan*/u_bank0``         ``RM_IHPSG13_1P_512x64_c2_bm_bist``     512 x 64     rows 0 to 31 of ``B``
``u_chan*/u_bank1``         ``RM_IHPSG13_1P_512x64_c2_bm_bist``     512 x 64     rows 32 to 63 of ``B``
``u_chan*/u_rotation``      ``RM_IHPSG13_1P_1024x64_c2_bm_bist``    1024 x 64    ``V``
``u_integ``                 ``RM_IHPSG13_1P_256x32_c2_bm_bist``     256 x 32     integration word per channel and cell
``u_table``                 ``RM_IHPSG13_1P_512x64_c2_bm_bist``     512 x 64     range-index entries, two pixels a word
``u_image``                 ``RM_IHPSG13_1P_512x64_c2_bm_bist``     512 x 64     image, two 32-bit pixels a word
=========================== ======================================= ============ ===========================================

A 64-bit word of ``B`` or ``V`` holds four consecutive rows of one column.
Both banks serve every pair in parallel. In each bank a column pair takes 16
reads for its dot products and 16 reads and 16 writes for its rotation. In
``V`` it takes 32 reads and 32 writes. The top reads and writes each
integration word once a frame and makes 4,096 integration reads for each
image.

The wrappers write whole words with the bit mask tied high, tie the BIST
inputs off and ``A_DLY`` high, and hold ``A_MEN`` low while ``scan_en`` is
high. Whole words halve the inputs that need hold delay cells, because the
slow-corner hold on ``A_DIN`` and ``A_ADDR`` reaches about 1 ns. Each driven
input still needs about 0.8 ns of delay cells after its launch flop, and the
channels keep rows for them. Every read is captured in a flop next to the
macro's pins with no logic in front of it.

Floorplan
=========

The block is a strip with the partitions side by side. From west to east it
holds partition 0, partition 1, the top's center region, partition 2
and partition 3. The channels between partitions 0 and 1 and between 2 and 3
are plain. A strip along the north edge holds the top's profile input buffers
under the profile pins, each stream above its own partition. A corridor along
the south edge carries the energy links (a register slice about every
millimetre), the configuration fan-out, clock and reset distribution and scan
wiring. APB, the result stream, clocks, resets and scan sit on the south edge
under the center region, on either side of ``u_image``.

Partitions block Metal1 to Metal5, so all top-level wiring runs in the
corridor, the strip and the center region. Partitions are placed with x on
the 0.48 um grid and y on the 2.1 um grid, so that their Metal5 tracks and
reserved tracks line up with the top's.

Inside a partition the four macros form one column against the west edge,
each with its pin edge facing a logic channel:

* ``u_rotation`` (R0, pins down) at the north, over channel A
* ``u_bank0`` (MX, pins up) under channel A
* ``u_bank1`` (R0, pins down) under ``u_bank0``, over channel B
* ``u_state`` (MX, pins up) under channel B, above the south band

Channels A and B hold the macros' capture and launch flops. The lanes, CORDIC
and sequencer sit in the east region between the heights of the two channels,
ingest near the north pins and band-pass near the south pins. The macros block
Metal1 to Metal4 and Metal5 runs east-west, so no signal crosses a macro
north-south and all vertical traffic uses the east region. Metal5 over the
macros is left to the supply straps, the reserved tracks and the clock trunk.

The center region stacks ``u_table``, ``u_integ`` and ``u_image`` with their
pins facing the back-projection logic. Utilization starts at 52% (cells and
macros over the core), counted with the padded cell area of the synthesized
netlist. The sizes and margins are derived in the two sections that follow.

The outline follows the synthesis, not the statement of work's estimate. The
partition has about twice the estimated area, so we keep the top at about 5:1
by giving the partition a taller core. Its core height of 1398.6 um is derived
from the top's ratio, and its width from 52% utilization. At three lanes the
partition die is 1680.00 um by 1421.70 um, against about 1.5 mm by 1.2 mm in
the implementation plan, and the top floorplan comes to 7813.44 um by
1576.26 um, or 4.96:1 (Partition floorplan and budgets).

The locked limits hold each level's die under a ``die_area_um2`` goal, and
the project's sign-off configurations add the derived outline as a goal of
their own (``outline_die_area_um2``):

=============== ================= ================= ====================================== ============================
level           locked goal       derived outline   die of the current database            run
=============== ================= ================= ====================================== ============================
``vsi_channel`` 2,420,000 um2     2,388,500 um2     1680.00 x 1421.70 um, 2,388,456 um2    ``signoff_vsi_channel_6``
``vsi_top``     12,450,000 um2    12,316,100 um2    7813.44 x 1576.26 um, 12,316,013 um2   ``signoff_vsi_top_6``
=============== ================= ================= ====================================== ============================

At four lanes (release 1.0.1) the dies were 2,417,117 um2 and 12,443,123 um2
(``signoff_vsi_channel_5``, ``signoff_vsi_top_5``).

The locked goals are not moved. At three lanes they leave more room than at
four:

* The partition goal admits a die up to 2,420,000 / 1421.70 = 1702.19 um wide,
  about 22 um wider than the three-lane die.
* The top goal admits a die up to 12,450,000 / 1576.26 = 7898.44 um wide,
  about 85 um wider than the three-lane top.
* The top is 4w + 1093.44 um wide for a partition w wide, so a partition more
  than about 21 um wider fails the top's goal before its own.
* The derived-outline goals of the project's configurations hold each die to
  its derivation, so any growth of either die fails them.

.. include:: spec/partition_budgets.rst

.. include:: spec/top_floorplan.rst

Power grid
==========

A partition's grid has these layers:

* Metal1 rails on every row
* Metal4 straps over the logic, which join every rail whatever track it falls
  on and serve as the jog up to Metal5
* Metal5 straps over the logic, crossing the Metal4 straps, and over each
  SRAM, crossing its Metal4 supply pins
* TopMetal1 straps, which carry the partition's supply pins

The requirements name Metal5 and TopMetal1 for the partition grid. The Metal4
straps are our addition, and we keep them for the reserved tracks: no rail may
take a via stack of its own to Metal5 (see Reserved tracks below), so the rails
are joined on Metal4 and reach Metal5 only inside a centred Metal5 strap. The
straps are 1.2 um wide at a pitch of 50.4 um for each supply, which is 4.8% of
the Metal4 tracks over the logic. The partition's drop of 0.142% against its
2.0% share would allow a sparser pitch. We keep 50.4 um, because the rails run
at most 25.2 um to a join, and because the straps cost the clock trunks
nothing, since no trunk cell is placed under a strap (see Clock trunks).

The top uses the same layers outside the partitions and adds TopMetal2 straps
over the whole block. They join the partitions' TopMetal1 pins and carry the
block's supply pins. Widths and pitches are given with each floorplan.

Static IR drop may be at most 3% per rail. The limit and its shares are
percentages of the nominal 1.2 V supply, which is the voltage that the
sign-off IR analysis uses. A partition cell sees the top's drop down to the
partition's pins plus the partition's own drop, and the two add. We give 2.0%
to the partition, measured from its TopMetal1 pins, and 1.0% to the top,
measured from its TopMetal2 pins. The partitions draw most of the current and
end on TopMetal1, while the top's share is carried mainly on the thick top
metals.

Each level is analysed in its own sign-off run:

* The partition run loads the partition's cells with the power of its
  workload and feeds its grid with ideal supplies at its TopMetal1 pin shapes.
* The top run loads each partition instance with the power of the partition's
  own run, 41.82 mW, at the instance's supply pins, adds the top's own cells,
  and feeds the top's grid with ideal supplies at its TopMetal2 pin shapes.

The top's result therefore includes the partitions' current on the top's
straps down to the partition pins, 194.2 mW for the block in all. Measured on
the databases of the closure run:

=============== ===== ========= ========= =========== =========================
level           share VSS drop  VDD drop  power       run
=============== ===== ========= ========= =========== =========================
``vsi_channel`` 2.0%  0.142%    0.118%    41.82 mW    ``signoff_vsi_channel_5``
``vsi_top``     1.0%  0.152%    0.123%    194.2 mW    ``signoff_vsi_top_5``
sum             3.0%  0.294%    0.241%
=============== ===== ========= ========= =========== =========================

Both runs are recorded in ``runs/signoff_5.rst``. The drops are far inside
their shares, whether these are read against 1.2 V or against the 1.08 V of
the slow corner, where setup is signed off. The Metal5 straps must also keep
clear of the reserved tracks, as given in the next section.

Yield rules
===========

One rule script applies the three rules of the yield review to the installed
kit at build time, at both levels. Our check reports any clock-trunk wire
below Metal4 (apart from the via stack down to a pin), any block Metal5 shape
within the clearance of a reserved track in the final layout and in the
delivered LEF, and any listed instance without its padding.

Padding
-------

Every flop, and every cell with five or more pins, is padded by one site on
each side. We count signal pins only. The rule names flops separately, which
would be redundant if supply pins counted, since every flop has at least five
pins with them. Counted with supply pins, 61 of the library's 84 masters
would qualify, including ``nand2``, ``xor2`` and ``mux2``. Counted as signal
pins, 19 qualify. The two flops with four signal pins (``sg13g2_dfrbpq_1`` and
``sg13g2_dfrbpq_2``) are padded as flops, so 21 masters are padded. A flop is
a master whose Liberty cell has an ``ff`` group, so latches and clock gates
are padded only by their pin count. The script and the check find the masters
by query of the LEF and Liberty, never by a list of names.

On both final layouts of the closure run the rule check finds no padded
instance without a free site on each side (0 padding misses,
``runs/signoff_5.rst``).

Reserved tracks
---------------

Every fifth Metal5 track over the whole die is kept for the chip's own nets.
Metal5 runs east-west at a pitch of 0.42 um, so the reserved tracks lie at
y = k x 2.1 um at the same absolute phase at every level. The rule is a
clearance: no block Metal5 shape may come within the spacing rule (0.21 um,
0.24 um beside shapes wider than 0.39 um) of a minimum-width wire (0.2 um) on
a reserved track. From that:

* Every Metal5 shape of a grid is a strap 1.26 um wide, centred between two
  reserved tracks (y = k x 2.1 um + 1.05 um). That leaves 0.32 um to a wire on
  either track, against the 0.24 um needed beside a wide shape.
* No rail takes a via stack of its own to Metal5. Rows are 9 tracks high, so
  successive rails fall 0, 4, 3, 2 and 1 tracks from a reserved track, and a
  0.62 um TopVia1 landing one track from a reserved track would leave 0.01 um.
  The Metal4 straps join every rail instead, and the vias to Metal5 and
  TopMetal1 sit only where a Metal4 strap crosses a Metal5 strap. Every via
  landing on Metal5 then lies inside a centred strap.
* Signal wiring on Metal5 is kept off the reserved tracks by routing
  obstructions on them.

The stock abstract writer puts one obstruction over the whole block on every
layer it uses, which would close every reserved track to the chip. Our
abstract step writes the Metal5 obstruction as strips between the reserved
tracks instead. The top's abstract has 3,002 strips over its 751 reserved
tracks (the first on the block's lower edge).

On the final layouts and both abstracts of the closure run the rule check
finds no shape within the clearance. The kit's DRC with a wire on every
reserved track finds no marker at a wire at either level, which covers the
via landings (``runs/signoff_5.rst``).

Clock trunks
------------

Clock trunk nets, meaning every level above the last buffer before the
flops, are routed on Metal4 and Metal5 only. The flow and the rule check trace
the clock nets from the clock ports through buffers, inverters and clock
gates (``CLK`` to ``GCLK``). A net that drives a flop, latch or SRAM clock pin
is a leaf. Every other clock net is a trunk, so a net whose loads are only
clock gates, partition clock pins, buffers or inverters is a trunk: in each
partition the four nets into the clock gates of ``chan_engine``,
``chan_bandpass`` and ``chan_ingest``, and at the top the nets into the four
partitions' ``clk`` pins, above each partition's own tree. A trunk pin is on
Metal1, so each trunk net needs a straight via stack from every pin to
Metal4, and the flow makes room for it:

* After the tree is built, every cell with a pin on a trunk net (the tree's
  buffers and the clock gates that drive one) that lies under a Metal4 strap
  or within 0.8 um of one is moved just beside the strap, to the nearest free
  place in its own row or one of the three rows above and below. The trunk
  cells are then held FIRM, and legalization moves the ordinary cells out of
  their way.
* Global routing keeps the trunk nets on Metal4 and Metal5.
* In a session of its own after global routing, the trunks are routed before
  any other net. Metal2 and Metal3 are blocked everywhere except in a window
  of 0.7 um around each trunk pin, so that a trunk can leave a pin only by a
  stack. A partition's ``clk`` pin is on Metal4 between two other pins at
  twice the track pitch, so Metal4 beside its column is blocked for 5 um
  outside the partition and the trunk reaches it straight, leaving the
  neighbouring pins their own columns. A second pass routes again any trunk
  that still has Metal2 or Metal3 more than 0.5 um from its own pins, where
  the windows of two nets' pins run together.
* The main detailed route holds the trunks fixed. The ECO's repairs do not
  buffer a trunk net, and they do not resize or move an existing trunk cell.
  The clock gates on trunk nets are not marked dont-touch, so that their
  enable nets stay open to repair, because a dont-touch pin stops every
  buffer on its net. The library has one gate of each kind, so a gate keeps
  its master. The ECO stops if any trunk cell, gate included, has changed
  its master or place after legalization. The ECO's route holds the trunks
  fixed in the same way. The router cannot compute access points while the
  trunks are held, so the ECO computes them for the whole design after its
  repairs, and each round of antenna diodes does the same before the route
  runs again.
* Each ECO pass gives every flop clock pin whose slew at the slow corner
  exceeds 0.165 ns a buffer of its own (``sg13g2_buf_4``) placed at the pin.
  SRAM and partition clock pins are left to the tree. The buffer is moved
  clear of the Metal4 straps like the other trunk cells. The net that fed
  the pin becomes a trunk net once it drives buffers alone, and the trunk
  router's second pass routes it on Metal4 and Metal5 before the ECO's
  detailed route. Sign-off limits the flops' clock slew to 0.15 ns at the
  typical corner, which the ECO does not load. The slow-corner clock slews
  of the routed top run about 1.17 times the typical ones, so 0.165 ns at
  slow keeps a pin below that limit.

The rule check allows a trunk wire below Metal4 only within 0.5 um of one of
the net's own pins, which is the reach of the pin's via stack.

Clock plan
==========

``clk`` enters on the south edge under the center region. From release 1.2.3
each clock input drives one ``sg13g2_buf_16`` in the row next to its pin, on
a port net of about 23 um, and the top's tree starts at that buffer's output.
The view's pin capacitance is then the load that any driver of the pin sees
(Catskill-VSI integration notes, Liberty views). The top's tree
reaches its own flops and the four partitions' clock pins through the south
corridor, and it is balanced to the insertion delay that the partitions'
timing views give. Inside a partition the trunk rises through the east region
on Metal4 and runs along channels A and B on Metal5, where the macros' clock
pins and the capture flops are. The library's fanout limit of 8 applies to
the tree as well, so leaf clusters hold at most 8 sinks.

The engine's clocks pass through ``vsi_clock_gate`` (``sg13g2_slgcp_1``, with
``scan_en`` on its test enable) and are off between frames, which is most of
each frame. ``pclk`` enters beside ``clk`` and has a small tree of its own for
the APB slave and its half of the bridge.

Standard cells and hold margins
===============================

Every flow stage, sign-off run, own script and view of both levels times the
standard cells with the kit's own Liberty, revision 0.1.4, whose folder
``STDCELL_LIB_DIR`` names (``flow/library.mk``). Releases 1.0 to 1.1 used the
flow platform's copy, revision 0.1.3. The two revisions have the same cells,
areas and functions, and their delay tables differ by at most 15 ps in about
ten cells. 0.1.4 gives about 200 input pins a capacitance range (``xor2_1`` A
4.78 to 6.25 fF against 5.41, flop clock pins +6% at the maximum), and the
timer loads setup paths with the maximum and hold paths with the minimum.
Setup paths are therefore slower and hold paths faster than on 0.1.3, the
clock tree's included.

Hold is repaired to a margin in the clock-tree step (0.05 ns at both levels)
and in the two ECO passes (0.05 ns in the partition, 0.08 ns at the top). The
margin covers what the last repair cannot see. The figures below come from the
sign-off run of release 1.2 (``signoff_vsi_channel_10``,
``signoff_vsi_top_10``, flat timing of the same databases):

============================================== =============== ===========
hold at the fast corner                        ``vsi_channel`` ``vsi_top``
============================================== =============== ===========
last ECO pass, its own worst hold              +0.051 ns       +0.082 ns
sign-off, worst at an input                    +0.029 ns       +0.073 ns
sign-off, worst between registers              +0.052 ns       +0.085 ns
flat timing, inside the partitions or the top  +0.045 ns       +0.085 ns
flat timing, top into a partition              none            +0.089 ns
============================================== =============== ===========

* Between registers a partition loses up to 7 ps in the chip (flat timing
  against the partition alone), and its inputs up to 22 ps from the last ECO
  figure to sign-off, on paths whose input budget is zero. The chip's drivers
  give those inputs more (+0.141 ns flat at the profile inputs). A margin of
  0.05 ns covers both.
* At the top the largest loss is 9 ps, at a partition input read through the
  partition's view. With the capacitance ranges in the views, flat timing
  reads that path 16 ps better than the view, where 1.1's views read
  0.03 ns optimistic, which set 0.08 ns. A margin of 0.05 ns would cover the
  top on 0.1.4. It stays at 0.08 ns in 1.2, which costs hold cells but no
  check.

Verification
============

The specification comes first, then a bit-accurate Python model, then the
RTL. The model writes the vectors that the benches read into ``tests/cases/``.
Each level has a self-checking testbench (``vsi_channel_tb`` and
``vsi_top_tb``), written from this specification and the interface note
independently of the RTL. A bench's runs must take under 40 s together, so most
runs use one sweep a frame. A write-slot assertion in the RTL checks in every
run that each write slot of the window banks and of ``V`` finds its data.

``vsi_channel_tb`` runs, each checking every energy beat, ``sts_dropped``
and ``sts_busy`` against the model. The sign-off bench runs ``workload``,
``reset`` and ``enable``. The other cases are generated with them and pass on
their own, and their stimuli also run inside the workload.

======================= =====================================================================
run                     shows
======================= =====================================================================
``+test=workload``      36 frames: constant full-scale rows from reset at one and two sweeps, then the malformed profiles of ``+test=malformed`` and the discarded profile after a missing ``tlast``, 26 radar frames back to back with configuration writes during a sweep and during a profile and with energy back-pressure, then six random rows that reach the second window bank up to row 35 (the last sample of its first word) through a band-pass whose state and output saturate both ways, the figures below, activity for power
``+test=reset``         minimum-length core resets after each beat of a profile, during the clearing after an enable, at seven points of a sweep and with the first energy beat held, each with a beat offered in the first cycle after release, then one frame from a model that starts empty, whose last energy beat is held when the core is reset
``+test=enable``        enable in a profile, abandoning the frame in whose sweep it lands, disable during a sweep and during a profile, beats accepted and dropped while disabled, a frame from the cleared state
``+test=full_scale``    four frames of a constant full-scale profile on every cell from the clear, one sweep each, no wrap (not in the sign-off list)
``+test=random_row``    a random row after three radar frames that have turned ``V`` from the identity (not in the sign-off list)
``+test=malformed``     profiles with ``tlast`` on beats 21, 1, 63 and 70 and with none, each dropped and counted, and the following good frames unchanged (not in the sign-off list, its profiles run in the workload)
``+test=config``        every configuration register written during a sweep and between beats 1 and 64, taking effect at the next frame (not in the sign-off list)
``+test=backpressure``  ``eng_tready`` low in random patterns at five rates, with a band-pass that saturates both ways (not in the sign-off list)
======================= =====================================================================

The bench sees only the ports. ``B`` against ``A V`` and the new row against
``a V`` are checked at every macro word by the engine's unit bench and the
model (Jacobi engine, Verification).

``vsi_top_tb`` runs, each comparing every result beat with the model and
every APB read with its expected value:

========================== ======================================================================
run                        shows
========================== ======================================================================
``+test=workload``         four channels of full-scale profiles, pixel 517 summing four channels at 0x4000_0000 and saturating to 0xFFFF_FFFF as peak 0, a ``TABLE_DATA_HI`` write held by a back-projection, an image skipped while the result stream is held, every ``PAIR_CYCLES<n>`` read as 177, activity for power
``+test=apb``              every register's reset value, five patterns through every writable register, writes to read-only registers, 18 unmapped and misaligned addresses, the table pointer wrapping, channel enables
``+test=reset``            both resets from a random start with an access at once, ``rst_n``, ``presetn`` and both at their minimum lengths in each of 26 cycles of a write and in every other cycle of a read, accesses while the core is held in reset
``+test=alignment``        four channels with a band-pass that passes the clean samples unchanged and ``ENERGY_SHIFT`` 0: a dropped profile on channel 1 with the image forced by the timeout and one ``LATE1`` count, channel 1's late frame held by ``eng_tready`` during that back-projection, ``PAIR_CYCLES0`` still 0 about 70 cycles before channel 0's sweep ends, channel 1 disabled and enabled while that image is sent, channels 1 to 3 on two components and channel 0 late on one with its energies held by the next back-projection, disabling channels 1 to 3 completing an image of channel 0 alone, a core reset in the middle of that result frame
========================== ======================================================================

All four channels at 0xFFFF_FFFF on one pixel are covered only by the top's
unit bench with pass-through partitions (Top level, Verification).

The partition's workload prints these figures:

* ``FIGURE lanes N``, from ``vsi_pkg::LANES``
* ``FIGURE pair_cycles N``, the longest interval between the starts (first
  dot-product read) of two consecutive column pairs over a whole sweep
* ``FIGURE sweep_cycles N``, the cycles of one whole sweep
* ``FIGURE frame_overhead_cycles N``, the cycles from a frame's first accepted
  profile beat to its last energy beat, less the cycles of its sweeps

The sign-off goals hold ``pair_cycles * lanes <= 800`` and
``4 * sweep_cycles + frame_overhead_cycles <= 12,500,000``.

The model checks what is too long for a bench:

* a bit-exact run of 30,000 frames (about an hour of radar time), with and
  without re-orthonormalization, reporting the largest entry of
  ``V^T V - I`` and the error of rebuilt samples against a floating-point SVD.
  The engine section states the bound that this run gives.
* a constant full-scale profile on every cell for 100 frames, ``B`` against
  ``A V`` each frame
* a full-scale sine from 0.15 to 0.6 Hz through the fixed-point biquad, with
  no wrap and the output SNR reported

The ``signoff`` command judges each level (``vsi_channel`` and ``vsi_top``).
Our own scripts cover what it does not:

* a scan shift simulation on each level's final netlist, shifting a pattern
  through every chain in ``shift`` mode and comparing it at ``scan_out``
* a short four-state simulation (Icarus) with X-filled SRAM models, in which no
  control output (``prof*_tready``, ``res_tvalid``, ``pready``, ``pslverr``,
  ``eng_tvalid``, ``sts_busy``) is unknown after reset
* flat timing in ``sta`` across the hierarchy, reading each level's final
  netlist and parasitics at each corner, for the paths between the top and
  the partitions that each level alone leaves out
* the rule check described under Yield rules, on the placed and final
  partition, the final top, and the delivered LEF
* the kit's DRC on a copy of the final GDS with a minimum-width wire drawn on
  every reserved track, and a detailed route over the delivered LEF with a net
  on every reserved track, expecting no router marker
* a check in CI of the placed design against the floorplan and scan targets
  (utilization, keep-outs, pin sides, macro orientation, chains and routing
  layers)

Results
-------

Release 1.2.3 (commit c73cd94) is judged by its sign-off run
(``runs/signoff_7.rst``): both levels rebuilt from a clean checkout, their
whole sign-off runs and our own scripts. Release 1.2.2 (commit c5b14ec, the
same RTL with the clock inputs unbuffered) was judged by its own run
(``runs/signoff_6.rst``), and its figures stand beside.

================================ =============== ================================= ========================== ==================
check                            level           result at 1.2.3                   1.2.3 run                  1.2.2 (``_12`` runs)
================================ =============== ================================= ========================== ==================
whole sign-off                   ``vsi_channel`` ``SIGNOFF PASS``, 29 checks       ``signoff_vsi_channel_13`` ``SIGNOFF PASS``
whole sign-off                   ``vsi_top``     ``SIGNOFF PASS``, 30 checks       ``signoff_vsi_top_13``     ``SIGNOFF PASS``
setup, slow with OCV             ``vsi_channel`` +0.083 ns                         ``signoff_vsi_channel_13`` +0.083 ns
setup, slow with OCV             ``vsi_top``     +0.384 ns                         ``signoff_vsi_top_13``     +0.308 ns
hold, fast                       ``vsi_channel`` +0.032 ns                         ``signoff_vsi_channel_13`` +0.032 ns
hold, fast                       ``vsi_top``     +0.080 ns                         ``signoff_vsi_top_13``     +0.055 ns
``pair_cycles * lanes``          ``vsi_channel`` 257 x 3 = 771, at most 800        ``signoff_vsi_channel_13`` 257 x 3 = 771
four sweeps and overhead         ``vsi_channel`` 2,633,332 cycles                  ``signoff_vsi_channel_13`` 2,633,332 cycles
coverage, lines and branches     ``vsi_channel`` 99.2% and 98.1%                   ``signoff_vsi_channel_13`` 99.2% and 98.1%
coverage, lines and branches     ``vsi_top``     99.5% and 98.3%                   ``signoff_vsi_top_13``     99.5% and 98.3%
flat timing across the hierarchy block           met, func and shift, slow, fast   ``make flat-timing``       met
scan shift simulation            both            every chain shifts, both netlists ``make scan-shift``        every chain shifts
rule check                       both            PASS, layouts and abstracts       ``make rules-check``       PASS
table port check                 ``vsi_top``     PASS, RTL and final netlist       ``make table-port``        PASS
view check                       ``vsi_top``     PASS, clock-tree figures 10 to    ``make timing-model``      missed by 0.97 ps
                                                 18 ps outside the registers
four-state simulation            both            no unknown control output         ``tests/xcheck/run.sh``    the same
floorplan and scan-chain check   ``vsi_channel`` pass on the placed database       ``make ci``                pass
================================ =============== ================================= ========================== ==================

The figure for four sweeps and overhead counts the cycles from a profile's
first beat to its frame's last energy beat on one channel, with the energies
taken at once.

Every survivor of the mutant draw at both levels is caught or proved
equivalent (``runs/mutants_1.rst`` at four lanes, ``runs/mutants_2.rst`` and
``runs/three_lanes_3.rst`` at three, ``runs/signoff_6.rst`` for the draw of
1.2.2, which the run of 1.2.3 drew again on the same RTL). The kit's extra DRC rules were not run. The detailed route over the
top's delivered LEF with a net on every reserved track passes in the chip
trial (``make chip-trial``). The view check (``make timing-model``) missed
its clock-tree bracket of 50 ps by up to 0.97 ps on the pessimistic side at
1.2.2 (``runs/signoff_6.rst``) and passes at 1.2.3 with the clock inputs
buffered at their pins (``runs/signoff_7.rst``). The partition bench's three
runs take 55 s against the 40 s asked for (``signoff_vsi_channel_13``; 57.4 s
in ``signoff_vsi_channel_12``).
