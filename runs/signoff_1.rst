First whole sign-off runs
=========================

Both levels were taken to GDS for the first time and judged by the whole
``signoff run`` at each level, with ``--record``:

* ``vsi_channel`` (run ``signoff_vsi_channel_1``): the database built at
  ee32615 (``make channel-final``, 8 threads, 46 min from global route to
  GDS, detailed route clean after the third pass), ``signoff run
  signoff/vsi_channel.toml -j 6 --record``.
* ``vsi_top`` (run ``signoff_vsi_top_1``): the database built with the same
  flow at b04a677 over the routed partition's abstract and Liberty views,
  ``signoff run signoff/vsi_top.toml -j 6 --record``.

What failed stands in ``signoff/pending`` with its figure. The figures below
are the runs' own lines.

Partition
---------

::

   PASS  bench        7 of 7 items passed, 129 s
   PASS  equiv        6 of 6 items passed, 194 s
   PASS  crossings    4 of 4 items passed, 213 s
   FAIL  electrical   18 of 19 items passed, 301 s
           fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   FAIL  slack        35 of 39 items passed, 312 s
           fail hold/func/fast_1p32V_m40C: -0.081243 ns (at least 0), u_engine.u_rotation_memory.macro_address[5]$_DFF_P_/Q to u_engine.u_rotation_memory.u_rotation.u_macro/A_ADDR[5]; 13 of 10781 endpoints miss, by 0.3488 ns in all
           fail hold/shift/fast_1p32V_m40C: -0.028999 ns (at least 0), u_engine.u_lanes.emit_samples[44]$_SDFFCE_PP0P_/Q to u_engine.u_project.buffered[0][44]$_DFFE_PP_/D; 2 of 10479 endpoints miss, by 0.0426 ns in all
   PASS  routing      6 of 6 items passed, 761 s
   PASS  clocks       10 of 10 items passed, 829 s
   PASS  lvs          12 of 12 items passed, 1912 s
   ERROR power        0 of 1 items passed, 2768 s
           error run: the workload test=workload fails on the final netlist: no verdict after 40 minutes
   PASS  gatesim      8 of 8 items passed, 4582 s
   PASS  rtl          6 of 6 items passed, 6061 s

Setup is met at every corner in both modes. The hold misses are few and small:
the clock tree and global-route repair held 0.05 ns of margin on estimated
wires, and extraction took it. Our own reports on the same database
(``scripts/clock_report.tcl``, ``scripts/sram_inputs.tcl``)::

   clock vsi_channel func slow: clk    register    5238    2.269    2.681    2.992    0.723
   clock vsi_channel func fast: clk    register    5238    1.038    1.232    1.398    0.360
   utilization vsi_channel: core 2349648 um2, cells 726656 um2, macros 614640 um2, 57.1% of the core
   SRAM inputs vsi_channel 6_final: 302 driven pins, 700 buffers and delay cells in front of them (494 delay cells), 4 pins with none, 826 tied pins

The plan expected about 430 driven SRAM inputs and 650 delay cells. Whole-word
writes leave 302, with 700 cells in front of them.

The workload run of the partition is 27 M cycles, and on the final netlist
it gave no verdict within the command's 40 minutes, so power and IR drop
could not be judged. A second run of these two checks alone, from a copy of
the configuration in ``build/`` whose power run is ``+test=full_scale`` (four
frames of constant full-scale rows, about 3 M cycles), gave::

   PASS  power        3 of 3 items passed, 524 s
   PASS  ir           2 of 2 items passed, 745 s
   figures: power_mw=40.283
   ir_drop_pct 0.155, internal 32.8 mW, switching 7.4 mW, clock 18.5 mW, macros 6.3 mW

That run keeps the engine busy all the time, so it is an estimate above the
real frame's average, and it stands in until the workload run fits.

Top
---

::

   PASS  bench        8 of 8 items passed, 118 s
   FAIL  crossings    2 of 4 items passed, 132 s
   FAIL  antenna      0 of 1 items passed, 434 s
           fail nets: 1 nets break an antenna rule: sts_pair_cycles[37] on Metal3 at place10408/A (ratio 333.72, at most 200.00)
   FAIL  electrical   10 of 19 items passed, 589 s
           fail slew/func/slow_1p08V_125C: 27 pins over; worst u_apb/_547_/B 3.015 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 9 pins over; worst place10188/X 744.8 fF (at most 600)
           fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[1], scan_out[2]
   FAIL  slack        36 of 39 items passed, 594 s
           fail setup/func/slow_1p08V_125C: -0.30257 ns (at least 0), u_registers/control[1]$_DFFE_PN0P_/Q to u_integrate/energy_term[18]$_SDFFCE_PP0P_/D; 28 of 5951 endpoints miss
           fail hold/func/fast_1p32V_m40C: -0.040635 ns (at least 0), scan_in[4] to u_chan0/scan_in[0]; 1 of 5942 endpoints miss
   PASS  routing      6 of 6 items passed, 1394 s
   PASS  clocks       16 of 16 items passed, 1428 s
   PASS  gatesim      8 of 8 items passed, 1683 s
   PASS  power        4 of 4 items passed, 2120 s
   PASS  ir           2 of 2 items passed, 2345 s

The IR drop at the top is 0.12% on VDD and 0.16% on VSS, against its share of
1.0%. The crossings failed on the APB bridge, whose crossings were not yet
listed, and on ``rst_n``, which the partitions synchronize inside. The
configuration now names each with its scheme, and ``penable``, which the
setup-phase slave does not read, under ``[[allow]]``. A run of those two
checks alone on the same database (``--only crossings,structure``) then
passed 9 of 9 and 7 of 7. The setup miss is the deep timer and ready logic
of ``u_integrate`` that the placement already showed.

Clock reports of the top::

   clock vsi_top func slow: pclk   register      91    0.651    0.703    0.754    0.103
   clock vsi_top func slow: clk    register    2666    3.610    3.844    4.519    0.908
   clock vsi_top func slow: clk    partition      4    1.901    2.139    2.372    0.471
   clock vsi_top func slow: clk    macro          3    1.871    1.918    1.979    0.108
   utilization vsi_top: core 12085649 um2, cells 377691 um2, macros 10018163 um2, 86.0% of the core

The partitions' clock pins are reached at 1.90 to 2.37 ns and their own trees
add 2.07 to 2.82 ns (slow view), so their registers see the clock at about
4.0 to 5.2 ns against 3.6 to 4.5 ns for the top's own. The tree builder
balanced the partitions only in part.

State at this record
--------------------

Later lines of the runs: the partition's ``mutants`` passed 2 of 2 (7,109 s)
and ``rtl`` 6 of 6, the top's ``rtl`` 6 of 6. The top's ``lvs`` passed 12 of
13 items, and the thirteenth (``inside/vsi_channel``) waits for the partition's
own run to pass. The kit's DRC deck was still running at both levels when this
record was written (the partition's extra decks past 80 minutes, the top's
just started), so ``drc``, ``levels``, ``goals`` and ``record`` have no verdict
here, the runs have no final line, and ``runs/signoff.csv`` was not written.
They are the first thing to read on the next pass.
