Rule check of the two-pass ECO layouts
======================================

``make rules-check``, ``make rules-fault``, ``make rules-drc`` and
``make rules-drc-fault`` were run on the ``eco`` databases and the
partition's ``eco`` abstract built at 7801a79. The check is unchanged since
``runs/rules_check_1.rst``.

=========================== ================== ================== ==================
item                        partition          abstract           top
=========================== ================== ================== ==================
trunk nets                  444                                   295
trunk pieces below Metal4   966                                   535
reserved-track clearance    0 of 12,999 shapes 0 of 2,708 strips  0 of 24,152 shapes
padded cells without a site 0 of 6,137                            0 of 3,503
=========================== ================== ================== ==================

- Planted faults: every one was reported (``rules fault: PASS``), among them a
  Metal5 polygon in the abstract and a missing database, which fails.
- The kit's DRC on a copy of the partition's GDS with a 0.2 um wire on each of
  the 678 reserved tracks gave no marker at a reserved wire (its only markers
  are 4,096 ``metal1_pin_Offgrid`` on the pin shapes of the copy, none on
  Metal5). The same run with one Metal5 stub beside a reserved wire reports
  ``M5.b``, as planned.

The trunk rule is still broken. The pieces have the causes traced in
``runs/rules_check_2.rst``: pin access and detours of the detailed router, and
nets that the incremental global route placed off the clock layers. Making the
clock cells FIRM before global route is not in the flow yet; it changes the
routed databases, which now pass sign-off, and the detailed router's pieces
need a fix of their own.

Rerouting the trunks on a copy
------------------------------

We tried rerouting only the 444 trunk nets on a copy of the partition's
``eco`` database (4 threads, scratch scripts outside the repository, not part
of the flow). The 966 pieces sit on 214 of the trunk nets.

================================================ ======= ========== =========== ========
run                                              pieces  router     signal nets wall
                                                         violations rerouted    time
================================================ ======= ========== =========== ========
wires destroyed, incremental global route,       950     0          0           4.5 min
plain ``detailed_route``
same with a 4x wide Metal2/Metal3 rule on trunks 1,054   0          10          6.6 min
``set_routing_layers -signal Metal4-Metal5``,    18      696        0           11 min
two router iterations
then Metal2 to Metal5 in a new session           351     0          126         6 min
================================================ ======= ========== =========== ========

- The stored guides of the trunk nets are already on Metal4 and Metal5 apart
  from the pin stacks, so a plain reroute changes little.
- With the layers held to Metal4 and Metal5 the stacks run into existing
  wires and the Metal4 supply straps. 318 of the 1,619 trunk pins lie within
  0.5 um of a strap, and on 29 the strap and its clearance cover the whole pin.
  ``detailed_route -bottom_routing_layer`` is refused in this build (DRT-0509),
  and there is no per-net layer range.
- The clean-up pass removes the violations but puts 351 pieces back and moves
  126 signal nets. No DRC, antenna check, extraction or timing was run on these
  copies.

A fix needs room above the trunk pins first, by placing the clock buffers off
the Metal4 straps before routing, or a written exception for pins under them.
