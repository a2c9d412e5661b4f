Rule check of the ECO layouts
=============================

``scripts/check_rules.tcl`` was run on the ``eco`` databases of both levels
and on the partition's ``eco`` abstract of the second ECO round (commit
76ddebc), as ``make rules-check`` runs it. The check itself is unchanged since
``runs/rules_check_1.rst``, which also shows it failing on planted faults.

=========================== ================== ================== ==================
item                        partition          abstract           top
=========================== ================== ================== ==================
trunk nets                  444                                   295
trunk pieces below Metal4   983                                   531
reserved-track clearance    0 of 13,029 shapes 0 of 2,708 strips  0 of 24,146 shapes
padded cells without a site 0 of 6,137                            0 of 3,503
=========================== ================== ================== ==================

Padding is now met at both levels. The ECO stage moved each padded cell that
had lost its free site beside an antenna diode, together with its neighbours
(34 cells in the partition, 23 at the top), and the diodes that its own antenna
repair added were legalized with the padding.

Clock trunks
------------

The trunk pieces below Metal4 rose from 902 to 983 in the partition, because
the ECO rerouted 198 nets, and stayed at 531 at the top. We traced their cause
on a copy of the partition's clock-tree database:

- The database holds the clock layer range (Metal4 to Metal5) and all 1,249
  clock nets are of type CLOCK. A full global route keeps every trunk guide on
  Metal4 and Metal5, apart from the one-gcell access boxes over each pin.
- The flow's global-route step legalizes after its repair and then routes the
  nets of moved cells again incrementally, and that incremental route does not
  hold the clock range. In the partition one leaf buffer moved by a row, and
  its trunk net (``clknet_6_4_0_u_engine.datapath_clk_regs``) was routed on
  Metal3. Setting the clock tree's cells FIRM before that step left no trunk
  guide off its layers, at the same overflow (0), antenna count and slack.
- Of the Metal2 and Metal3 pieces in the routed partition, 51 are longer than
  one gcell, on 40 nets. The rest are short pieces that the detailed router adds
  for pin access and detours off the guides, which the FIRM cells do not
  remove. The detailed router has no per-net layer range in this build.

Not run
-------

The FIRM setting is not in the flow yet, since it would change the routed
databases that these sign-off runs judge. The detailed router's pieces need a
fix of their own. The kit's DRC with wires on the reserved tracks was not
repeated on the ``eco`` GDS (``runs/rules_check_1.rst`` has it on the base GDS).
