Closure run: one uninterrupted make signoff from a clean clone
==============================================================

Both levels were rebuilt from a fresh clone of 54c750f with an empty
``build/`` by one ``make signoff SIGNOFF_FLAGS=--record``, which ran from
start to end without a stop or a change to the clone. Both levels end
``SIGNOFF PASS`` and every own script passes::

   SIGNOFF PASS vsi_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS vsi_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The run took 2 h 59 min on 15 cores at ``NUM_CORES=4`` a flow step and
``-j 8`` a sign-off run. Its figures equal those of the closure run of
``runs/signoff_4.rst``, which was made in pieces: every recorded figure in
``runs/signoff.csv`` came out the same, so the file did not change, and the
rule check, flat timing and clock reports give the same counts and slacks.
The flow repeats exactly at a fixed thread count.

================================================== =====
step                                               time
================================================== =====
``make signoff`` started                           03:25
partition to GDS (``base``) done                   03:48
top to GDS over the partition's first views done   04:06
partition ECO, two passes (``eco1``, ``eco``) done 04:08
top ECO, two passes, done                          04:34
``signoff run`` of the partition done              05:06
``signoff run`` of the top done                    05:37
``make handoff`` and ``make own-checks`` done      06:24
================================================== =====

Partition (``signoff_vsi_channel_5``)
-------------------------------------

::

   PASS  slack        39 of 39 items passed, 113 s
   PASS  routing      6 of 6 items passed, 685 s
   PASS  lvs          12 of 12 items passed, 1528 s
   PASS  drc          3 of 3 items passed, 1660 s
   PASS  mutants      2 of 2 items passed, 2233 s
   PASS  power        3 of 3 items passed, 3338 s
   PASS  ir           2 of 2 items passed, 3417 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: bench_lanes=4 bench_pair_cycles=177 ... synth_cells=41650 die_area_um2=2.4171e+06 ... power_mw=41.818 period_ns=10 setup_slack_ns=0.090345 hold_slack_ns=0.041693 ...

- Setup +0.090 ns at slow (``u_engine.u_window.bank0_word[9]`` to
  ``u_engine.u_lanes.g_lane[0].partial_high[23]``), hold +0.042 ns at fast
  (``eng_tready`` to ``u_bandpass.eng_tvalid``).
- No slew, capacitance or fanout miss. Worst slew 0.517 ns at
  ``u_engine.u_window.u_bank1.u_macro/A_DIN[12]`` against 0.595 ns. Clock
  slew 86 ps at typical, port skew 0.334 ns at slow against 0.5 ns.
- Power 41.82 mW on the workload at typical (clock 18.49 mW). Static IR drop
  0.142% on VSS and 0.118% on VDD against the partition's 2.0% share.
- Goals: ``pair_cycles * lanes`` 708 of 800, four sweeps and overhead
  1,818,724 cycles, die 2,417,117 um2 against 2,420,000 um2.
- Coverage 99.1% of lines and 98.0% of branches. Mutants 29 of 30 and 19 of
  20 caught, the survivors 8 and 110 proved equivalent in
  ``runs/mutants_1.rst``.
- Bench: its three runs took 50 s of processor time together, against the
  40 s that the sign-off command asks for. The run shared the machine with
  the top's ECO. ``signoff_vsi_channel_4`` measured 38.7 s on a less loaded
  machine, and the partition's ``make ci`` on a fresh clone beside this run
  50 s, so the 40 s holds only on a quiet machine.

Top (``signoff_vsi_top_5``)
---------------------------

::

   PASS  slack        39 of 39 items passed, 188 s
   PASS  clocks       16 of 16 items passed, 512 s
   PASS  routing      6 of 6 items passed, 657 s
   PASS  power        4 of 4 items passed, 800 s
   PASS  ir           2 of 2 items passed, 1250 s
   PASS  lvs          12 of 12 items passed, 1508 s
   PASS  drc          3 of 3 items passed, 1734 s
   PASS  mutants      2 of 2 items passed, 1846 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   figures: synth_cells=17778 die_area_um2=1.2443e+07 ... power_mw=194.19 period_ns=10 setup_slack_ns=0.58459 hold_slack_ns=0.0492 ...

- Setup +0.585 ns at slow (``res_tready`` to
  ``u_result_stream/res_tdata[12]``), hold +0.049 ns at fast (inside
  ``u_apb``).
- Clock slew at typical 141.46 ps at ``u_apb/request_wdata[2]`` against
  150 ps, port skew of ``clk`` 0.381 ns at slow against 0.5 ns. Worst signal
  slew 0.564 ns at ``u_integ/u_macro/A_DIN[3]`` against 0.595 ns.
- Power 194.2 mW, each partition counted with its own run's 41.82 mW. Static
  IR drop 0.152% on VSS and 0.123% on VDD against the top's 1.0% share.
- Die 12,443,123 um2 against the 12,450,000 um2 goal.
- Coverage 99.6% of lines and 98.4% of branches. Mutants 29 of 30 and 17 of
  20 caught, the survivors 31, 92 and 99 proved equivalent in
  ``runs/mutants_1.rst``. The top's four bench runs took 43 s together.

Own checks
----------

Run by ``make handoff`` and ``make own-checks`` at the end of the same
``make signoff``:

====================================== ================================================================
script                                 result
====================================== ================================================================
scan shift (``make scan-shift``)       ``scan: PASS`` on the partition (shift 79 s) and on the top
                                       with its partitions (shift 499 s)
flat timing (``make flat-timing``)     ``PASS`` in func and shift at slow and fast; worst setup
                                       +0.090 ns and worst hold +0.044 ns, both inside a partition
rule check (``make rules-check``)      ``rules: PASS`` on both final layouts and both abstracts;
                                       0 trunk pieces below Metal4 (444 trunk nets in the partition,
                                       293 at the top), 0 shapes within a reserved track's clearance,
                                       0 padding misses (6,137 and 3,503 padded instances)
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

   a. trunk nets: 444, wire segments, patches and vias: 13530, at a pin's own via stack: 8179
   a. trunk segments, patches and vias reaching below Metal4: 0, above Metal5: 0
   b. within the clearance of a reserved track (0.21 um, 0.24 um beside widths over 0.39 um): 0
   c. without a free site on each side: 0, unplaced or off a row: 0
   rules: PASS

The four-state check and the floorplan check are not part of ``make
signoff``. They ran in ``make ci`` on a fresh clone of 54c750f beside this
run (``runs/release_1.rst``).

Timing models of the top
------------------------

``scripts/timing_model_check.tcl`` compares the top's Liberty view of each
corner with the routed block at the block's ports. The slack differences,
view minus block, from ``build/timing_model/summary.txt``:

=============================== ========== ========== ========== ==========
class                           func slow  func fast  shift slow shift fast
=============================== ========== ========== ========== ==========
input setup                     +0.297     +0.152     +0.296     +0.152
input hold                      +0.360     +0.134     +0.360     +0.134
output setup                    +0.099     +0.033     +0.099     +0.033
output hold                     -0.095     -0.030     -0.095     -0.030
reset ``set_max_delay``         +3.193     +1.346     +7.853     +3.267
``clk`` maximum latency         -3.037     -1.410     -3.037     -1.410
=============================== ========== ========== ========== ==========

- The view is optimistic on inputs by up to 0.36 ns, because the 5% OCV
  derate of the block's SDC does not reach a setup or hold check arc of a
  Liberty model. The chip must add that margin at the block's inputs.
- The reset rows compare a ``set_max_delay -ignore_clock_latency`` bound,
  which the model folds into a setup arc with the capture latency. In
  ``shift`` the resets bypass the synchronizer, and the model, written in
  ``func``, has only the synchronizer's arc.
- The view's ``clk`` latency (2.379 ns at slow, as the comparison reads it
  through its wrapper) is far below the block's 5.416 ns, which counts the
  registers inside the partitions. The view's ``max_clock_tree_path`` arc is
  2.156 ns and lies below every register of the block
  (``runs/clock_latency_1.rst``). The chip must balance to the block's own
  latency.

The kit's DRC with a 0.2 um wire on each of the 751 reserved tracks of the
top was run on the top's final GDS beside the sign-off run, by
``make -f flow/rules.mk rules-drc`` with ``RULES_GDS`` set to that GDS. The
target ``make rules-drc-top`` was added afterwards and runs the same script
on the same file, outside the own checks because it takes about an hour::

   reserved wires: 751, 0.2 um wide at y = k x 2.1 um, x 0.0 to 7894.08 um
   metal1_pin_Offgrid           6656                          0
   reserved-track DRC: PASS (no marker at a reserved wire)

The only markers are ``metal1_pin_Offgrid`` on the SRAM macros' pins, which
the partition's run reports as well and which the added wires cannot cause.

Not run
-------

- The kit's extra DRC rules, at either level.
- A detailed route of a test top over the delivered LEF with a net on every
  reserved track.
