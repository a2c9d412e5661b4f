vsi_top grid against the reserved tracks
========================================

The first top grid with the yield rules in place failed at the power grid
step. The floorplan step creates the reserved Metal5 tracks (``rules.tcl``
through the common track script), so pdngen already sees them as
obstructions. The run used the real top RTL and a development copy of the
partition's first placed abstract, written by the partition's own abstract
script outside the repository.

::

  [INFO FLW-0903] yield rules: 650 reserved Metal5 tracks at y = k x 2.1 um
  [WARNING PDN-0232] The grid "u_image_u_macro - u_image/u_macro" (Instance) does not contain any shapes or vias.
  [WARNING PDN-0232] The grid "u_integ_u_macro - u_integ/u_macro" (Instance) does not contain any shapes or vias.
  [WARNING PDN-0232] The grid "u_table_u_macro - u_table/u_macro" (Instance) does not contain any shapes or vias.
  [ERROR PDN-0233] Failed to generate full power grid.

Cause
-----

With the obstructions removed the grid was built, and every one of its 180
Metal5 straps had its centre at 0.42 um above a reserved track instead of
1.05 um. Our offset was computed as the distance from the grid's lower edge to
the strap's lower edge. A sweep of the offset on the core grid showed that
pdngen places the first strap's centre at the offset, so each strap sat half
its width too low and ran over a reserved track, and pdngen dropped the SRAM
straps that touched the obstructions.

Fix
---

``strap_offset`` in ``flow/vsi_top/pdn.tcl`` now returns the distance to the
first centre at k x 2.1 um + 1.05 um. We also narrowed the straps from 1.4 um
to the partition's 1.26 um, which leaves 0.32 um to a minimum wire on a
reserved track instead of 0.25 um.

============================== ============== ==============
                               before         after
============================== ============== ==============
strap width                    1.40 um        1.26 um
offset counted to              lower edge     centre
strap centre above a track     0.420 um       1.050 um
Metal5 straps at that phase    180 of 180     180 of 180
``2_4_floorplan_pdn``          PDN-0233       passes
============================== ============== ==============

On the placed top (``build/vsi_top/placed.odb``) ``vsi_rules::reserved_violations``
finds no Metal5 supply shape within the clearance of a reserved track, and
``check_power_grid`` reports all shapes connected on ``VDD`` and ``VSS``. The
clearance of the via landings under the straps is not measured by either, and
was not checked.
