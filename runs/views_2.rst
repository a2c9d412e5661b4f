Hand-off views for chip integration, release 1.2.1
==================================================

Release 1.2 left four things in its hand-off to the chip team that a chip's
tools would read wrong or that no tool had tried:

- One clock-to-output table a view. The slow and typical views held the
  latest paths and the fast view the earliest, so a chip's hold check at slow
  and setup check at fast read the outputs up to 0.111 and 0.092 ns
  optimistic (``make timing-model`` in the run of 3dff3fd).
- Scalar check arcs and load-only clock-to-output tables, measured with
  ``sg13g2_buf_4`` on every input and on ``clk``.
- No partial metal or cut areas on the LEF pins, while the kit's metal layers
  use the cumulative antenna ratio.
- No router had used the top's LEF, and the flow platform's track file puts
  Metal5 at 0.48 um, where 94 of the 751 reserved tracks meet a router track.

Release 1.2.1 (commit 3a2440e) changes the views, both levels' hand-off LEF
and the integration notes, with the checks that prove them. The RTL,
constraints, flow stages and databases are those of 1.2.

Change
------

- ``scripts/timing_view.tcl`` writes a pair for each mode and corner of the
  top. Before the SDC's drivers are applied, the main session times the flat
  block at every point of a grid: ideal edges of 0.005, 0.1 and 0.5 ns on
  every data input and of 0.05 and 0.35 ns on ``clk`` and ``pclk``, with the
  SDC's derates. A driving cell wins over a later ``set_input_transition`` in
  OpenSTA, so the drivers are read only after the grid. The check arcs become
  tables over the data and clock transitions, the clock-to-output arcs tables
  over clock transition and load (the writer's load dependence kept), and the
  clock-tree figures tables over clock transition. Each table is then moved
  as a whole, the pessimistic way only, until it reads no better than the 1.2
  measurement with the SDC's drivers at the edges that those drivers give at
  the view's pins.
- The 1.2-named file holds the latest clock-to-output paths at slow and
  typical and the earliest at fast. The added file (``_early`` at slow and
  typical, ``_late`` at fast) holds the other side, with output transition
  tables from that side's slews. The files differ only in those tables and in
  the comment, which names side, mode, corner and revision and, in the
  1.2-named file, how optimistic the other side reads when the file is read
  alone. The partition's views and the view writer's partition path are
  unchanged (the partition's views of the run are 1.2's, byte for byte).
- ``scripts/timing_model_check.tcl`` reads each mode and corner three ways
  (the pair with ``-min`` and ``-max``, the pair in the other order, and the
  1.2-named file alone) and times each at three points: the SDC's drivers,
  the fastest data edge with the slowest clock edge (b1) and the slowest data
  edge with the fastest clock edge (b2). The pair reads may be at most 1 ps
  optimistic anywhere, the single read only on its stated side and by no more
  than its comment's figure. Before timing it checks the comments and that
  every table's axes are the stated ones. ``make timing-model`` plants two
  faults: ``prof0_tlast``'s setup values 0.1 ns smaller in the slow view, and
  ``pready``'s ``cell_rise`` and ``cell_fall`` 0.1 ns larger in the slow early
  view.
- ``make view-pairs`` compares the files of every pair line by line and
  rejects a copy with one check value changed.
- ``scripts/vsi_top_read_views.tcl`` is the ORFS hook (``PLATFORM_TCL``) that
  reads each ``vsi_top`` view with the side its name gives.
- ``scripts/lef_antenna.py`` writes ``ANTENNAPARTIALMETALAREA`` and
  ``ANTENNAPARTIALCUTAREA`` for each layer that a pin's net uses inside the
  block (wires, vias and the pin's own shape, merged per layer), and
  ``ANTENNAMAXAREACAR`` on inputs, the largest cumulative ratio over the net's
  gates from ``check_antennas -verbose``. The partition's figures go into the
  hand-off copy of its LEF only, since the top's flow reads its own.
  ``make antenna-check`` compares every figure of both LEFs with the
  databases and rejects a copy without a gate area (``clk``) and one without
  a pin's metal areas (``vsi_channel`` ``cfg_addr[0]``).
- ``make antenna-proof`` places the top's LEF in a die, hangs a 0.2 um Metal2
  wire on two inputs, streams the chip with the block's GDS and runs the
  kit's ``antenna.drc``. ``make chip-trial`` routes a chip over the LEF with
  the track lines and origin grid that the integration notes give (Chip
  routing over the block). Both run beside the other own checks.

Run
---

One ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of 3a2440e
with an empty ``build/``, started at 20:16 and ended at 22:59 without a
stop (rc=0)::

   SIGNOFF PASS vsi_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS vsi_top: 30 passed; not applicable: frozen, rebuilt, faults, record

These are ``signoff_vsi_channel_11`` and ``signoff_vsi_top_11``. Both
levels' ``eco`` databases (``6_final.odb``, ``.def`` and ``.v``) are byte for
byte those of 1.2's run (``signoff_vsi_channel_10``, ``signoff_vsi_top_10``),
the SPEFs of the sign-off extraction differ only in their date line, and
``runs/signoff.csv`` came out unchanged, so every figure of 1.2 stands. Every
own check passed: scan shift on both netlists, flat timing in both modes at
slow and fast, the rule check with its planted faults, the partition's
reserved-track DRC, the clock and SRAM reports, the view check, the antenna
check, the chip trial and the antenna proof. The handoff took 17 minutes, of
which the views' grid took 677 s at slow. The twelve views and both LEFs are
byte for byte those written from 1.2's databases while the change was made,
and the partition's views are those of 1.2. The release runs on the run's
databases (``signoff run --release``) end ``SIGNOFF PASS`` with nothing open:
``release_vsi_channel_7`` (30 checks) and ``release_vsi_top_6`` (31 checks).

View check
----------

``make timing-model`` on the run's views, 24 sessions (six flat-block
sessions and 18 view sessions), every port, edge and clock of both modes:

======= ========= ============================ ============================ ============================
corner  read      SDC's drivers                b1 (0.005 ns data,           b2 (0.5 ns data,
                                               0.35 ns clock)               0.05 ns clock)
======= ========= ============================ ============================ ============================
slow    pair      -5 to -45 ps                 -1 to -48 ps                 -1 to -48 ps
slow    single    output hold +140.9 ps        output hold +111.3 ps        output hold +111.7 ps
typ     pair      -4 to -40 ps                 -1 to -40 ps                 -1 to -40 ps
typ     single    output hold +116.5 ps        output hold +91.3 ps         output hold +91.7 ps
fast    pair      -3 to -37 ps                 -1 to -37 ps                 -1 to -37 ps
fast    single    output setup +93.5 ps        output setup +116.1 ps       output setup +116.6 ps
======= ========= ============================ ============================ ============================

The figures are view slack less block slack over all ports of both modes,
most optimistic first. The pair gives the same figures in both read orders.
The single file gives the pair's figures everywhere but on its stated side,
shown here, against its comment's 149.3 ps (slow), 122.0 ps (typical) and
116.6 ps (fast). At fast b2 it meets its figure only to the check's 0.1 ps
allowance for rounding. The worst pessimism at slow is ``scan_in[2]`` (setup
at b1 and b2, hold at the SDC's drivers). The clock-tree figures lie 10 to
49 ps outside the registers' latencies, against a bracket of 50 ps (``clk``
fall minimum at slow b1).

The tables were moved by up to 38 ps (check arcs), 40 ps (clock-to-output)
and 39 ps (clock tree) at slow, because the view lumps each port
net into its pin capacitance where the block drives the routed net. At the
grid's own points the tables hold the flat block's figures, so the moves show
as pessimism at the boundaries.

The two plants were rejected by name::

   timing_model planted fault setup: vsi_top_func_slow.lib with prof0_tlast 0.1 ns optimistic rejected at 18 figures, func slow pair sdc: prof0_tlast input setup rise clk view 0.0817 ns optimistic (block 4.8434, view 4.9251)
   timing_model planted fault early: vsi_top_func_slow_early.lib with pready 0.1 ns optimistic rejected at 12 figures, func slow pair sdc: pready output hold rise pclk view 0.0895 ns optimistic (block 2.5083, view 2.5979)

Before and after, over both modes and all corners:

=================================== ======================= =======================
figure                              1.2 views (3dff3fd)     1.2.1 views (3a2440e)
=================================== ======================= =======================
files a corner                      1                       2
check arcs                          scalar                  tables of 3 x 2 points
most optimistic at the SDC's        +0.1 ps                 -3 ps
drivers, outside a stated side
the other output side (hold at      +111 and +92 ps         -1 ps at most, read as
slow, setup at fast)                                        a pair
most optimistic at the boundaries   +221 ps (probe)         -1 ps
most pessimistic                    -16 ps                  -48 ps
=================================== ======================= =======================

Antenna figures and proof
-------------------------

``make antenna-check`` in the run::

   antenna PASS: vsi_top: 2880 figures on 303 signal pins of build/handoff/vsi_top/vsi_top.lef match the database
   antenna PASS: vsi_channel: 1239 figures on 115 signal pins of build/handoff/vsi_channel/vsi_channel.lef match the database
   antenna FAIL: vsi_top/clk has no ANTENNAGATEAREA, the database gives 2.9016
   antenna FAIL: vsi_channel/cfg_addr[0] has no ANTENNAPARTIALMETALAREA on Metal4, the database gives 7.4790

The last two lines are the planted copies, each rejected. Of the top's 303
signal pins, 209 inputs carry ``ANTENNAMAXAREACAR``. ``penable`` has no load,
so it has only its pin's own metal.

``make antenna-proof`` placed the block at (414.72, 414.54) um in an
8642.88 x 2405.34 um die and hung a 0.2 um Metal2 wire straight down from two
south pins. The longest wire that the figures allow is
``(200 - ANTENNAMAXAREACAR) x ANTENNAGATEAREA / 0.2 um``, with 200 the kit's
Metal2 ``ANTENNACUMAREARATIO`` and the deck's Ant.b limit.

=========== ========== ============== ================== =========== ======== ========== =================================
wire        pin        gate area um2  ANTENNAMAXAREACAR  longest um  hung um  ratio,     deck
                                                                              figures
=========== ========== ============== ================== =========== ======== ========== =================================
allowed     pwrite     0.1807         38.79              145.65      116.52   167.76     no marker at ``input2714/A``
too long    scan_mode  0.3146         14.66              291.54      364.42   246.33     Ant.b Metal2 to TopMetal2 at
                                                                                         ``input2734/A``, ratio 247.19
=========== ========== ============== ================== =========== ======== ========== =================================

The deck's 18 markers all lie at ``scan_mode``'s gate, and the deck on the
block's GDS alone gave none (a development run). Its 0.86 above the figures'
ratio is the cell's own Metal1 and via pad, which the deck counts and the
figure does not. The deck took 1,394 s on the merged GDS, single-threaded in
deep mode.

Chip trial
----------

``make chip-trial`` in the run::

   chip-trial: PASS (tracks 751/751, nets over the block 751, block pins connected 303/303, DRC 0, 46 s)
   planted chip-trial: FAIL (tracks 751/751, nets over the block 748, block pins connected 303/303, DRC 0, 53 s; 4 failures, nets: track_374 track_375 track_376)
   chip-trial planted fault: track_375 named, as expected
   chip-trial: both runs in 99 s

The trial reads the track lines and the origin grid from the integration
notes (Chip routing over the block), counts 751 of 751 reserved tracks on the
chip's Metal5 tracks, places the block at (50.40, 50.82) um in a
7914.24 x 1677.90 um die and routes with CUGR and detailed routing on 8
threads. Two development runs gave the same routed DEF byte for byte. The
picture is ``runs/chip_trial.png``.

Two router points were met on the way, and the notes give both. OpenROAD's
default global router took every reserved-track net round the block: it
counts a track lost for each obstruction strip in a gcell and takes Metal5
capacity away over the block's obstructed Metal4. And with the block's origin
on a multiple of 2.1 um in y, every 24th reserved track lay on the edge of the
7.2 um gcells, and 120 nets went round the block with no violation left (a
probe by hand, caught by the check by name). The trial's origin sits one
0.42 um step above that.

Other figures of the run
------------------------

- ``make view-pairs``: the six pairs differ only in the comment, 186 delay
  tables and 122 to 125 transition tables each, and the planted copy is
  rejected at ``presetn``'s setup arc.
- The partition's routed picture, ``runs/vsi_channel_routed.png``, was drawn
  again from the ``eco`` database of 1.2's run (``make -f flow/flow.mk
  channel-image IMAGE_STAGE=routed`` with ``CHANNEL_RESULTS`` at that
  database).

Not checked
-----------

- The chip trial needs CUGR. With FastRoute, the global router of the flow's
  stock scripts, every reserved-track net went round the block, so a chip on
  the stock router cannot use the tracks.
- The antenna proof tests Metal2 wires on two inputs whose nets stay on
  Metal1 and Metal2. No via ratio was tested, and outputs carry no
  ``ANTENNAMAXAREACAR``.
- Between table points the views interpolate. Only the SDC's drivers and the
  two boundaries are compared with the block.
- The hook was tried on the slow pair of ``func`` in both read orders, not in
  an ORFS chip flow.
