Release 1.1: the sign-off runs of 8a6ad1f and 1c5029f
=====================================================

The flow of a21131d (the top's south pins beside ``u_image`` with a soft
placement blockage under it, and the top's ECO buffering every net within 10%
of a slew or capacitance limit, ``runs/three_lanes_2.rst``) had its first
full run at 8a6ad1f, whose later commits change only records and documents.
The RTL is that of be77225. Each run is one ``make signoff
SIGNOFF_FLAGS=--record`` from a fresh clone with the locked limits beside it
and an empty ``build/``, on 15 cores.

Run of 8a6ad1f
--------------

From 01:15 to 03:58 on 2026-12-26, without a stop::

   SIGNOFF PASS vsi_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS vsi_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   timing_model: most optimistic port 0.0126 ns (func slow scan_in[0] input setup rise clk), FAIL (10 problems, ...)
   own check timing-model FAILED

Both levels passed sign-off, and every own script passed but the view check
(``make timing-model``): the top's hand-off Liberty views read the setup of
``scan_in[0]`` up to 12.6 ps optimistic at slow (9.3 at typical, 5.6 at fast),
against the check's 5 ps. These are ``signoff_vsi_channel_8`` and
``signoff_vsi_top_8`` in the runs table.

Figures
~~~~~~~

========================================= ======================== ========================
figure                                    vsi_channel              vsi_top
========================================= ======================== ========================
setup, slow corner with OCV               +0.129 ns                +0.438 ns
hold, fast corner                         +0.041 ns                +0.083 ns
port-register clock spread (slow, clk)    0.319 ns (at most 0.5)   0.430 ns (at most 0.5)
clock slew at typical                     114 ps                   76 ps
die                                       1680.00 x 1421.70 um     7813.44 x 1576.26 um
die area                                  2,388,456 um2            12,316,013 um2
cells after synthesis                     38,927 (30,834 logic)    17,778 (16,315 logic)
placed cells                              43,314                   23,626
cell area                                 720,720 um2              379,874 um2
power at typical                          39.51 mW                 184.5 mW
static IR drop                            0.129%                   0.145%
DRC (the kit's main rules), LVS           clean                    clean
antenna, routing rules                    0 nets, 0 violations     0 nets, 0 violations
lines and branches                        99.2% and 98.1%          99.7% and 98.4%
mutants caught, all and control           29 of 30, 19 of 20       29 of 30, 17 of 20
bench runs (``rtl_simulation_s``)         49.5 s (against 40 s)    52.1 s
========================================= ======================== ========================

- The partition's database is the one of the runs of 66701b9 and 7fa5c07
  (cell area 720,720 um2, the same slacks and paths); its flow has not changed
  since. Its worst setup path runs from ``bank0_word[3]`` into lane 0's
  partial product; its worst hold is at ``prof_tdata[31]``.
- The top's figures equal those of the top-only trial of a21131d to the
  last digit (setup 0.43804 ns, hold 0.08346 ns, port skew 0.42985 ns): the
  flow repeats at its fixed thread counts. The top's worst setup path runs
  from ``u_registers/control[2]`` to ``u_integrate/energy_term[0]``, its worst
  hold is inside ``u_backproject``. The port-register clock spread is on
  ``u_registers/pair_cycles[37]`` (4.40 ns against a mean of 3.97 ns).
- Workload figures of the partition: ``FIGURE lanes 3``, 257 pair cycles
  (771 pair-lane cycles against 800), a sweep of 518,112 cycles, a frame
  overhead of 560,884 cycles, four sweeps and the overhead 2,633,332 cycles
  against 12,500,000.
- Mutant survivors, the same in the runs of 66701b9 and 7fa5c07: partition 8
  (all) and 110 (control), top 32 (all) and 92, 99 and 106 (control). Top 32
  is ``step[1]`` stuck at 0 in ``head_p`` of ``u_chan1``'s sequencer, the
  place of the four-lane draw's mutant 31; the proof ``tests/mutants/p31``
  answers it and passed on the three-lane RTL (``runs/mutants_2.rst``). The
  record of 66701b9 (``runs/three_lanes_1.rst``) left top 32 out of its list
  of survivors. The others are answered by the proofs ``p8``, ``p110``,
  ``p92``, ``p99`` and ``p106`` of the same record.
- The partition bench's three runs took 49.5 s against 40 s; this stays a
  listed miss.

Own checks
~~~~~~~~~~

In the same run, after both sign-offs, ``make handoff`` and ``make
own-checks`` on the ``eco`` databases (excerpts of the log)::

   scan: icarus build 3 s, shift 61 s
   scan: PASS
   scan: icarus build 13 s, shift 323 s
   scan: PASS
   flat func slow setup all 0.129 ns (u_chan0/u_engine.u_lanes.g_lane[0].partial_high[23]$_DFF_P_/D from u_chan0/u_engine.u_window.bank0_word[3]$_DFF_P_/Q) 0 failing
   flat func slow PASS
   flat func fast hold all 0.044 ns (u_chan3/u_bandpass.eng_tvalid$_DFFE_PN0P_/SCD from u_chan3/u_bandpass.scaled[5]$_DFF_P_/Q) 0 failing
   flat func fast PASS
   flat shift slow PASS
   flat shift fast PASS
   rules: PASS            (four times: both layouts, both abstracts)
   rules fault: PASS (every planted fault was reported)
   reserved-track DRC: PASS (no marker at a reserved wire)
   clock vsi_top func slow: clk    register    2666    3.703    3.893    4.332    0.629
   clock vsi_top func slow: clk    partition      4    1.873    2.098    2.313    0.440
   timing_model: most optimistic port 0.0126 ns (func slow scan_in[0] input setup rise clk), FAIL (10 problems, ...)
   own check timing-model FAILED
   antenna PASS: 303 signal pins of build/handoff/vsi_top/vsi_top.lef match the database
   antenna FAIL: clk has no ANTENNAGATEAREA, the database gives 2.9016      (the planted fault, caught)

The reserved-track DRC of the own checks is the partition's; the top's copy
(``make rules-drc-top``, about an hour) is not one of them, and was run
beside, on this run's top GDS (below).

The view check's miss
~~~~~~~~~~~~~~~~~~~~~

``scan_in[0]`` has no buffer at its pin: its first load is a hold delay cell
(``hold12024``) at (3158.88, 30.24) um, 1.2 mm west of the pin at
(4360.70, 0), half way to the scan flop of ``u_link0`` that it feeds, at
(1955.04, 60.48) um. The port net holds 117.9 fF of wire. The flat block, with the hand-off SDC's driver
(``sg13g2_buf_4``), puts the data at the delay cell's input 0.1784 ns after
the input delay; the view, whose pin is one lumped 0.1205 pF, gives 0.1558 ns.
The view's check arcs counted from the port's first load, so the chip's
session missed the 22.6 ps by which the routed net slows the driver; less the
view's 10 ps guard, 12.6 ps optimistic. The other ports' nets are short
(``scan_in[1]`` 44.5 fF, most under 10 fF).

At 1c5029f the top's view writer (``scripts/timing_view.tcl``) times the raw
view alone in one more session, each data port driven as the SDC drives it,
and adds the difference between the block's driver delay and the view's to
the setup arc where the block's is longer, and to the hold arc where the
view's is longer: pessimistic only. It corrected 203 ports, at most 22.6 ps
(``scan_in[0]``, slow; 19.3 ps typical, 15.6 ps fast). The partition's views,
which the top's flow reads, are left as measured, since the chip through them
is timed flat by the flat-timing check; rewritten with the new script on this
run's databases they are byte-equal to the run's. The top's six views
rewritten on this run's databases pass the view check::

   timing_model: most optimistic port 0.0003 ns (shift slow res_tdata[19] output setup rise clk), PASS

and every input setup arc now reads exactly the guard, 10 ps, pessimistic.
The layout was not changed: a hold cell this far from its pin is legal, meets
every limit, and leaves the integrator's driver 0.12 pF to drive.

Release runs
~~~~~~~~~~~~

``signoff run --release`` at both levels, in the same clone on the run's
databases, each with its own ``--out``, started at 03:15 while the own checks
ran::

   SIGNOFF PASS vsi_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS vsi_top: 31 passed; not applicable: frozen, rebuilt, faults

Both pass with nothing open (``release_vsi_channel_4``, ``release_vsi_top_3``);
``record`` passes in both, against the figures that the run recorded.

The top's reserved-track DRC
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make -f flow/rules.mk rules-drc-top`` in the same clone, on this run's
top GDS, from 04:13::

   reserved wires: 751, 0.2 um wide at y = k x 2.1 um, x 0.0 to 7813.44 um
   rule                      markers  Metal5 at a reserved wire
   metal1_pin_Offgrid           6656                          0
   reserved-track DRC: PASS (no marker at a reserved wire)

43 minutes. The only markers are the SRAM pins' ``metal1_pin_Offgrid``, as at
1.0.1.

Run of 1c5029f
--------------

From 04:13 to 07:10 on 2026-12-26, without a stop, on the same machine
while the release runs and the top's reserved-track DRC of 8a6ad1f's run and
a CI run of 1c5029f took some of its cores::

   SIGNOFF PASS vsi_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS vsi_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   view vsi_top_func_slow: driver delay into the routed port net over the lumped pin: 203 ports, at most 0.0226 ns (scan_in[0])
   scan: PASS            (partition and top netlists)
   flat func slow PASS
   flat func fast hold all 0.044 ns (u_chan3/u_bandpass.eng_tvalid$_DFFE_PN0P_/SCD from u_chan3/u_bandpass.scaled[5]$_DFF_P_/Q) 0 failing
   flat func fast PASS
   flat shift slow PASS
   flat shift fast PASS
   rules: PASS            (four times: both layouts, both abstracts)
   rules fault: PASS (every planted fault was reported)
   reserved-track DRC: PASS (no marker at a reserved wire)
   timing_model: most optimistic port 0.0003 ns (shift slow res_tdata[19] output setup rise clk), PASS
   antenna PASS: 303 signal pins of build/handoff/vsi_top/vsi_top.lef match the database
   antenna FAIL: clk has no ANTENNAGATEAREA, the database gives 2.9016      (the planted fault, caught)

``make signoff`` ended with status 0: both sign-offs and every own script
passed, ``make handoff``, ``make timing-model`` and ``make antenna-check``
included.

These are ``signoff_vsi_channel_9`` and ``signoff_vsi_top_9``, the sign-off
run of release 1.1; ``runs/signoff.csv`` is the file that it recorded. Its
databases are those of 8a6ad1f's run: the final DEF and netlist of each level
have the same MD5 sums, and ``strmcmp`` finds no difference between the two
runs' final GDS files at either level (it does find one between the
partition's ``eco1`` and ``eco`` GDS, so it is not blind). Every figure of the
table above holds for this run, with one exception: the partition bench's
three runs took 70.0 s of processor time on the loaded machine (49.5 s in
8a6ad1f's run).

Release runs on this run's databases, started as each level's sign-off
ended::

   SIGNOFF PASS vsi_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS vsi_top: 31 passed; not applicable: frozen, rebuilt, faults

Both pass with nothing open (``release_vsi_channel_5``, ``release_vsi_top_4``).


Not done
--------

- The port-register clock spread was not traced to its cause. It stays
  within its limit (0.430 ns against 0.5) with less margin than the
  partition's; it was 0.583 ns in the run of 7fa5c07, whose top was placed
  differently. Read in 8a6ad1f's sign-off timing: the latest of the 61
  port registers, ``u_registers/pair_cycles[37]`` (4.40 ns against a mean of
  3.97), is a port register only through its scan input, fed from
  ``scan_in[2]``: the scan chains' first and last flops count as port
  registers, wherever the stitching put them.
- The partition bench's three runs take 49.5 s (8a6ad1f's run) and 70.0 s
  (1c5029f's, on a loaded machine) against 40 s, as in every three-lane run;
  the bench was not made faster.
- The top's reserved-track DRC (``make rules-drc-top``) is not one of the own
  checks of ``make signoff``; it was run beside, on 8a6ad1f's top GDS, which
  equals 1c5029f's.
- ``hold12024`` stays 1.2 mm from its pin: the layout was not changed for the
  view check's miss, only the view writer.
- Carried over from 1.0.1: the kit's extra DRC rules were not run, no test top
  was routed over the delivered LEF, the views hold for the platform's
  Liberty 0.1.3, the LEF has no ``ANTENNAPARTIALMETALAREA``.
