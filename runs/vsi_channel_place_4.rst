vsi_channel placement 4
=======================

This run (repository at c377a9a, RTL commit 09a57c3, ``make -f flow/flow.mk
channel-abstract``) took the partition from synthesis through detailed
placement in 3 min 32 s at 4 threads, then wrote the placed abstract and the
three timing views into ``build/vsi_channel/abstract``. Scan flops, the four
RTL clock gates, 5% derates and the uncertainties are in. Clocks are ideal,
parasitics are estimated from placement, and both modes are timed at the slow
corner in sessions of their own (``flow/vsi_channel/timing.tcl``).

From ``build/vsi_channel/placed_timing_func.log`` and ``_shift.log``::

   placed func slow: worst setup slack -0.120 ns, TNS -0.120 ns, worst hold slack -0.615 ns
   placed shift slow: worst setup slack 16.817 ns, TNS 0.000 ns, worst hold slack 0.406 ns

============================== ====================
figure                         value
============================== ====================
die                            2058.24 x 1176.00 um
placed cells (no macros)       43,992
cell area                      666,732 um2
utilization, unpadded          54.5%
global placement overflow      0.099
detailed placement             0 overlaps, 0 padding violations
slew, capacitance, fanout      no violators
============================== ====================

The worst setup paths all end in the lanes (``u_engine.u_lanes``):

======== ======= ====== ==================================================== ==================================================
slack ns arrival levels start                                                end
======== ======= ====== ==================================================== ==================================================
-0.120   9.487   34     ``g_lane[3].x_choice[0]``                            ``g_lane[2].partial_high[19]``
0.012    9.223   35     ``g_lane[3].x_choice[0]``                            ``g_lane[2].partial_high[20]``
0.131    9.206   42     ``u_sequencer.newest_row[5]``                        ``g_lane[3].partial_low[21]``
0.141    9.184   42     ``reduce_3``                                         ``total_gamma[34]``
======== ======= ====== ==================================================== ==================================================

Levels count the cell outputs from the launching flop's Q to the endpoint,
placement buffers included. The first path spends 1.8 ns in the fan-out of
``x_choice`` (three placement buffers) before a chain of 16 XOR and NAND
stages. These paths are longer than the 25 to 30 levels that the RTL aims at.

The hold figure is that of ideal clocks before the tree. The SRAM input holds
make it, and the hold delay cells come after clock tree synthesis.

Earlier placements of the day, on older RTL, gave -2.033 ns (run 1, see
``vsi_channel_place_1.rst``), +0.001 ns (run 2) and -0.595 ns (run 3). The
picture of this run is ``vsi_channel_placed.png``.

The rule procedures in ``flow/common/rules.tcl`` were run on the placed
database: all 6,137 instances of the 21 padded masters have a free site on each
side, and no grid shape lies within the clearance of a reserved track. In the
abstract, none of the 2,240 Metal5 obstruction strips lies within the
clearance (0.21 um) of a minimum-width wire on a reserved track, and no pin is
on Metal5.

Not checked here: routing, the clock tree, hold at the fast corner and the
rule that clock trunks stay on Metal4 and Metal5, which only the routed
database can show.
