vsi_top flow SDC
================

The partition abstract was rewritten (2058.24 um by 1176.00 um) after the
centre was widened, so we placed the top again on it (commit 6a47a6a, die
9326.40 um by 1330.56 um). Placement still met setup, but the global-route probe
showed a new worst path into an SRAM enable::

  u_image/u_macro/A_MEN (RM_IHPSG13_1P_512x64_c2_bm_bist)    0.13    1.81   -1.68 (VIOLATED)

  1    0.008    7.247    0.053    1.807 v u_image/_6_/Y (sg13g2_nor2_2)
                9.663    0.000    1.808 v u_image/u_macro/A_MEN (RM_IHPSG13_1P_512x64_c2_bm_bist)

Cause
-----

``A_MEN`` is the wrapper's ``enable & ~scan_en``. The flow read the functional
SDC, whose case analysis holds ``scan_en`` at 0, so repair left that net
unbuffered with 2,765 loads across the centre. A constant net is not timed, but
its slew still reaches the gate behind it, and the 9.7 ns slew at ``A_MEN``
made the SRAM's setup time 9.6 ns. The partition flow met the same fault.

Fix
---

The flow now reads ``flow/vsi_top/flow.sdc``, which sources the functional SDC
with the case analysis skipped, so repair buffers ``scan_en`` and
``scan_mode``. Timing reports and sign-off still read the mode SDCs
(commit 7a6ef3d).

==================================== ============= =============
figure                               6a47a6a       7a6ef3d
==================================== ============= =============
placed clk setup WNS                 +0.773 ns     +0.847 ns
placed hold WNS (both corners)       -0.621 ns     -0.616 ns
placed cells                         21,267        21,604
global route overflow                0             0
global route wirelength              2,029,773 um  2,067,343 um
setup WNS on the routed estimate     -1.682 ns     -0.350 ns
setup TNS on the routed estimate     -29.0 ns      -4.4 ns
==================================== ============= =============

The remaining misses on the routed estimate, before any repair, are
``u_integrate/timer[1]`` to ``u_integrate/energy_term[0]`` (9.70 ns, the frame
timer comparison) and ``res_tready`` to ``u_result_stream/res_tdata[29]``
(9.69 ns). At placement the worst path is ``res_tready`` to
``u_result_stream/res_tdata[27]`` (8.52 ns, +0.847 ns).

On this database ``scripts/check_floorplan_top.tcl`` passes,
``vsi_rules::unpadded_instances`` and ``vsi_rules::reserved_violations`` find
nothing, and ``check_power_grid`` reports both nets connected. With the shift-mode and
scan port budgets now in the sign-off configuration, ``signoff run
signoff/vsi_top.toml --early build/vsi_top/placed.odb`` passes ``lock``,
``constrained``, ``exceptions`` and ``sdc`` (``SIGNOFF PARTIAL``, the best an
early run gives).

Not run: the clock tree, hold repair and detailed routing.
