Scan shift simulation of both levels
====================================

We flushed a pattern through every scan chain of the stitched netlists, up to
the routed netlists of both levels, with ``tests/scan/run.sh``. The flow
stitches the chains after global placement since commit 78739b1. The chain
lengths are traced in each netlist by ``tests/scan/chains.py``, which walks
back from ``scan_out[i]`` through buffers, inverters and the scan flops'
``SCD`` pins to ``scan_in[i]``. The testbench
``tests/scan/scan_tb.sv`` then shifts at 25 MHz with ``scan_mode``,
``scan_en``, ``rst_n`` and ``presetn`` high. Each chain gets a 0011 background
with inverted marker bits whose spacing grows by one, a pattern of chain length
plus 64 bits, and the pattern must come out of ``scan_out[i]`` after exactly
the traced number of cycles. The bench reports the delay at which it finds the
whole pattern as the measured length.

The cells are modelled from the kit's typical Liberty by ``tests/scan/cells.py``
(functions, ``ff`` and ``latch`` groups, and the clock gate's
``latch_posedge_precontrol`` behaviour). Flop outputs move 100 ps after the
clock edge. The SRAM macros use the kit's Verilog models with ``FUNCTIONAL``
defined. They are outside the chains and disabled by ``scan_en``. The runs
below used Icarus Verilog 13, which is four-state and so shows an X at
``scan_out``.

Results
-------

Every run ended with ``scan: PASS``. The netlists are named by their file
times, since the flow overwrote them several times during this work. Databases are written out
with ``write_verilog`` by ``run.sh`` before the trace. The two routed rows come
from ``make -f flow/scan.mk scan-shift``, which took 19 min 33 s for both
levels and ended with::

   shift: chain 3 netlist 91 measured 91 pass
   shift: chain 19 netlist 1310 measured 1310 pass
   SHIFT PASS
   scan: icarus build 27 s, shift 923 s
   scan: PASS

=============================================== ========================= ============ =========
netlist                                         chains 0 to 3             shift time   verdict
=============================================== ========================= ============ =========
partition ``3_place.odb`` (21:33)               1309, 1310, 1309, 1310    161 s        pass
partition ``4_cts.odb`` (21:35)                 1309, 1310, 1309, 1310    136 s        pass
partition ``4_cts.odb`` (22:51)                 1309, 1310, 1309, 1310    207 s        pass
partition ``6_final.v`` (00:12)                 1309, 1310, 1309, 1310    193 s        pass
top ``3_place.odb`` (21:52) on partition 21:33  888, 889, 889, 91         768 s        pass
top ``4_cts.odb`` (00:35) on partition final    888, 889, 889, 91         857 s        pass
top ``6_final.v`` (01:22) on partition final    888, 889, 889, 91         923 s        pass
=============================================== ========================= ============ =========

At the top, chains 4 to 19 run through ``u_chan0`` to ``u_chan3`` in order,
four chains each, with the partition's lengths 1309, 1310, 1309 and 1310. They
hold no top flops. Chain 3 holds the 91 pclk flops (89 in ``u_apb`` and 2 in
``u_apb_reset``). All 5,238 scan flops of the partition and all 23,709 of the
linked top are in exactly one chain, and none is left without its scan twin.

The routed partition puts 44, 73, 48 and 43 buffers or inverters on chains 0
to 3. None of the chains is inverted. At the routed top, chain 3 passes 183
buffers for its 91 flops, against 35 to 53 on chains 0 to 2, and chains 4 to
19 count up to four more than the partition alone because the top buffers
the partitions' scan pins.

Before the flow stitched, the bench was brought up on scratch copies of the
synthesis netlists, stitched in file order under ``build/scan/dev/``. They
passed with 1310, 1310, 1309 and 1309 in the partition and 889, 889, 888 and 91
at the top. ``run.sh`` builds the bench in 5 to 31 s. The top takes 13 to
16 min of shift on one thread for 2,748 cycles.

Failing inputs
--------------

Each fault was made in a copy of the placed partition's netlist under
``build/scan/bad/``. Every run exited with status 1 and ``scan: FAIL``.

====================================================== ===============================================================================
fault                                                   message
====================================================== ===============================================================================
``SCD`` of a chain 1 flop disconnected                  ``chains: FAIL chain 1: \u_engine.u_project.norm0[39]$_DFFE_PP_/SCD (sg13g2_sdfrbpq_1) is unconnected``
                                                        ``shift: chain 1 netlist -1 measured -1 FAIL, no length from the netlist, X at scan_out[1] in cycle 1310``
``SCD`` of a chain 0 and a chain 2 flop swapped         ``chains: FAIL chain 0: reaches port scan_in[2] after 1509 flops``
``SCD`` of two chain 3 flops, 10 apart, swapped         ``chains: FAIL scan flops outside every chain`` (10 flops in a loop, chain 3 traced and shifted as 1300)
``SCE`` of a chain 2 flop disconnected                  ``shift: chain 2 netlist 1309 measured -1 FAIL, pattern not seen, X at scan_out[2] in cycle 1309``
====================================================== ===============================================================================

A swap inside one chain leaves a shorter chain that shifts correctly, so the
trace fails any scan flop that is outside every chain. An open ``SCE`` is not
seen by the trace, and only the simulation catches it.

Models and simulators
---------------------

The kit's own cell models (``sg13g2_stdcell.v`` with its UDPs) were run once
in Icarus on the partition's clock-tree netlist. They lose bits, and the
pattern arrives after 1277, 1261, 1273 and 1289 cycles instead of 1309 and
1310, because the flops behind clock buffers see the edge after their
neighbours' outputs have already changed. The Liberty models with the 100 ps
output delay do not have this race.

``SCAN_SIMULATOR=verilator`` runs the same bench in Verilator 5.046. On the
routed partition it passed with a build of 448 s and a shift of 17 s. It is
two-state and cannot show an X, so Icarus is the default.

Not run
-------

* The shift is zero-delay. Setup and hold on the scan paths are left to the
  shift-mode timing reports.
* Capture (``scan_en`` low) and the clock gates' functional enable were not
  simulated.
