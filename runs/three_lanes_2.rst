Release 1.1: the top's three misses traced and closed
=====================================================

The run of 66701b9 (``runs/three_lanes_1.rst``) signed off the three-lane
partition, but the top missed one capacitance limit, flat timing missed hold
at the fast corner and the view check found the ``res_tready`` setup arcs
optimistic. This record traces the three, gives the fixes, and the two full
runs that followed, each one ``make signoff SIGNOFF_FLAGS=--record`` from a
fresh clone with the locked limits beside it and an empty ``build/``. No RTL,
case, constraint or locked file changed; the partition's flow did not change
either, and its database came out the same (cell area 720,720 um2 in all
three runs).

Traces on the databases of 66701b9
----------------------------------

**Output capacitance.** The south pins lay under ``u_image``, which sits at
the foot of the centre region with its logic above it. Global placement put
each port buffer anywhere on the line to its logic, so ``output2798`` stood at
(3943.68, 472.50) um, above the macro, 472 um from its pin at (3882.62, 0).
The macro blocks Metal1 to Metal4, so the port net ran round it: 290.0 fF of
wire on the ECO's extraction (a 533 um Manhattan distance), and 22 of the
result-stream outputs carried 180 to 290 fF. The ECO's ``repair_design``
reported 30 capacitance violations within its 20% margin and resized one
instance; the port nets stayed as they were (why was not traced).

**View check, ``res_tready``.** The same geometry on an input: its buffer
stood 400 um above the pin, so the port's own net held 0.235 pF of wire
(the pin capacitance of the view). The view's setup arc is a scalar, which
does not follow the slew that the chip's driver gives that wire, so the view
read 0.026 to 0.035 ns more slack than the block.

**Flat hold at ``prof2_tvalid``.** The top's run through the partition's fast
view read +0.08 ns on the path, flat timing -0.067 ns. The launch, the data at
the partition's pin and the clock at its clock pin agreed within 0.02 ns; the
difference was all in the view's hold constraint: 0.824 ns against the 0.953
ns that the flat path needs. ``write_timing_model`` leaves out the SDC's 5%
OCV derate (a late capture clock of 1.45 ns and an early data path of 0.38 ns
give 0.088 ns of it), and the slew that the top's tree gives the partition's
clock pin (0.154 ns at fast) slows the partition's first clock buffer by a
further 0.05 ns. The top's own views had been measured on the flat block with
the derates since 1.0.1 (``scripts/timing_view.tcl``); the partition's had not.

Changes
-------

At 7fa5c07:

- A top hook after global placement (``flow/vsi_top/post_global_place.tcl``)
  moves each port buffer to the row nearest its pin; detailed placement
  legalizes them (292 buffers).
- The partition's timing views are measured by ``scripts/timing_view.tcl``
  (new level ``vsi_channel``): the writer's view, then each check arc and
  clock-to-output arc measured on the routed partition alone with the derates
  and the clock port's driver, on the sign-off extraction of the final
  database (``signoff run --only parasitics`` in ``channel-eco-views``). On
  the 66701b9 databases the new fast view gives 0.944 ns at ``prof_tvalid``,
  and the top's view-based slack on the path reads -0.04 ns where flat timing
  read -0.067 ns.
- The top's ECO repairs hold to 0.08 ns (the partition keeps 0.05 ns), for the
  clock-slew difference that the views cannot show.

At 66abbfd and b4452fa, after the run of 7fa5c07:

- The APB pins sit west of ``u_image`` and the result stream, clock, reset and
  scan pins east of it (``flow/vsi_top/pins.tcl``), and a hard placement
  blockage covers the strip between the core's foot and the macro's keep-out
  (``flow/vsi_top/macros.tcl``).
- The partition's views keep the writer's nominal clock-tree figures, which the
  top's tree builder reads as the partition's insertion delay; the check and
  clock-to-output arcs stay measured.

Run of 7fa5c07 (not signed off)
-------------------------------

From 19:31, without a stop, 161 minutes::

   SIGNOFF PASS vsi_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL vsi_top (not signed off): 27 passed; failed: slack, clocks; open: electrical; not applicable: frozen, rebuilt, faults, record
     fail setup/func/slow_1p08V_125C: -1.1864 ns (at least 0), u_registers/control[2]$_DFFE_PN0P_/Q to u_link2/g_slice[1].u_slice/out_data[31]$_DFFE_PP_/D; 112 of 5951 endpoints miss
     fail port_skew/func/slow_1p08V_125C/clk: 0.58333 ns (at most 0.5), u_link0/g_slice[2].u_slice/out_data[12]$_DFFE_PP_/CLK at 4.61, mean 4.026
     fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout12240/X 318.1 fF (at most 300)

The three fixes held: hold at the fast corner read +0.084 ns at the top, flat
hold at ``top_input_to_partition`` +0.121 ns (both modes), the view check
passed (most optimistic port 0.0001 ns) and no port net came near its limit.
The new misses came from one buffer: the last ECO pass split a fanout with
``fanout12240`` (``sg13g2_buf_1``) at (3823.20, 404.46) um, above ``u_image``,
whose loads in ``u_integrate`` stood under the macro at y = 79 to 94 um. Its
wire ran round the macro (318 fF, 2.0 ns of slew, 1.49 ns of delay), which the
ECO's estimate does not see; the pass has no later extraction to catch it. The
strip under ``u_image`` held 1,086 cells at 66701b9 and 1,184 here, so the
hazard was there before.

The port skew miss is on the link slices, whose clock arrives last: at the
tree step (estimated wires, slow), the link registers' median arrival stood 1.1
to 1.4 ns after the core registers' in the run of 66701b9 as in this one. The
tree builder put 6 delay buffers at the root where 66701b9's put 3; a scratch
build of 66abbfd through the tree step, with the writer's clock-tree figures
restored, put 6 again, so the figures are not the cause. The port skew was not
traced further.

Run of b4452fa (stopped at the top's global route)
--------------------------------------------------

From 21:50. The partition's flow ran as before; the top's global route ran 30
rounds against overflow, then stopped::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_2_3_2_clk_regs
   [ERROR GRT-0183] Net net9673: heap underflow during 3D maze routing.

The run went on through the own checks on a missing top and was stopped; it
has no sign-off record.

Global-route trials
-------------------

The top's flow through global route, on the partition of 7fa5c07's run with
base views written by b4452fa's script, from the same synthesis:

- South pins under the macro, no blockage (7fa5c07's run): 6 rounds against
  overflow, none left; 1,184 cells in the strip at the end of the ECO.
- Beside the macro, hard blockage (b4452fa's run): 30 rounds, then GRT-0183;
  no cell in the strip.
- Under the macro, soft blockage: 6 rounds, none left; 271 cells in the strip
  after the tree (117 port buffers).
- Beside the macro, no blockage: 6 rounds, none left; 539 cells in the strip
  (12 port buffers).
- Beside the macro, soft blockage (28c237b): 2 rounds, none left; 68 cells
  in the strip (27 port buffers).

28c237b takes the last. The tree builder put 5 or 6 delay buffers at the root
in every trial, as in 7fa5c07's run.

Top trial of 28c237b
--------------------

The top alone, from the global route above through routing, both ECO passes
and ``signoff run signoff/vsi_top.toml``, on the partition of 7fa5c07's run
(its ``eco`` views and sign-off run); not a ``make signoff`` from a clean
clone, so it signs nothing off::

   SIGNOFF FAIL vsi_top (not signed off): 28 passed; failed: record; open: electrical; not applicable: lock, frozen, rebuilt, faults
     fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_integ/u_macro/A_DOUT[0] 64.45 fF (at most 64)
     fail record: excepted_endpoints: 1870, recorded as 1868

Setup +0.452 ns, hold +0.083 ns, port skew 0.424 ns (at most 0.5), clock
slew 76 ps at typical, power 184.5 mW, IR drop 0.145%. ``record`` compares
with the figures of 7fa5c07's recorded run, which a recorded run writes
instead. The one electrical miss is an SRAM output 0.7% over its limit after
the last pass's routing, the same kind as 66701b9's 300.008 fF.

At the top, the ECO now also buffers, at its driver, each net whose
extracted slew or capacitance comes within 10% of its limit
(``TOP_LONG_WIRE_MARGIN``, ``flow/common/eco.tcl``); the partition keeps only
the nets over their limits, so its database does not change.

Top trial of a21131d
--------------------

The same trial with the 10% margin (both ECO passes again from the same
routed top, then ``signoff run signoff/vsi_top.toml``)::

   SIGNOFF FAIL vsi_top (not signed off): 28 passed; failed: electrical, record; not applicable: lock, frozen, rebuilt, faults
     fail pending/capacitance/*: nothing fails under the pending row vsi_top:electrical:capacitance/*: remove the row
     fail record: excepted_endpoints: 1870, recorded as 1868

Every slew, capacitance and fanout limit is met, so the pending row of
66701b9's capacitance miss was taken out of ``signoff/pending``. The first
pass buffered 35 nets within the margin (19 over a limit without it), the
second 1. Setup +0.438 ns, hold +0.083 ns, port skew 0.430 ns, clock slew
76 ps at typical, power 184.5 mW, IR drop 0.145%, 23,626 placed cells.
``record`` fails only because this is no recorded run.

A full run of 28c237b started at 22:52 was stopped during the partition's
sign-off, after its gate-level benches had been ended by a stop signal (exit
-15, ``gatesim`` and ``routing`` failed on that). It has no record, and its
figures are not used.

Not done
--------

- No uninterrupted ``make signoff`` of a21131d was made: it takes about 2 h 40
  min on this machine, more than the session had left. The top is therefore
  not signed off at 1.1, the release runs were not made, and release 1.0.1
  stays the signed-off release of the whole block.
- The partition's results stand from the runs of 66701b9 and 7fa5c07 (the same
  database); its flow has not changed since.
- The port skew (0.583 ns in 7fa5c07's run, 0.424 and 0.430 ns in the trials)
  was not traced: the link registers' clock arrives 1.1 to 1.4 ns after the
  core registers' at the tree step in every run.
