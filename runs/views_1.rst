Hand-off views of the top, release 1.0.1
========================================

The top's Liberty views of release 1.0 were written from the top's routed
database, with the partitions read through their own Liberty views, one view
a corner in ``func``. Against the flat routed block, both levels' netlists with
the sign-off runs' extraction, they read up to 0.83 ns more slack at an input
and 0.45 ns more at an output, the reset bounds up to 8.5 ns more, and their
``max_clock_tree_path`` on ``clk`` ends 3.4 ns short of the latest register.
The causes, as found on this block:

- ``write_timing_model`` leaves the SDC's 5% OCV derate out. A check arc of
  ``res_tready`` came out as the data delay less the clock latency with
  neither derated, and the chip's session does not derate check arcs.
- The partitions' Liberty views hide their registers, so the writer's
  clock-tree figures and the arcs into the partitions stop at the partitions'
  pins.
- The writer folds a ``set_max_delay -ignore_clock_latency`` bound into a
  setup arc with the capture latency subtracted, and the ``func`` view has only
  the synchronizer's reset arc, not the ``shift`` bypass.
- Output arrivals measured in the writer's session after it had run came out
  up to 0.08 ns earlier than in a session of their own, which points at the
  output loads that the writer sets. The cause was not traced further, and
  nothing is measured in the writer's session now.

Method
------

``make top-views`` writes one view for each mode and corner with
``scripts/timing_view.tcl``, in three sessions that read the flat block as the
flat timing script does:

1. The writer, with the hand-off SDC of the mode, no input drivers (it would
   add the clock port's driver to every arc) and only the corner's libraries.
   Its view gives the ports, pin capacitances and clock-to-output tables.
2. A measurement on the flat block with the whole SDC, derates and drivers
   included. For every input and data edge it takes the worst path to each
   register and forms the setup arc (late data less early capture latency
   plus setup time) and the hold arc (late capture latency plus hold time
   less early data), counting data from the pin's first load. A path under a
   bound set with ``-ignore_clock_latency`` gives the data delay plus the check
   time. It also takes each output's latest and earliest arrival and each
   clock's register latencies (``report_clock_latency``, the SRAM and
   partition registers included).
3. The raw view alone, its clock pins driven as the SDC drives them, which
   gives the arrival at the view's clock pins. The latencies and output
   arrivals count from there, because the chip's session puts the same
   arrival in front of the view's arcs.

The written view takes the measured check arcs plus a 10 ps guard, the
measured clock-tree figures with 10 ps outside the registers' range, and
each clock-to-output table shifted so that the chip's late derate gives at
least the block's latest arrival and its early derate at most the earliest.
A single table serves both because every output here has one path, so the
late and early figures over their derates agree within 0.1 ps. A second,
parallel arc for hold does not work: with two arcs between the same pins,
OpenSTA used the late one for hold as well.

We chose measuring over a fixed margin from a bound because the bound would
have to cover the derate on up to 5.8 ns of clock latency, about 0.6 ns at
slow, which is over the 0.30 ns that a view may be pessimistic. The measured
arcs fold in exactly the derate that the block sees.

The comparison, ``scripts/timing_model_check.tcl`` (``make timing-model``),
times the flat block and each view with the same SDC, every port and check
class in both modes at slow, typical and fast. The port budgets count from
the clock at the block's pin on both sides, since the view has no register
to refer to, so the absolute slacks below are not the block's sign-off
slacks (input hold reads negative, for example). A port fails if the view
reads more than 5 ps more slack than the block, or more than 0.30 ns (slow
and typical) or 0.15 ns (fast) less. The clock-tree figures must lie outside
the registers' range by at most 50 ps.

Resets
------

The bounds on ``rst_n`` and ``presetn`` are carried by the views, each
mode's from its own SDC: the synchronizer in ``func`` and every flop through
the bypass in ``shift``. The reset rows below compare the bound on both sides
and agree within the guard. The integration notes give the bounds that the
chip must put on the two pins, since the arcs are made for them.

Results
-------

``make handoff`` at 6ca97f1 on the ``eco`` databases of ``signoff_vsi_channel_5``
and ``signoff_vsi_top_5`` took 4 min 13 s, then::

   view vsi_top_func_slow: 207 inputs, 814 check arcs from the flat block, 93 clock-to-output arcs, 12 bounded ends without a check, guard 0.010 ns, derates 0.9500/1.0500, ...
   antenna figures: 303 signal pins, 211 with gate area, 93 with diffusion area, written to build/vsi_top/views/eco/vsi_top.lef
   timing_model sessions: 12 in 117 s
   timing_model: most optimistic port 0.0001 ns (shift typ res_tdata[27] output setup), PASS
   antenna PASS: 303 signal pins of build/handoff/vsi_top/vsi_top.lef match the database
   antenna FAIL: clk has no ANTENNAGATEAREA, the database gives 2.9016

The last line is the planted fault of ``make antenna-check``: a copy of the
LEF with the first non-zero gate area removed, which the check rejects as it
must.

``make timing-model`` and ``make antenna-check`` run again at 38561d6,
whose change only prints the table line by line, gave the same summary. The
abstract rule check (``scripts/check_rules.tcl`` on the new LEF) passes, 0 of
3,002 Metal5 strips within a reserved track's clearance. ``make handoff``
wrote the same six views and LEF, byte for byte, as the trial runs before it.

The twelve bounded ends without a check in ``func`` are reset paths that end
on a pin which case analysis leaves without a check (one is
``u_apb_reset/_6_/A``), where no arc can stand.

Every table gives the slack of the view less that of the block, the most
optimistic port first and the most pessimistic second, in ns. The latency
rows give the view's figure less the block's. The 1.0 columns are the same
check run on the release 1.0 views (``vsi_top_<corner>.lib``, written in
``func``, used for both modes), which fails with 3,008 problems, among them::

   FAIL: func slow: presetn bounded setup view 0.5115 ns optimistic (block 19.5050, view 20.0165)
   FAIL: func slow: prof0_tlast input setup view 0.5028 ns optimistic (block 5.1029, view 5.6057)
   FAIL: func slow: prof0_tlast input hold view 0.4434 ns optimistic (block -1.6591, view -1.2157)
   timing_model: most optimistic port 8.4568 ns (shift slow rst_n bounded setup), FAIL (3008 problems, ...)

The writer's own views from the flat block, before the measured values
replace its arcs (``build/vsi_top/views/eco/raw``), fail too, with 2,977
problems: inputs up to 0.52 ns optimistic, outputs 0.10 ns, the reset bounds
5.1 ns, and ``max_clock_tree_path`` on ``clk`` 0.34 ns short. Both runs used
the script of 6ca97f1 with its settings pointed at the other views::

   TIMING_MODEL_VIEWS=<1.0 hand-off>/vsi_top TIMING_MODEL_VIEW_FILE='vsi_top_%2$s.lib' \
     openroad -no_init -no_splash -exit scripts/timing_model_check.tcl
   TIMING_MODEL_VIEWS=build/vsi_top/views/eco/raw TIMING_MODEL_LEF=build/handoff/vsi_top/vsi_top.lef \
     openroad -no_init -no_splash -exit scripts/timing_model_check.tcl

``func`` at slow
~~~~~~~~~~~~~~~~

==================== =============== ===============
class                1.0 view        1.0.1 view
==================== =============== ===============
input setup          +0.832 / +0.070 -0.007 / -0.010
input hold           +0.663 / -0.035 -0.010 / -0.013
output setup         +0.451 / +0.071 +0.000 / -0.000
output hold          -0.065 / -0.389 +0.000 / +0.000
reset bound          +5.477 / +0.512 -0.010 / -0.010
``clk`` min latency  -0.044          -0.010
``clk`` max latency  -3.406          +0.010
``pclk`` min latency -0.029          -0.010
``pclk`` max latency -0.112          +0.010
==================== =============== ===============

``func`` at typical
~~~~~~~~~~~~~~~~~~~

==================== =============== ===============
class                1.0 view        1.0.1 view
==================== =============== ===============
input setup          +0.468 / +0.065 -0.007 / -0.010
input hold           +0.343 / +0.030 -0.010 / -0.012
output setup         +0.102 / +0.024 +0.000 / +0.000
output hold          -0.022 / -0.095 +0.000 / +0.000
reset bound          +3.573 / +0.328 -0.010 / -0.010
``clk`` min latency  +0.038          -0.010
``clk`` max latency  -2.132          +0.010
``pclk`` min latency -0.007          -0.010
``pclk`` max latency -0.050          +0.010
==================== =============== ===============

``func`` at fast
~~~~~~~~~~~~~~~~

==================== =============== ===============
class                1.0 view        1.0.1 view
==================== =============== ===============
input setup          +0.279 / +0.013 -0.008 / -0.010
input hold           +0.191 / +0.045 -0.010 / -0.012
output setup         +0.002 / -0.100 +0.000 / +0.000
output hold          +0.083 / -0.003 +0.000 / -0.000
reset bound          +2.511 / +0.231 -0.010 / -0.010
``clk`` min latency  +0.074          -0.010
``clk`` max latency  -1.455          +0.010
``pclk`` min latency +0.006          -0.010
``pclk`` max latency -0.014          +0.010
==================== =============== ===============

``shift`` at slow
~~~~~~~~~~~~~~~~~

==================== =============== ===============
class                1.0 view        1.0.1 view
==================== =============== ===============
input setup          +0.832 / +0.070 -0.007 / -0.010
input hold           +0.663 / -0.035 -0.010 / -0.013
output setup         +0.451 / +0.071 +0.000 / +0.000
output hold          -0.065 / -0.389 +0.000 / +0.000
reset bound          +8.457 / +2.139 -0.010 / -0.010
``clk`` min latency  -0.044          -0.010
``clk`` max latency  -3.406          +0.010
``pclk`` min latency -0.029          -0.010
``pclk`` max latency -0.112          +0.010
==================== =============== ===============

``shift`` at typical
~~~~~~~~~~~~~~~~~~~~

==================== =============== ===============
class                1.0 view        1.0.1 view
==================== =============== ===============
input setup          +0.468 / +0.065 -0.007 / -0.010
input hold           +0.343 / +0.030 -0.010 / -0.012
output setup         +0.102 / +0.024 +0.000 / +0.000
output hold          -0.022 / -0.095 +0.000 / +0.000
reset bound          +5.381 / +1.323 -0.010 / -0.010
``clk`` min latency  +0.038          -0.010
``clk`` max latency  -2.132          +0.010
``pclk`` min latency -0.007          -0.010
``pclk`` max latency -0.050          +0.010
==================== =============== ===============

``shift`` at fast
~~~~~~~~~~~~~~~~~

==================== =============== ===============
class                1.0 view        1.0.1 view
==================== =============== ===============
input setup          +0.279 / +0.013 -0.008 / -0.010
input hold           +0.191 / +0.045 -0.010 / -0.012
output setup         +0.002 / -0.100 +0.000 / +0.000
output hold          +0.083 / -0.003 +0.000 / +0.000
reset bound          +3.639 / +0.854 -0.010 / -0.010
``clk`` min latency  +0.074          -0.010
``clk`` max latency  -1.455          +0.010
``pclk`` min latency +0.006          -0.010
``pclk`` max latency -0.014          +0.010
==================== =============== ===============

Antenna figures
---------------

``scripts/lef_antenna.py`` adds to each signal pin of the LEF the gate area of
every cell input on its net and the diffusion area of its drivers and diodes,
from the cells' own LEF figures as the database holds them. Each of the 209
connected inputs reaches one buffer or delay cell (``clk`` two buffers,
2.9016 um2), each output one driver, and two outputs also feed a gate inside.
``penable`` reaches no gate and has a gate area of 0. No antenna diode sits on
a pin's net. ``scripts/antenna_check.tcl`` recomputes the figures from the
database and the cell LEF files as text, and fails on a missing or different
figure. Run on the release 1.0 LEF it reports 396 problems.

Not covered
-----------

- The views match the block at the SDC's boundary (``sg13g2_buf_4`` on every
  input, 10 fF on every output). Check arcs are scalar, so a different input
  slew is not modelled, and a different output load is read with the
  writer's slope.
- The block's own metal on a pin's net is not in the LEF
  (``ANTENNAPARTIALMETALAREA``) and was not measured.
- The partition's Liberty views, which build the top, stay as they were:
  ``func`` only, without OCV in their check arcs. The top's views no longer
  read them.
- The views hold for the platform's standard-cell Liberty 0.1.3, as the
  sign-off runs do.
