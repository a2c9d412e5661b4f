Flat timing of vsi_top on the two-pass ECO netlists
===================================================

``make flat-timing`` (``scripts/flat_timing.tcl``, OpenSTA at three threads, a
session for each mode and corner) timed the four copies of ``vsi_channel`` and
the top's own logic flat, from the outputs of ``signoff_vsi_channel_3`` and
``signoff_vsi_top_3`` (``runs/signoff_3.rst``), copied to
``build/flat/inputs_final``, with the top's hand-off SDC (``make handoff``).
Every driver was annotated.

Cause of the gap inside the partitions
--------------------------------------

The first run on these netlists (script of 7801a79) repeated the misses of
``runs/flat_timing_2.rst``: -0.170 ns slow setup inside the partitions on
``g_lane[3].x_choice[2]`` to ``g_lane[2].partial_high[20]``, which the
partition's own run meets with +0.192 ns. Set side by side, the two reports of
that path have the same cells, loads and clock tree within 25 ps of skew, but
every cell is 1 to 9% slower flat, and the data path takes 9.300 ns against
8.963 ns. The flat script read the kit's standard-cell Liberty
(``libs.ref``, revision 0.1.4), while the flow and sign-off read the
platform's copy (revision 0.1.3). The script now takes each view from the
platform where it has one (commit 62df19d), which leaves only the 256x32 SRAM
from the kit, as sign-off does.

=========================== ====================== ======================
class, worst slack in ns    kit's Liberty          platform's Liberty
=========================== ====================== ======================
func slow setup, inside     -0.170 (52 failing)    +0.192
func slow setup, top only   -0.024 (2)             +0.142
func fast hold, inside      -0.010 (19)            +0.045
func fast hold, top inputs  -0.007 (2)             +0.055
=========================== ====================== ======================

Results
-------

From ``build/flat/summary.txt``, worst slack in ns; every session ends PASS:

====================== ========== ========== ========== ========== ========== ==========
class                  func slow  func slow  func fast  func fast  shift slow shift fast
                       setup      hold       setup      hold       setup      hold
====================== ========== ========== ========== ========== ========== ==========
top_input_to_partition 0.469      0.489      3.419      0.055      4.429      0.055
partition_to_top       3.246      1.056      7.185      0.395      33.247     0.395
top_to_partition       2.701      0.741      7.265      0.131      32.701     0.131
partition_to_output    0.997      1.484      3.019      0.612      30.997     0.612
inside_partition       0.192      0.233      5.980      0.045      30.192     0.045
top_only               0.142      0.217      2.970      0.051      4.827      0.051
====================== ========== ========== ========== ========== ========== ==========

No path runs from one copy to another. Inside the partitions the flat figures
now equal the partition's own (setup +0.192 ns), so the clock paths that the top
adds cost nothing after reconvergence pessimism removal.

The kit's revision 0.1.4 is slower on these paths, and with it the block
misses as in the first table. The timing views and this record hold for the
platform's revision 0.1.3 only.
