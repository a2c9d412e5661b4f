Flat timing of vsi_top, first run
=================================

The four copies of ``vsi_channel`` (``u_chan0`` to ``u_chan3``) and the top's
own logic were timed flat in OpenSTA 3.1 (``sta``) by
``scripts/flat_timing.tcl``, through ``make flat-timing``. Each mode and corner
ran in a session of its own at three threads, about 7 to 9 minutes each. The
inputs were the sign-off runs' own outputs, copied to ``build/flat/inputs``
before the run (partition exported at 00:23, top at 01:29):

- ``layout/final.v`` of each level, linked as ``vsi_top``
- ``parasitics/slow_1p08V_125C.spef`` and ``fast_1p32V_m40C.spef`` of each
  level. These hold the maximum and the minimum RC. The partition's file is read
  once per copy with ``read_spef -path u_chanN``.
- ``constraints/vsi_top_func.sdc`` and ``vsi_top_shift.sdc``, with propagated
  clocks and recovery, removal and clock-gating checks enabled

The sign-off runs write their outputs to ``build/signoff/LEVEL/layout`` and
``build/signoff/LEVEL/parasitics``. Each SPEF file is named after the kit's full
corner name. The kit has no 1.32 V standard-cell library at -55 C, so the fast
corner takes ``sg13g2_stdcell_fast_1p32V_m40C.lib`` with the SRAMs'
``fast_1p32V_m55C`` views, as the levels' own runs do.

Path classes
------------

A class is selected by its start and end points. Register clock pins and
check pins are split between the top and each copy by hierarchy, not by name.
The worst path and the count of failing endpoints come from
``find_timing_paths -from/-through/-to``:

========================== ===================================================================
class                      selection
========================== ===================================================================
top_input_to_partition     top inputs (clocks excluded) to check pins in any copy
partition_to_top           clock pins in any copy to the top's check pins
top_to_partition           the top's clock pins to check pins in any copy
partition_to_partition     clock pins in a copy, through a copy's output pin, to any copy
partition_to_output        clock pins in any copy to top outputs
inside_partition           clock pins to check pins of the same copy
top_only                   top inputs and clock pins to top outputs and check pins
========================== ===================================================================

A class with no path fails the run. The exception is ``partition_to_partition``,
which is reported as ``none``. The overall worst path must also fall into some
class. No copy reaches itself through the top in either mode.

Results
-------

Worst slack in ns, with the count of failing endpoints in parentheses. The table
is ``build/flat/summary.txt`` and the worst path of each class is in
``build/flat/MODE_CORNER/CHECK_CLASS.rpt``.

====================== ============ =========== ========= ============ ========== ========== ========== ============
class                  func slow    func slow   func fast func fast    shift slow shift slow shift fast shift fast
                       setup        hold        setup     hold         setup      hold       setup      hold
====================== ============ =========== ========= ============ ========== ========== ========== ============
top_input_to_partition -0.525 (122) 1.073       2.936     0.247        4.391      1.073      7.877      0.247
partition_to_top       3.137        0.956       7.116     0.327        33.137     0.956      37.116     0.327
top_to_partition       2.486        0.643       7.125     0.012        32.486     0.643      37.125     0.012
partition_to_partition none         none        none      none         none       none       none       none
partition_to_output    1.481        0.684       3.472     0.215        31.481     0.684      33.472     0.215
inside_partition       -0.168 (36)  -0.099 (36) 5.719     -0.109 (295) 29.832     0.103      35.719     -0.085 (235)
top_only               -0.863 (59)  0.013       2.452     -0.079 (10)  4.824      0.013      8.082      -0.079 (10)
====================== ============ =========== ========= ============ ========== ========== ========== ============

Every driver was annotated, apart from 1381 drivers that reach no load: the
tree builder's dummy loads, a few buffers left without fanout and the unread
``penable``. These are counted apart. Shift at the slow corner passed. The other
three sessions failed, so the target exits non-zero.

Lines from the run::

  FLAT parasitics: 0 unannotated, 0 partially annotated drivers, 1381 more drive no load
  FLAT port budgets: clk from u_chan0/u_engine.u_rotation_memory.rotation_word[28]$_DFF_P_/CLK
  flat func slow setup top_only -0.863 ns (u_result_stream/res_tdata[25]$_DFFE_PN0P_/D from res_tready) 59 failing
  flat func slow setup inside_partition -0.168 ns (u_chan3/u_engine.u_lanes.g_lane[2].partial_high[20]$_DFF_P_/D from u_chan3/u_engine.u_lanes.g_lane[3].x_choice[2]$_DFF_P_/Q) 36 failing
  flat func fast hold inside_partition -0.109 ns (u_chan0/u_engine.u_rotation_memory.u_rotation.u_macro/A_ADDR[5] from u_chan0/u_engine.u_rotation_memory.macro_address[5]$_DFF_P_/Q) 295 failing

What the failures mean
----------------------

The port failures in func at the slow corner come from the port budgets, not
from the layout. The SDC measures its budgets from the mean clock arrival over
every register it finds. Flat, that mean includes the copies' 20,952 registers.
At the top's own sign-off, the copies are macros and are left out. We measured
the clk latency in the func slow session:

============================ ========= ============
registers                    count     mean latency
============================ ========= ============
top's own                    2,666     3.917 ns
in the copies                20,952    4.813 ns
SRAM clock pins              19        4.291 ns
all, as the flat SDC takes   23,637    4.712 ns
============================ ========= ============

The flat input delays therefore start about 0.8 ns later than at the top's
sign-off, and the output budgets are eased by the same amount. The top's
sign-off references clk to ``u_peaks/peak_value[209]``, while the flat session
picked a register in ``u_chan0`` at 5.0 ns. With the top's own mean, the
``prof0_tvalid`` path (-0.525 ns) would gain about 0.8 ns and pass, and
``res_tready`` (-0.863 ns) would still miss by about 0.07 ns. This is estimated
from the means and was not run. Until the budgets are defined for the flat
case, the port classes cannot be compared with the top's own figures.

``inside_partition`` is a real difference from the partition's own run. The
same path (``g_lane[3].x_choice[2]`` to ``g_lane[2].partial_high[20]``) has
+0.194 ns at the partition's sign-off and -0.168 ns flat. Flat, the copy's
clock arrives through the top's tree and the partition's gated
``datapath_clk_regs`` branch. The hold failures at the rotation SRAM's
``A_ADDR`` pins and in ``u_project`` may have the same cause, but they were not
traced. In shift at the fast corner, the partition's own run also shows a hold
path at -0.029 ns.

Before and after
----------------

These figures are from the development run on the synthesized netlists
(``FLAT_SOURCE=synth FLAT_NO_SPEF=1``), with ideal clocks, no wires, no
buffering and no hold repair, set against the routed run. Func, slow corner:

====================== ================== ===============
class                  synthesized, setup routed, setup
====================== ================== ===============
top_input_to_partition 3.746              -0.525
partition_to_top       8.399              3.137
top_to_partition       6.917              2.486
partition_to_output    5.399              1.481
inside_partition       -11.037            -0.168
top_only               -1.729             -0.863
====================== ================== ===============

The synthesized estimate failed on the unbuffered reset fan-out and the SRAM
input hold, which says nothing about the layout.

Reading the parasitics
----------------------

OpenSTA joins the top's half and a copy's half of a boundary net at the
hierarchical pin only if both SPEF files are read before the first timing
update. In a two-level test case, a copy's SPEF read after one report left the
top driver timed with its own half alone (0.500 pF instead of 2.002 pF), while
``report_parasitic_annotation`` still found nothing missing. The script
therefore reads every SPEF straight after linking.

Bad inputs
----------

Each of these made the script fail with a non-zero exit:

============================================= ====================================================================================
input                                         output
============================================= ====================================================================================
sign-off defaults before the runs existed     ``FLAT FAIL: missing input build/signoff/vsi_channel/layout/final.v`` and three more
top netlist with ``u_chan3`` removed          ``FLAT FAIL: partition instance u_chan3 is not in build/flat/bad/vsi_top_without_u_chan3.v``
partition netlist without ``vsi_channel``     ``FLAT FAIL: vsi_top did not link, since a module or cell is missing``
partition SPEF with three nets removed        ``FLAT FAIL: 12 unannotated and 0 partially annotated drivers``
top SPEF holding a header only                ``Error: 1670 ... syntax error``, exit 1 (a run before read errors were caught, not repeated)
============================================= ====================================================================================

Open items
----------

- Port budgets in the flat run are measured over all registers (see above),
  so top-port paths differ from the top's sign-off by about 0.8 ns.
- ``inside_partition`` setup in func at slow, and hold in func at both corners
  and in shift at the fast corner, fail flat and are not yet fixed.
- ``partition_to_partition`` has no path in either mode, so it was not timed.
- The typical corner was not run.
- ``FLAT_SOURCE=flow`` was not run end to end. The flow's ``6_final.v`` leaves
  out the 80 antenna diodes that ``6_final.spef`` names. Six of them lie
  mid-route and break a net's network, which the annotation check reports.
- With a top SPEF that annotates almost nothing,
  ``report_parasitic_annotation -report_unannotated`` ran for more than 20
  minutes, so that run was stopped.
