vsi_channel CI checks on bad inputs
===================================

``make channel-ci`` runs the flow through global placement, copies the result
to ``build/vsi_channel/ci/placed.odb`` and runs ``flow/vsi_channel/ci_check.tcl``
once for each mode. ``scripts/check_floorplan.tcl`` then holds the same
database to the floorplan. On the database of placement 4 both pass::

   CI CHECK PASS: func constraints, macros and supplies
   CI CHECK PASS: shift constraints, macros and supplies
   floorplan check of build/vsi_channel/ci/placed.odb: utilization 55.5%, 5238 scan flops, 4 clock gates
   FLOORPLAN CHECK PASS

Each fault below was made in a scratch copy (database or SDC), and each check
exited with status 1.

=============================================== =========================================================================
fault                                           message
=============================================== =========================================================================
``u_bank0`` flipped from MX to R0               ``FLOORPLAN CHECK FAIL: u_engine.u_window.u_bank0.u_macro is R0, not MX``
``prof_tready`` misspelt in one output delay    ``CI CHECK FAIL: func SDC: port 'prof_ready' not found.``
both output delays of ``prof_tready`` removed   ``CI CHECK FAIL: func check_setup: Warning: There is 1 unconstrained endpoint.``
``u_bank1`` moved 100 um north                  ``CI CHECK FAIL: macro u_engine.u_window.u_bank0.u_macro overlaps u_engine.u_window.u_bank1.u_macro``
one cell's ``VDD`` pin disconnected             ``CI CHECK FAIL: supply pin _38890_/VDD is not on a POWER net``
=============================================== =========================================================================

The supply check also found a real fault on the stand-in netlist used before
the RTL arrived. Timing-driven global placement adds buffers after the grid
step, and they had no supply connection (``supply pin place3151/VDD is not on
a POWER net``). ``flow/common/supplies.tcl`` now runs ``global_connect`` after
global placement, repair and detailed placement.

After global placement the cells are not on rows, so the grid is traced with
``check_power_grid -floorplanning``, which follows the straps and the macros
only. Whether each cell reaches a rail is left to the sign-off grid check on the
routed database.

``signoff run signoff/vsi_channel.toml --early`` on the same database fails in
``sdc``: the partition's configuration has no ``[[timing.port]]`` entries, so
the port delays, drivers and loads of the SDCs have no limit to meet. With the
entries of the port budget table added to a scratch copy of the configuration,
the early run gives ``PASS sdc 20 of 20``, ``PASS constrained 19 of 19``,
``PASS exceptions 3 of 3`` and ``SIGNOFF PARTIAL``.
