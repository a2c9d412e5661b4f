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
