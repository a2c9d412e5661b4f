Partition global route, first attempts
======================================

The partition was taken past placement for the first time, with the scan
chains stitched after global placement and a clock tree in clusters of 8. It
did not route globally: the overflow grew over the router's extra iterations
and the run was stopped.

Runs
----

Repository at 78739b1, ``make channel-cts`` (placement again with the chains,
then the tree), then the flow's ``grt`` step, 8 threads. From the logs::

   [INFO FLW-0926] scan: chain 0 holds 1309 flops
   [INFO RSZ-0032] Inserted 550 hold buffers.
   repair_timing ... final | ... | 0.050 | 0.0 | 0.0 | 0 |
   Metal2     Vertical       479189        157682          67.09%
   Metal3     Horizontal     580752        278886          51.98%
   [INFO GRT-0101] Running extra iterations to remove overflow.

The congestion reports (``congestion-5.rpt`` to ``congestion-25.rpt``) were
read by region. After 5 iterations 5,412 gcells overflowed (7,364 tracks),
after 25 iterations 10,999 (14,957). Nine tenths of it was vertical overflow
over the macro column, where no vertical layer is free.

The nets there were read from the placed database. Most are capture-flop
outputs of ``u_bank1`` (channel B, y about 360 um) that feed lane gates which
the placer had put in channel A (x about 290 um, y about 800 um), straight
across ``u_bank0``. The placer sees only wire length, so the lanes' gates,
which read all three engine macros, were drawn into the west end of channel
A, between the two channels. Going round the macro column costs about 1.6 mm
a net, so the router cut across instead.

A second attempt gave the router more capacity (Metal2 0.35, Metal3 0.2,
Metal4 and Metal5 0.1 in place of 0.65, 0.5 and 0.15). The adjustments are
stored by the floorplan step, so they now stand in ``PRE_GLOBAL_ROUTE_TCL``
(``flow/common/pre_global_route.tcl``), where they take effect. With Metal2
at 39% and Metal3 at 24% reduction the router still entered a second round of
30 extra iterations, and the run was stopped. The fault is the placement.

Fixes
-----

The plan keeps the lanes in the east region and only the launch and capture
flops in the channels. Four runs followed, each from the floorplan:

* Exclusive fences for the channel flops stopped global placement (GPL-0305,
  diverged), since the fences' 151 and 211 cells did not spread.
* The floorplan script places each of the 358 flops that serve one macro pin
  next to that pin, fixed through global placement, and a soft blockage over
  each channel west of the east region keeps the placer's other cells out,
  while legalization and repair may still use the channels. The macro placer
  refuses fixed cells (MPL-0050), so they are fixed in the hooks before global
  placement and released after it. Overflow after 10 iterations: 4,080 gcells
  (14,215 tracks), still mostly vertical over the macros. The channels of 30
  rows overflowed horizontally too. 259 nets leave channel A for the east
  region.
* Channels of 45 rows (170.1 um) and bands of 35 rows: overflow after 20
  iterations 1,504 gcells (3,576 tracks), all west of the east region. Two
  kinds of net remained. The lanes' result word feeds the data inputs of
  ``u_bank1`` (channel B) and of ``u_bank0`` and ``u_rotation`` (channel A)
  at the same x, so each of its 64 nets was drawn straight across the banks.
  Band-pass gates in the south band read flops in channel B across
  ``u_state``.
* A buffer for each channel on each of the 64 shared write-data nets, placed
  at the channel's east end, and soft blockages over the bands west of the
  east region too. Global route converged after 7 extra iterations with no
  overflow.

Result
------

Repository at ee32615 (the two runs before it from the working tree over 78739b1), ``make channel-cts`` and the flow's ``grt`` step::

   placed func slow: worst setup slack 0.264 ns, TNS 0.000 ns, worst hold slack -0.653 ns
   [INFO RSZ-0032] Inserted 534 hold buffers.
   Metal2          290972         99498           34.20%             0 /  0 /  0
   Metal3          443188        134746           30.40%             0 /  0 /  0
   Total          1515514        281022           18.54%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2767600 um
   [INFO FLW-0009] Clock clk slack -0.021

The flow's antenna step then stopped on a padding miss beside one of its 37
diodes (DPL-0033). The diodes are now put in by ``post_global_route.tcl``,
which legalizes with the padding before the placement check.

======================= ============== ============== ============== ==============
figure                  30-row, open   30-row, soft   45-row, soft   45-row, split
======================= ============== ============== ============== ==============
placed setup (slow)     -0.148 ns      -0.719 ns      -1.221 ns      +0.264 ns
overflow, gcells        10,999 (25)    4,080 (10)     1,504 (20)     0
overflow, tracks        14,957 (25)    14,215 (10)    3,576 (20)     0
======================= ============== ============== ============== ==============

The iteration at which each overflow was read is in parentheses; the runs
that did not converge were stopped.

Not checked
-----------

The run with more router capacity but the old placement was stopped before
its congestion reports were written, so its overflow is not counted.
