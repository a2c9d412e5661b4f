Sign-off of release 1.2.3
=========================

Release 1.2.3 (commit c73cd94) changes one step of the top's flow. Each clock
input (``clk``, ``pclk``) drives one ``sg13g2_buf_16``, placed in the row
next to its pin after global placement (``flow/vsi_top/post_global_place.tcl``,
CLOCK PORT BUFFERS), and the tree builder starts each tree behind it. The RTL,
constraints, floorplan and partition are those of release 1.2.2. One
``make signoff SIGNOFF_FLAGS=--record`` ran from a fresh clone of c73cd94
with an empty ``build/`` on 15 cores (14:27 to 18:05) and ended
``SIGNOFF PASS`` at both levels (``signoff_vsi_channel_13``, 29 checks, and
``signoff_vsi_top_13``, 30 checks). No metal-only ECO or patch was used: the
two ECO passes of each level are stages of the flow and ran inside that run.

Cause
-----

In the run of c5b14ec (``runs/signoff_6.rst``) the view check failed on the
``clk`` clock-tree figures of the slow views, up to 50.97 ps outside the
registers' latencies against its 50 ps bracket. A probe on that run's flat
block at slow, with the SDC's ``sg13g2_buf_4`` on ``clk``, read:

================================== ===================================================
item                               c5b14ec
================================== ===================================================
``clk`` port net                   1,213 um, 139.8 fF of wire, 0.169 to 0.174 pF in all
loads                              ``delaybuf_0_clk`` 98 um from the pin, the tree's
                                   root ``clkbuf_0_clk`` at (3871, 730) um
view pin, lumped load              arrival 0.197 ns, transition 0.290 ns (rising)
block, at the two loads            arrival 0.182 and 0.219 ns, transition 0.284 and
                                   0.306 ns
================================== ===================================================

The view's tables are timed with an ideal edge at the pin, where the lumped
pin and the routed net agree. With a real driver they do not: the routed
net's resistance shields most of its capacitance, so the driver is faster on
the block's net than on the view's lumped pin, and the block's registers see
the clock up to 41 ps earlier than the view counts from its pin arrival. The
writer moves each table the pessimistic way until it covers the block at the
SDC's driver, and with the 10 ps guard the figures at the two ideal-edge
boundaries then lay 50 to 51 ps outside.

The fix removes the cause rather than the figure: with a buffer at each clock
pin the port net is short, its lumped capacitance is what a driver sees, and
the long wire to the tree's root is inside the block behind the buffer. The
data inputs have had the same arrangement since release 1.2. The check's bar
and the writer's guard are unchanged.

====================================== ================== ==================
item                                   1.2.2 (c5b14ec)    1.2.3 (c73cd94)
====================================== ================== ==================
``clk`` port net, wire                 1,213 um           23 um
``pclk`` port net, wire                379 um             22 um
SDC driver's transition at the clock   0.110 to 0.303 ns  0.021 to 0.057 ns
pins, all corners
largest move of a clock-tree table     41.0 ps            8.4 ps
largest move of a check table          40.2 ps            7.7 ps
largest move of an output table        42.2 ps            8.0 ps
====================================== ================== ==================

The tree builder reports ``Net "clk" has 1 sinks. Skipping...`` and builds
the macro and register trees on ``clock_port0_net`` as it built them on
``clk`` before (7 macro sinks, 2,668 register sinks).

Figures
-------

=========================================== ======================== ========================
figure                                      1.2.2 (c5b14ec)          1.2.3 (c73cd94)
=========================================== ======================== ========================
setup, slow, partition and top              +0.083 and +0.308 ns     +0.083 and +0.384 ns
hold, partition and top                     +0.032 and +0.055 ns     +0.032 and +0.080 ns
cells after synthesis, partition and top    38,924 and 17,678        38,924 and 17,678
placed cells, partition and top             43,858 and 23,796        43,858 and 23,856
hold buffers of the top's clock-tree step   595                      878
utilization, partition and top              57.8% and 86.0%          57.8% and 86.0%
power at typical, partition and top         39.88 and 186.5 mW       39.88 and 186.5 mW
static IR drop, partition and top           0.131% and 0.162%        0.131% and 0.172%
clock slew at typical, partition and top    98 and 65 ps             98 and 75 ps
port-register spread at slow, top           0.176 ns                 0.172 ns
SRAM data output load at slow, top          52.5 fF                  53.2 fF
trunk nets, partition and top               459 and 289              459 and 291
router violations, DRC and LVS              none                     none
=========================================== ======================== ========================

The partition's databases (``6_final.odb``, ``.def`` and ``.v`` of ``eco``)
are those of the run of c5b14ec byte for byte, and its figures are the same.
The top gains two trunk nets (each clock pin's short net and the buffer's
output). Its hold buffers grew by 283 in the clock-tree step, where the tree
now starts from a ``buf_16`` instead of the SDC's driver, and neither this
nor the +0.076 ns of setup was traced to its paths.

Own checks
----------

The own checks of the same run, on the ``eco`` databases, all pass:

- Scan shift simulation of both final netlists, 4 partition chains and 20
  chip chains: PASS.
- Flat timing of the chip, both modes at slow and fast: PASS. Setup at slow
  +0.083 ns, hold at fast +0.042 ns inside a partition, +0.080 ns in the
  top and +0.193 ns from the top into a partition.
- Rule check of both layouts and both abstracts: PASS (top: 291 trunk nets,
  none below Metal4), and every planted fault reported. The partition's
  reserved-track DRC: no marker at a reserved wire.
- Table port check on the RTL and the top's final netlist (84 registers
  reach the macro's inputs): PASS, plant reported.
- Clock and SRAM-input reports, view pairs, antenna check (2,837 top and
  1,239 partition figures, both plants rejected): PASS.
- Chip trial: 751 of 751 tracks, 751 nets across the block, 303 of 303
  pins, no violation, and ``track_375`` named with the track closed (140 s).
- Antenna proof: the kit's deck flags ``scan_in[14]`` at 125% (ratio 241.89
  by the figures, 243.08 by the deck) and not ``paddr[0]`` at 80% (166.50 by
  the figures), 1,818 s for the deck.
- View check (``make timing-model``): PASS. Every port figure of the pair, in
  both read orders, reads between 1 and 18 ps less slack than the flat block
  (1 to 50 ps at 1.2.2). The clock-tree figures lie 10 to 18 ps outside the
  registers' latencies (10 to 51 ps), inside the 50 ps bracket. Each single
  file's stated side is at most 0.116, 0.099 and 0.101 ns optimistic at
  slow, typical and fast, against its comment's 0.1214, 0.1023 and 0.1011 ns.
  Both plants are rejected by port name (18 and 12 figures).

At slow, with ``sg13g2_buf_4`` on the clock pins, the views read ``clk``
from 1.617 to 5.621 ns and ``pclk`` from 0.589 to 0.743 ns, and the
registers' own latencies are 1.632 to 5.609 ns and 0.604 to 0.731 ns
(1.728 to 5.715 ns and 0.573 to 0.696 ns at 1.2.2). ``clk`` arrives about
0.1 ns earlier everywhere, since the SDC's driver now loads one buffer
instead of the 1.2 mm net, and ``pclk``, whose net was 379 um, about 0.03 ns
later, the delay of the added stage.

The SDC's ``sg13g2_buf_4`` now drives about 21 fF at each clock pin and
gives 0.021 to 0.057 ns there, which lies below the views' clock axis
(0.05 to 0.35 ns) at typical and fast. The timer reads the tables there by
extrapolation. The check's SDC point covers those edges, and its two
boundaries the ends of the axis. An edge faster than 0.021 ns was not tried.

The mutant draws are those of 1.2.2 on the same RTL, and the mutants check
passes at both levels. In the partition's run, mutant 28 (bit 3 of
``NEWTON_THREE - alpha`` inverted, ``rtl/chan_coefficient.sv`` line 92) is
listed as a survivor: the command's equivalence proof, which ended
"Networks are equivalent" in 2 s in the run of c5b14ec, stopped at its frame
limit without a verdict while two release runs and a DRC shared the machine.
``signoff run --only mutants`` on the same databases afterwards
(``build/signoff/mutants_channel_again``, 1,562 s) proved it equivalent
again, with 8 and 110 the only survivors, both proved before
(``runs/mutants_2.rst``). The top's survivors are 32, 92, 99 and 106, as at
1.2.2.

The release runs on the recorded databases pass with nothing open
(``release_vsi_channel_9``, 30 checks, and ``release_vsi_top_8``, 31 checks).
The top's reserved-track DRC (``make rules-drc-top``, outside ``make
signoff``) ran on a copy of the run's top GDS beside it and found no marker at
a reserved wire.
