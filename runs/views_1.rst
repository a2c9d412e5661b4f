Hand-off views of the top, release 1.0.1
========================================

The top's Liberty views of release 1.0 were written from the top's routed
database, with the partitions read through their own Liberty views, one view
a corner in ``func``. Against the flat routed block, both levels' netlists with
the sign-off runs' extraction, they read up to 0.85 ns more slack at an input
and 0.45 ns more at an output, the reset bounds up to 8.5 ns more, and their
``max_clock_tree_path`` on ``clk`` ends 3.4 ns short of the latest register
at the rising edge.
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
times the flat block and each view with the same SDC, every port, edge, clock
and check class in both modes at slow, typical and fast. The port budgets count from
the clock at the block's pin on both sides, since the view has no register
to refer to, so the absolute slacks below are not the block's sign-off
slacks (input hold reads negative, for example). A port fails if the view
reads more than 5 ps more slack than the block, or more than 0.30 ns (slow
and typical) or 0.15 ns (fast) less. The clock-tree figures must lie outside
the registers' range by at most 50 ps. A bounded path that case analysis ends
on a pin without a check has no arc in a view, so the check lists such paths
instead of comparing them: in ``func`` the reset bounds end on the bypass
multiplexers of the six reset synchronizers (``u_core_reset/_6_/A``,
``u_apb_reset/_6_/A`` and ``_53616_/A1`` in each partition).

Resets
------

The bounds on ``rst_n`` and ``presetn`` are carried by the views, each
mode's from its own SDC: the synchronizer in ``func`` and every flop through
the bypass in ``shift``. The reset rows below compare the bound on both sides
and agree within the guard. The integration notes give the bounds that the
chip must put on the two pins, since the arcs are made for them.

Results
-------

``make handoff`` at f602a5b on the ``eco`` databases of
``signoff_vsi_channel_5`` and ``signoff_vsi_top_5`` took 5 min 45 s beside
other runs. It wrote the same six views and LEF, byte for byte, as the run at
6ca97f1 and the trial runs before it. Then, at 7ed60df for the view check::

   view vsi_top_func_slow: 207 inputs, 814 check arcs from the flat block, 93 clock-to-output arcs, 12 bounded ends without a check, guard 0.010 ns, derates 0.9500/1.0500, ...
   antenna figures: 303 signal pins, 211 with gate area, 93 with diffusion area, written to build/vsi_top/views/eco/vsi_top.lef
   timing_model sessions: 12 in 172 s
   timing_model: most optimistic port 0.0001 ns (shift slow res_tdata[2] output setup fall clk), PASS
   antenna PASS: 303 signal pins of build/handoff/vsi_top/vsi_top.lef match the database
   antenna FAIL: clk has no ANTENNAGATEAREA, the database gives 2.9016
   rules: abstract /work/main/build/vsi_top/views/eco/vsi_top.lef, macro vsi_top 7894.080 x 1576.260 um
   rules: PASS

The antenna failure is the planted fault of ``make antenna-check``: a copy of
the LEF with the first non-zero gate area removed (that of ``clk``), which
the check must reject by that pin's name. ``make rules-check`` passes on both
layouts and both abstracts, the new LEF with 0 of its 3,002 Metal5 strips
within a reserved track's clearance.

One arc made optimistic on purpose is caught. In a copy of the ``func`` fast
view, the setup arc of ``prof0_tdata[0]`` for a rising input was lowered by
0.5 ns, and the check of that mode and corner fails on it alone::

   timing_model: most optimistic port 0.4901 ns (func fast prof0_tdata[0] input setup rise clk), FAIL (1 problems, ...)

An earlier version of the check kept one slack a port and class, and passed
this copy, because the falling input's arc of the same port was the worse.

Every table gives the slack of the view less that of the block, the most
optimistic port first and the most pessimistic second, in ns. The latency
rows give the view's figure less the block's. The 1.0 columns are the same
check run on the release 1.0 views (``vsi_top_<corner>.lib``, written in
``func``, used for both modes), which fails with 5,970 problems, among them::

   FAIL: func slow: presetn bounded setup rise pclk view 0.5115 ns optimistic (block 19.5050, view 20.0165)
   FAIL: func slow: prof0_tlast input setup rise clk view 0.5485 ns optimistic (block 5.1976, view 5.7461)
   FAIL: func slow: prof0_tlast input setup fall clk view 0.5028 ns optimistic (block 5.1029, view 5.6057)
   timing_model: most optimistic port 8.4568 ns (shift slow rst_n bounded setup rise clk), FAIL (5970 problems, ...)

The writer's own views from the flat block, before the measured values
replace its arcs (``build/vsi_top/views/eco/raw``), fail too, with 5,875
problems: inputs up to 0.52 ns optimistic, outputs 0.11 ns, the reset bounds
5.1 ns, and ``max_clock_tree_path`` on ``clk`` 0.34 ns short. Both runs used
the script of 7ed60df with its settings pointed at the other views::

   TIMING_MODEL_VIEWS=<1.0 hand-off>/vsi_top TIMING_MODEL_VIEW_FILE='vsi_top_%2$s.lib' \
     openroad -no_init -no_splash -exit scripts/timing_model_check.tcl
   TIMING_MODEL_VIEWS=build/vsi_top/views/eco/raw TIMING_MODEL_LEF=build/handoff/vsi_top/vsi_top.lef \
     openroad -no_init -no_splash -exit scripts/timing_model_check.tcl

``func`` at slow
~~~~~~~~~~~~~~~~

==================== =============== ===============
class                1.0 view        1.0.1 view
==================== =============== ===============
input setup          +0.853 / +0.070 -0.007 / -0.010
input hold           +0.680 / -0.035 -0.010 / -0.013
output setup         +0.451 / +0.071 +0.000 / -0.000
output hold          -0.064 / -0.408 +0.000 / +0.000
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
input setup          +0.510 / +0.065 -0.007 / -0.010
input hold           +0.346 / +0.030 -0.010 / -0.012
output setup         +0.105 / +0.024 +0.000 / +0.000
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
input setup          +0.329 / +0.012 -0.008 / -0.010
input hold           +0.199 / +0.045 -0.010 / -0.012
output setup         +0.004 / -0.100 +0.000 / -0.000
output hold          +0.090 / -0.003 +0.000 / -0.000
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
input setup          +0.853 / +0.070 -0.007 / -0.010
input hold           +0.680 / -0.035 -0.010 / -0.013
output setup         +0.451 / +0.071 +0.000 / -0.000
output hold          -0.064 / -0.408 +0.000 / +0.000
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
input setup          +0.510 / +0.064 -0.007 / -0.010
input hold           +0.346 / +0.030 -0.010 / -0.012
output setup         +0.105 / +0.024 +0.000 / +0.000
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
input setup          +0.329 / +0.012 -0.008 / -0.010
input hold           +0.199 / +0.045 -0.010 / -0.012
output setup         +0.004 / -0.100 +0.000 / +0.000
output hold          +0.090 / -0.003 +0.000 / -0.000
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
figure. Run on the release 1.0 LEF it finds 396 figures missing or different.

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
