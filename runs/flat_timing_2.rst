Flat timing of vsi_top on the ECO netlists
==========================================

``make flat-timing`` (``scripts/flat_timing.tcl``, OpenSTA at three threads, a
session for each mode and corner) timed the four copies of ``vsi_channel`` and
the top's own logic flat, from the outputs of the sign-off runs
``signoff_vsi_channel_2`` and ``signoff_vsi_top_2`` (76ddebc), copied to
``build/flat/inputs_final`` before the run: each level's ``layout/final.v`` and
its slow and fast SPEF, the partition's read once for each copy with
``read_spef -path``. Every driver was annotated.

What changed since ``runs/flat_timing_1.rst``
---------------------------------------------

The project's SDC measures each port budget from the register nearest the mean
clock arrival. Read flat, that mean runs over all 23,709 registers, the four
copies' included, and lies about 0.8 ns later than the top's own, which moved
every top port budget by that much. The run now reads the top's hand-off SDC
(``make handoff``), in which each budget names the register that the top's
own timing chose. Classes that start or end at a top port changed by about
that amount, as expected:

========================== ======================== ========================
class, func slow setup     first run (base, mean    this run (eco, top's
                           over all registers)      own register)
========================== ======================== ========================
top_input_to_partition     -0.525 ns (122)          +0.301 ns
top_only                   -0.863 ns                -0.019 ns (2)
inside_partition           -0.168 ns                -0.169 ns (52)
========================== ======================== ========================

Results
-------

Worst slack in ns, failing endpoints in parentheses, from
``build/flat/summary.txt``:

====================== ============ =========== ============ ============= ========== ==========
class                  func slow    func slow   func fast    func fast     shift slow shift fast
                       setup        hold        setup        hold          both       hold
====================== ============ =========== ============ ============= ========== ==========
top_input_to_partition 0.301        0.400       3.351        -0.006 (2)    met        -0.006 (2)
partition_to_top       3.171        0.953       7.128        0.326         met        0.326
top_to_partition       2.483        0.644       7.127        0.062         met        0.062
partition_to_output    0.975        1.465       3.013        0.601         met        0.601
inside_partition       -0.169 (52)  0.088       5.723        -0.038 (44)   met        -0.010 (28)
top_only               -0.019 (2)   0.160       2.866        0.009         met        0.009
====================== ============ =========== ============ ============= ========== ==========

Shift setup is met with at least 4.395 ns at the slow corner. No path runs
from one copy to another in either mode.

- Inside the partitions, setup at the slow corner fails by 0.169 ns on the
  lanes' multiply paths (``g_lane[3].x_choice`` to ``g_lane[2].partial_high``
  in ``u_chan1``), which the partition's own run meets. The capture flop sees
  the clock 0.59 ns before the launch flop on this path in the flat view.
  We have not yet compared the two views' clock paths stage by stage.
- Inside the partitions, hold at the fast corner fails by 0.038 ns at bank 0
  ``A_DIN[14]``, the endpoint that the partition's own run fails by 0.012 ns.
  The flat view is 26 ps worse there.
- ``scan_in[7]`` into ``u_chan0``'s chain misses hold by 0.006 ns at the fast
  corner in both modes, a straight port-to-partition path that the top's own run times
  against the partition's Liberty view and meets.
- ``res_tready`` into ``u_result_stream`` misses setup by 0.019 ns on two
  endpoints, which the top's own run meets with the same budget.

- In shift mode, hold inside the partitions fails by 0.010 ns at the fast
  corner (28 endpoints, ``u_lanes.total_alpha`` to ``u_project.norm0``).

The flat figures are listed under ``flat_timing`` in ``signoff/pending``.
