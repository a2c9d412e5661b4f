Sign-off of release 1.2.2
=========================

Release 1.2.2 (commit c5b14ec) changes the top's RTL at the range-index table
(``runs/table_reset_1.rst``) and the clock-trunk trace of both levels
(``runs/clock_trunks_2.rst``), so both levels were laid out again. One
``make signoff SIGNOFF_FLAGS=--record`` ran from a fresh clone of c5b14ec with
an empty ``build/`` on 15 cores and ended ``SIGNOFF PASS`` at both levels
(``signoff_vsi_channel_12``, 29 checks, and ``signoff_vsi_top_12``, 30
checks). No metal-only ECO or patch was used: the two ECO passes of each level
are stages of the flow and ran inside that run.

An earlier full run of f6b8cdf, which had the new trace without the Metal4
block beside the partitions' clock pins, ended ``SIGNOFF PASS`` at both levels
too, but the router's own check kept one Metal4 spacing violation at
``u_chan2/scan_en`` through the top's route and both ECO passes
(``runs/clock_trunks_2.rst``). Its databases were not used further.

=========================================== ======================== ========================
figure                                      1.2.1 (3a2440e)          1.2.2 (c5b14ec)
=========================================== ======================== ========================
setup, slow, partition and top              +0.114 and +0.358 ns     +0.083 and +0.308 ns
hold, partition and top                     +0.029 and +0.073 ns     +0.032 and +0.055 ns
cells after synthesis, partition and top    38,924 and 17,778        38,924 and 17,678
placed cells, partition and top             43,855 and 23,882        43,858 and 23,796
utilization, partition and top              57.8% and 86.0%          57.8% and 86.0%
power at typical, partition and top         39.87 and 186.2 mW       39.88 and 186.5 mW
static IR drop, partition and top           0.131% and 0.176%        0.131% and 0.162%
clock slew at typical, partition and top    96 and 70 ps             98 and 65 ps
trunk nets, partition and top               455 and 285 (old trace)  459 and 289
router violations, DRC and LVS              none                     none
=========================================== ======================== ========================

The partition's RTL and synthesis are those of 1.2.1, and its layout differs
from the clock trunks on. Its setup slack is 31 ps lower, and the top's
synthesis gives 100 cells fewer. Neither change was traced to its paths or
cells.

Own checks
----------

The own checks of the same run, on the ``eco`` databases:

- Scan shift simulation, 20 chains over 24,067 flops: PASS.
- Flat timing of the chip, both modes at slow and fast: PASS. Setup at slow
  +0.083 ns, hold at fast +0.044 ns inside a partition, +0.080 ns in the
  top and +0.186 ns from the top into a partition.
- Rule check of both layouts and both abstracts with the new trace: PASS,
  and every planted fault reported (``runs/clock_trunks_2.rst``). The
  partition's reserved-track DRC: no marker at a reserved wire.
- Table port check on the RTL and the top's final netlist (82 registers
  reach the macro's inputs): PASS, plant reported.
- Clock and SRAM-input reports, antenna check, view pairs: PASS.
- Chip trial: 751 of 751 tracks, 751 nets across the block, 303 of 303 pins,
  no violation, and ``track_375`` named with the track closed (161 s).
- Antenna proof: the kit's deck flags ``scan_in[13]`` at 125% (ratio 241.39,
  240.20 by the figures) and not ``paddr[0]`` at 80% (1,836 s).
- View check (``make timing-model``): FAIL. 30 problems, all of one kind. The
  ``clk`` clock-tree figures of both slow views (``func`` and ``shift``, in
  each of the three reads) lie more than the check's 50 ps outside the
  registers' latencies, on the pessimistic side:

  ::

     timing_model FAIL: func slow pair sdc: clk fall max latency 6.055 ns in the view, 6.005 in the block, not within 0.050 outside it
     timing_model FAIL: func slow pair b1: clk fall min latency 1.617 ns in the view, 1.667 in the block, not within 0.050 outside it
     timing_model FAIL: func slow pair b1: clk rise min latency 1.540 ns in the view, 1.590 in the block, not within 0.050 outside it

  The exact overshoots are 0.27 ps for the falling maximum at the SDC's
  driver, 0.96 and 0.97 ps for the falling minimum at the two boundaries and
  0.00 to 0.02 ps for the rising minimum. The tree tables are moved by up to
  41.0 ps so that they cover the block at the SDC's driver, where the lumped
  view pin and the routed port net differ, and the 10 ps guard comes on top.
  In release 1.2.1 the same figures were at most 49 ps outside. Every port
  figure of the pairs reads between 1 and 50 ps less slack than the block,
  each single file stays within its stated figure (0.1442, 0.1187 and
  0.1185 ns against 0.1526, 0.1241 and 0.1185 ns), and both plants are
  rejected by name. The bar and the guard were kept, so the check stays a
  listed miss.

The release runs on the recorded databases pass with nothing open
(``release_vsi_channel_8``, 30 checks, and ``release_vsi_top_7``, 31 checks).
CI on a fresh clone of daef891 with an empty ``HOME``: 8 passed, 0 failed.

The mutation survivors of this run are the mutations proved equivalent
before (``runs/mutants_2.rst``): partition 8 and 110, top 32 (31 of the
earlier draw, whose numbers moved with the top's RTL), 92, 99 and 106. The
proofs ``p31`` and ``p106`` were run again on this RTL and pass. The others
stand on partition RTL that did not change.
