Whole sign-off runs on the ECO databases
========================================

Both levels were judged by the whole ``signoff run`` with ``--record`` on the
``eco`` databases built at 76ddebc (``make channel-eco``, ``make top-eco``,
``runs/eco_1.rst``), with ``patience = 3`` and the kit's main DRC rules
(``[decks] extra_rules = false``, as a release of over 10,000 cells runs them):

* ``signoff_vsi_channel_2``: ``signoff run signoff/vsi_channel.toml -j 4 --record``
* ``signoff_vsi_top_2``: ``signoff run signoff/vsi_top.toml -j 4 --record``,
  started 22 minutes after the partition's run, beside it.

``--record`` writes each run's figures to ``runs/signoff.csv``, which is
committed as the command wrote it.

A whole run of the ``base`` partition database (``-D variant=base``, run
``signoff_vsi_channel_base``) finished first and gave the verdicts that the
first runs lacked: DRC clean (main rules), power 41.78 mW on the 36-frame
workload (about 60 minutes of simulation, within the raised time limit), IR
drop 0.157%. It ended ``SIGNOFF FAIL`` only on its stale pending rows for power
and IR, besides the hold and port-buffer misses that the ECO then repaired.

Partition
---------

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 16 s
   PASS  structure    6 of 6 items passed, 40 s
   PASS  antenna      1 of 1 items passed, 128 s
   PASS  equiv        6 of 6 items passed, 182 s
   PASS  placement    3 of 3 items passed, 188 s
   PASS  crossings    4 of 4 items passed, 200 s
   PASS  grid         7 of 7 items passed, 226 s
   PASS  bench        7 of 7 items passed, 266 s
   PASS  coverage     3 of 3 items passed, 300 s
   PASS  lvs          12 of 12 items passed, 2622 s
   PASS  drc          3 of 3 items passed, 3125 s
   PASS  electrical   19 of 19 items passed, 3298 s
   PASS  parasitics   3 of 3 items passed, 3301 s
   FAIL  slack        38 of 39 items passed, 3310 s
           fail hold/func/fast_1p32V_m40C: -0.011737 ns (at least 0), u_engine.u_lanes.emit_samples[14]$_DFFE_PP_/Q to u_engine.u_window.u_bank0.u_macro/A_DIN[14]; 1 of 10781 endpoints miss, by 0.01174 ns in all
   PASS  corners      12 of 12 items passed, 3315 s
   PASS  exceptions   3 of 3 items passed, 3719 s
   PASS  clocks       10 of 10 items passed, 3720 s
   PASS  constrained  19 of 19 items passed, 3720 s
   PASS  sdc          20 of 20 items passed, 3721 s
   PASS  macros       15 of 15 items passed, 3855 s
   PASS  routing      6 of 6 items passed, 4182 s
   PASS  gatesim      8 of 8 items passed, 4455 s
   PASS  power        3 of 3 items passed, 4722 s
   PASS  rtl          6 of 6 items passed, 4875 s
   PASS  ir           2 of 2 items passed, 4926 s
   PASS  mutants      2 of 2 items passed, 6453 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL vsi_channel (not signed off): 28 passed; failed: slack

Every check but ``slack`` passes, DRC and LVS included. The one miss is hold at
the fast corner on bank 0 ``A_DIN[14]`` (-0.012 ns). The ECO repaired hold to
+0.050 ns in its own timing and then buffered 13 nets for slew on placement
estimates, one of them on this path. Setup is +0.192 ns. Power is 41.81 mW,
IR drop 0.12% (VDD) and 0.16% (VSS) against the partition's 2.0%.

Top
---

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  equiv        6 of 6 items passed, 42 s
   PASS  structure    7 of 7 items passed, 49 s
   PASS  bench        8 of 8 items passed, 288 s
   PASS  crossings    9 of 9 items passed, 331 s
   PASS  coverage     3 of 3 items passed, 635 s
   PASS  placement    3 of 3 items passed, 691 s
   PASS  parasitics   3 of 3 items passed, 870 s
   FAIL  electrical   15 of 19 items passed, 870 s
           fail slew/func/slow_1p08V_125C: 3 pins over; worst u_apb/_439_/B 2.568 ns (at most 2.507), ANTENNA_38/A 2.568 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_integ/u_macro/A_DOUT[27] 67.68 fF (at most 64)
   PASS  slack        39 of 39 items passed, 876 s
   PASS  corners      12 of 12 items passed, 882 s
   PASS  grid         7 of 7 items passed, 895 s
   PASS  antenna      1 of 1 items passed, 1097 s
   PASS  gatesim      8 of 8 items passed, 1343 s
   PASS  constrained  19 of 19 items passed, 1511 s
   PASS  clocks       16 of 16 items passed, 1511 s
   PASS  exceptions   3 of 3 items passed, 1512 s
   PASS  sdc          21 of 21 items passed, 1528 s
   PASS  power        4 of 4 items passed, 1536 s
   PASS  routing      6 of 6 items passed, 1559 s
   PASS  macros       15 of 15 items passed, 2889 s
   OPEN  lvs          12 of 13 items passed, 2916 s
   PASS  ir           2 of 2 items passed, 3004 s
   PASS  rtl          6 of 6 items passed, 4683 s
   PASS  mutants      2 of 2 items passed, 8102 s

Setup and hold are met in both modes at every corner. Power is 27.2 mW, in
which the partitions count only with what their Liberty views state, and IR
drop 0.12% (VDD) and 0.16% (VSS) against the top's 1.0%. The three slew misses
lie on one ``u_apb`` net that got an antenna diode (``ANTENNA_38``) after the
ECO's last slew pass, and the capacitance miss is a second ``u_integ`` SRAM
output. The inside-partition LVS item is open because the partition's run had
not ended when the top's LVS was judged, and it did not pass.

Own checks on the same databases
--------------------------------

* Scan shift (``make scan-shift``): ``scan: PASS`` on both final netlists
  (partition 244 s, top with four partition netlists 922 s).
* Rule check: ``runs/rules_check_2.rst``. Flat timing: ``runs/flat_timing_2.rst``.
* Clock and SRAM-input reports (``make clock-reports``)::

   clock vsi_channel func slow: clk    register    5238    2.270    2.681    2.987    0.716
   clock vsi_channel func fast: clk    register    5238    1.038    1.232    1.394    0.356
   utilization vsi_channel: core 2349648 um2, cells 728258 um2, macros 614640 um2, 57.2% of the core
   SRAM inputs vsi_channel 6_final: 302 driven pins, 762 buffers and delay cells in front of them (518 delay cells), 4 pins with none, 826 tied pins
   clock vsi_top func slow: clk    register    2666    3.606    3.840    4.515    0.908
   clock vsi_top func slow: clk    partition      4    1.895    2.135    2.368    0.473
   utilization vsi_top: core 12085649 um2, cells 378736 um2, macros 10018163 um2, 86.0% of the core

* ``make handoff`` wrote every view, the four SDCs with their port budgets
  resolved (222 at the partition, 594 at the top).

Not finished at this record
---------------------------

The top's DRC deck was still running when this record was committed, so the
top run has no final line yet, and its ``drc``, ``levels`` and ``goals`` have
no verdict here. ``levels`` will fail, since the partition's run is not PASS.
