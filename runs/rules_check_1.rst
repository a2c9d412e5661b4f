Rule check of the routed layouts
================================

``scripts/check_rules.tcl`` judges the three yield rules on a final database
and on the delivered LEF abstract. It traces the clock nets from the clock
ports through buffers, inverters and clock gates by their Liberty arcs. A net
that drives a register, macro or clock-gate clock pin is a leaf, every other
clock net a trunk. Below Metal4 a trunk may only have the wire, patch or via
that lies within 0.5 um of one of its own pins (the pin's via stack). Every
Metal5 shape of the block (signal and supply wires, pins, obstructions, fill
and the Metal5 of placed masters) is held to 0.21 um, or 0.24 um beside
shapes wider than 0.39 um, from a 0.2 um wire on each reserved track. Padding
is not stored in the database, so the check reads the placement. Fillers count
as free and antenna diodes as occupied.

Runs
----

``make rules-check`` on the routed partition (ee32615) and its abstract, and
``scripts/check_rules.tcl`` on the routed top (b04a677)::

   a. trunk segments, patches and vias reaching below Metal4: 902, above Metal5: 0
   b. within the clearance of a reserved track (0.21 um, 0.24 um beside widths over 0.39 um): 0
   c. without a free site on each side: 10, unplaced or off a row: 0
   rules: FAIL (a 902, c 10)
   == channel_abstract
   b. Metal5 shapes checked: pin 0, obstruction 2708
   rules: PASS
   b. Metal5 shapes checked: signal 4071, special 9139, pin 0, obstruction 0, fill 0, instance 10832
   rules: FAIL (a 531, c 7)

=========================== ================== ================== ==================
item                        partition          abstract           top
=========================== ================== ================== ==================
trunk nets                  444                                   295
trunk pieces below Metal4   902 on 206 nets                       531
reserved-track clearance    0 of 12,970 shapes 0 of 2,708 strips  0 of 24,042 shapes
padded cells without a site 10 of 6,137                           7 of 3,503
=========================== ================== ================== ==================

The trunk pieces are Metal3 and Metal2 runs up to 161 um long, not stacks. The
global route guides of ``clknet_6_4_0_u_engine.datapath_clk_regs`` lie mostly
on Metal3 although the database holds the clock layer range Metal4 to Metal5,
so the global router does not hold the trunks to that range. All ten partition
padding misses sit beside antenna diodes that detailed routing added after the
last legalization. The seven at the top were not examined one by one.

The check fails as it should on a copy of the partition with one fault of
each kind planted (``make rules-fault``): a Metal3 piece on a trunk net, a
Metal5 shape on a reserved track and two padded flops abutted raise the counts
by exactly what was planted, and a missing database fails.

Reserved tracks and the kit's DRC
---------------------------------

``make rules-drc`` draws a 0.2 um Metal5 wire on each of the 678 reserved
tracks of a copy of the partition's GDS and runs the kit's deck on it
(``--no_feol --no_density --disable_extra_rules``, 39 minutes). No Metal5
marker lies at a reserved wire, and no M5.b, M5.e or M5.f anywhere. The only
markers are 4,096 ``metal1_pin_Offgrid`` on the SRAM macros' own pins. With a
1 um stub 0.1 um from one reserved wire the deck reports one M5.b marker
(``make rules-drc-fault``).

Not run
-------

The front-end, density, antenna and extra decks on the copy with the
reserved wires, and the same DRC at the top. The fixes for the trunk layers
and the padding beside diodes are open.
