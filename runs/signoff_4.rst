Closure run: clean checkout, clock trunks held through the ECO
==============================================================

Both levels were rebuilt from a fresh clone with an empty ``build/`` by
``make signoff SIGNOFF_FLAGS=--record`` and judged by the whole sign-off run,
with the flow that routes the clock trunks first and holds them through the
main route and both ECO passes (``runs/clock_trunks_1.rst``). Both levels end
``SIGNOFF PASS``::

   SIGNOFF PASS vsi_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS vsi_top: 30 passed; not applicable: frozen, rebuilt, faults, record

How the run was made
--------------------

The clone was made at 0b99900 and the base databases of both levels were
built there. The run did not go through in one piece, and every fix went
into the flow and was pulled into the same clone before the stage that it
changes:

* ce9d8f7 (antenna diodes legalized with the padding) was pulled while the
  partition was still in global routing, before any ECO.
* The partition's second ECO pass stopped on ``RSZ-3006``: the ECO had marked
  the clock gates on trunk nets dont-touch, and a dont-touch enable pin stops
  every buffer on its net. With 930c8cf pulled, ``make signoff`` was started
  again in the same clone. The base databases were kept, since none of their
  inputs had changed, and both ECO passes of both levels were run again.
* The partition then passed (``signoff_vsi_channel_4``). The top's run
  failed ``structure`` and ``equiv``: a long-wire buffer of the ECO's first
  pass sat on ``res_tdata[23]``, whose net had the port's name, and the
  netlist writer gave that name to both nets, which joined the buffer's
  input to the port::

     fail loop: 1 combinational loops not listed under [[allow]] what = "loop": (output2788)
     fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": res_tdata[23]
     fail outputs: 1 of 73 outputs differ from the synthesised netlist: res_tdata[23]

  2709218 gives the port's name to the port side. The top's run was stopped,
  the fix pulled, and the rest of ``make signoff`` run by hand in the same
  order: ``make top-eco-only`` (both top ECO passes again), the top's
  ``signoff run ... --record``, ``make handoff`` and ``make own-checks``.
* That top run passed every check but ``clocks``::

     fail slew/func/typ_1p20V_25C: 251.25 ps (at most 150), u_link0/g_slice[0].u_slice/out_data[17]$_DFFE_PP_/CLK; 1 of 2757 pins over

  The flop hangs on a clock net 1.4 mm long, which the tree's long-wire
  buffer ``wire11004`` drives together with five leaf buffers. The ECO now
  gives every flop clock pin whose slow-corner slew exceeds 0.165 ns a buffer
  of its own at the pin (the slow slews on this database run 1.17 times the
  typical ones: 0.279 against 0.251 ns on this pin, 0.153 against 0.130 ns on
  the next). The net that fed the pin then drives buffers alone and is a
  trunk, so the new buffer is moved off the Metal4 straps and the net is
  routed by the trunk router's second pass before the ECO's route.
* The first version of that step (ef43a3b) also buffered the partitions'
  ``clk`` pins and two SRAM clock pins, which ``all_registers -clock_pins``
  returns too, and put each buffer at the instance's origin. For a partition
  or an SRAM that is far from its clock pin, so the second pass found those
  pins slower (partition ``clk`` 0.33 to 0.58 ns at slow, against 0.21 to
  0.24 ns before) and buffered them again. The run was stopped in the second
  pass. 1f48ba0 buffers flop clock pins only, at the pin. In the partition's
  final database no clock pin is over 0.109 ns at slow, so the step finds
  nothing there.
* The top's ECO, sign-off, hand-off and own checks were then run again, with
  hand-off and own checks beside the sign-off run.

The partition's databases were built with the flow of 930c8cf. The later ECO
changes do not act there: no net that the partition's ECO buffered carries a
port's name (its netlist's only assignments are the four ``scan_out`` ports)
and no clock pin is over the new slew bound. The top's ECO, sign-off,
hand-off and own checks ran on the files of 1f48ba0. Later commits change
records, documents and pictures only.

Partition (``signoff_vsi_channel_4``)
-------------------------------------

::

   PASS  slack        39 of 39 items passed, 102 s
   PASS  routing      6 of 6 items passed, 851 s
   PASS  lvs          12 of 12 items passed, 1246 s
   PASS  drc          3 of 3 items passed, 1311 s
   PASS  mutants      2 of 2 items passed, 1888 s
   PASS  power        3 of 3 items passed, 2790 s
   PASS  ir           2 of 2 items passed, 2859 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: ... die_area_um2=2.4171e+06 ... power_mw=41.818 period_ns=10 setup_slack_ns=0.090345 hold_slack_ns=0.041693 ...

- Setup +0.090 ns at slow (``bank0_word[9]`` to a lane's ``partial_high``),
  hold +0.042 ns at fast (``eng_tready`` to ``eng_tvalid``).
- No slew, capacitance or fanout miss. Worst slew 0.517 ns on an SRAM data
  input against 0.595 ns.
- Power 41.82 mW on the workload at typical (clock 18.49 mW). Static IR drop
  0.142% on VSS and 0.118% on VDD against the partition's 2.0% share.
- 0 router violations, 0 antenna violations, DRC (main rules) and LVS clean.
- Goals: ``pair_cycles * lanes`` 708, four sweeps and overhead 1,818,724
  cycles, die 2,417,117 um2 against 2,420,000.
- Bench 38.7 s for its three runs together on the loaded machine. Mutants 29
  of 30 and 19 of 20 caught, coverage 99.1% of lines and 98.0% of branches.

Against ``signoff_vsi_channel_3`` (7801a79, trunks not held) setup fell from
+0.192 ns to +0.090 ns. The ECO repairs setup only to its 0.05 ns margin, and
the path was not traced further.

Top (``signoff_vsi_top_4``)
---------------------------

::

   PASS  slack        39 of 39 items passed
   PASS  clocks       (slew/func/typ_1p20V_25C : 141.46 ps (at most 150), u_apb/request_wdata[2]$_DFFE_PP_/CLK; 0 of 2757 pins over)
   PASS  routing      6 of 6 items passed, 1158 s
   PASS  ir           2 of 2 items passed, 1243 s
   PASS  lvs          12 of 12 items passed, 1438 s
   PASS  drc          3 of 3 items passed, 1568 s
   PASS  mutants      2 of 2 items passed, 1679 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   figures: ... die_area_um2=1.2443e+07 ... power_mw=194.19 period_ns=10 setup_slack_ns=0.58459 hold_slack_ns=0.0492 ...

- Setup +0.585 ns at slow (``res_tready`` to the result stream), hold
  +0.049 ns at fast (inside ``u_apb``). The setup figure rose from +0.143 ns
  in ``signoff_vsi_top_3``; the paths were not compared.
- Clock slew at typical 141 ps at most, against 150 ps. The first ECO pass
  buffered ``u_link0/g_slice[0].u_slice/out_data[17]`` (0.304 ns at slow
  before), the second pass four ``u_apb`` flops at 0.167 to 0.174 ns.
- Power 194.2 mW, each partition counted with its own run's 41.82 mW. Static
  IR drop 0.152% on VSS and 0.123% on VDD against the top's 1.0% share.
- 0 router violations, antenna, DRC (main rules) and LVS clean, with the
  partitions as black boxes whose own run passed.
- Die 12,443,123 um2 against the 12,450,000 um2 goal.

Own checks
----------

Run on the same databases (``make handoff`` and ``make own-checks`` steps):

====================================== ================================================================
script                                 result
====================================== ================================================================
scan shift (``make scan-shift``)       ``scan: PASS`` on the partition (shift 62 s) and on the top
                                       with its partitions (shift 402 s)
flat timing (``make flat-timing``)     ``PASS`` in func and shift at slow and fast; worst setup
                                       +0.090 ns and worst hold +0.044 ns, both inside a partition
rule check (``make rules-check``)      ``rules: PASS`` on both final layouts and both abstracts;
                                       0 trunk pieces below Metal4 (444 trunk nets in the partition,
                                       293 at the top), 0 shapes within a reserved track's clearance,
                                       0 padding misses
planted faults (``make rules-fault``)  ``rules fault: PASS (every planted fault was reported)``
``make rules-drc``                     ``reserved-track DRC: PASS (no marker at a reserved wire)`` on
                                       the partition's GDS with 678 reserved wires
``make clock-reports``                 partition registers 2.30 to 3.06 ns at slow; top registers
                                       3.60 to 4.21 ns, partition pins 1.97 to 2.44 ns; 302 driven
                                       SRAM pins of the partition with 776 cells in front (529 delay
                                       cells); utilization 57.2% and 86.1%
timing models (``make timing-model``)  every port and class compared at both modes and corners;
                                       largest difference 7.853 ns (see below)
====================================== ================================================================

::

   a. trunk segments, patches and vias reaching below Metal4: 0, above Metal5: 0
   b. within the clearance of a reserved track (0.21 um, 0.24 um beside widths over 0.39 um): 0
   c. without a free site on each side: 0, unplaced or off a row: 0
   rules: PASS

Timing models of the top
------------------------

``scripts/timing_model_check.tcl`` times the top's Liberty view of each corner
with the port budgets of the SDC and compares it with the routed block
(netlist, SPEF, propagated clocks). Slack differences are view minus block,
from ``build/timing_model/summary.txt``:

=============================== ========== ========== ========== ==========
class                           func slow  func fast  shift slow shift fast
=============================== ========== ========== ========== ==========
input setup                     +0.297     +0.152     +0.296     +0.152
input hold                      +0.360     +0.134     +0.360     +0.134
output setup                    +0.099     +0.033     +0.099     +0.033
output hold                     -0.095     -0.030     -0.095     -0.030
reset ``set_max_delay``         +3.193     +1.346     +7.853     +3.267
=============================== ========== ========== ========== ==========

The maximum ``clk`` latency is 2.379 ns in the view against 5.416 ns in the
block at slow, and 1.239 against 2.649 ns at fast.


- The view is optimistic on inputs by up to 0.36 ns, because the 5% OCV
  derate of the block's SDC does not reach a setup or hold check arc of a
  Liberty model. The chip must add that margin at the block's inputs.
- The reset rows compare a ``set_max_delay -ignore_clock_latency`` bound,
  which the model folds into a setup arc with the capture latency. In
  ``shift`` the resets bypass the synchronizer, and the model, written in
  ``func``, has only the synchronizer's arc.
- The view's maximum ``clk`` latency (2.38 ns) is far below the block's
  (5.42 ns, registers inside the partitions). The cause was not traced. The
  port budgets count from the mean arrival at the block's registers, so the
  chip's tree must be balanced with the block's own figure, not the view's.

Release runs
------------

``signoff run signoff/vsi_channel.toml --release`` on the partition's
databases, after its ``--record`` run (2709218, its own ``--out``)::

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS vsi_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff run signoff/vsi_top.toml --release`` on the top's databases after
its ``--record`` run (1f48ba0, its own ``--out``), with the partition's record
run passed::

   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS vsi_top: 31 passed; not applicable: frozen, rebuilt, faults

Not run
-------

- The kit's extra DRC rules, at either level.
- A detailed route of a test top over the delivered LEF with a net on every
  reserved track (review R11), and the kit's DRC with reserved wires on the
  top's GDS.
- One uninterrupted ``make signoff`` at a single commit.
