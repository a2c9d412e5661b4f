Top floorplan
=============

``vsi_top`` is a long strip. From west to east it holds partition 0, partition 1,
the centre region with the top's three SRAMs and most of its logic, partition 2
and partition 3. A north strip above the partitions carries the profile input
buffers, and a south corridor below them carries the energy links, the
configuration fan-out, clock and reset distribution and the scan wiring. The
four partitions ``u_chan0`` to ``u_chan3`` are placed copies of one hardened
``vsi_channel`` and block Metal1 to Metal5 over their whole area, so every top
wire runs in the corridor, the strip, the two plain channels or the centre.

The outline is computed by ``flow/vsi_top/floorplan.tcl`` from the partition
abstract, so it follows the abstract when the partition changes. The figures
below are those of the three-lane partition's abstract (1680.00 um by 1421.70 um).

Parts of the outline
--------------------

=================== ============ ==============================================
part                size         reason
=================== ============ ==============================================
partition           1680.00 x    from the abstract, four times, all R0
                    1421.70 um
plain channel       20.16 um     between partitions 0/1 and 2/3, 42 sites
centre region       1014.72 um   512x64 macro (784.48 um) and two wiring
                    wide         columns of 115.1 um beside it
south corridor      94.50 um     25 rows, room for about 180 free Metal5
                                 tracks and the link slices
north strip         22.26 um,    20 um asked, the core height rounded up to
                    5 whole rows whole rows
core margin         19.20 um x,  pin access and grid ends, 18.9 um is nine
                    18.90 um y   reserved-track periods
=================== ============ ==============================================

The core width is 4 x 1680.00 + 2 x 20.16 + 1014.72 = 7775.04 um and the core
height is 94.50 + 1421.70 + 22.26 = 1538.46 um (407 rows). With the margins the
die is 7813.44 um by 1576.26 um, or 4.96:1. At four lanes (release 1.0.1) the
partition was 1700.16 um wide and the die 7894.08 um by 1576.26 um (5.01:1).

The partitions' top edge lies at y = 113.40 + 1421.70 = 1535.10 um and cuts
row 401 (1534.68 um to 1538.46 um), so the north strip holds 5 whole rows
(18.90 um), not 20 um. That is enough. The buffers and hold delay cells of
the profile inputs are placed in those rows and routed. Their placement was
last checked on the routed top of 7801a79 and has no run record of its own.
One more row would make the die 7813.44 um by 1580.04 um, about
12,346,000 um2, still under the locked goal of 12,450,000 um2.

In general a partition die of w by h gives a top die of 4w + 1093.44 um by
h + 154.56 um, as long as the north strip rounds to 22.26 um. The partition
synthesizes to 30,836 cells against the statement of work's estimate of
17,000, so its area at 52% is about 1.6 times the area in the implementation
plan. Its height is therefore chosen from this relation for a top of about
5:1, and its width follows from the area (see the partition floorplan
note). The channels (20.16 um) stay within the 30 um limit.

Utilization
-----------

We count standard cells with their padding (one site each side on flops and
on cells with five or more signal pins) and flops at their scan twin's size,
as the partition outline does.

======================================= ============== ==================
content                                 area (mm2)     of the core
======================================= ============== ==================
four partitions, cells and macros       4.89           40.4%
top cells, padded (first synthesis)     0.30           2.5%
top SRAMs (two 512x64, one 256x32)      0.35           2.9%
flat total over the 12.09 mm2 core      5.54           45.8%
======================================= ============== ==================

Each partition starts at 52% inside its own outline. The top's own area (core
less partitions and channels, 2.36 mm2) is filled to 28%, because the corridor
and the strip run the whole length of the block for wiring. The flat figure
therefore sits below 52%. The centre alone (1.44 mm2 beside the partitions)
holds the SRAMs and 16,013 of the 21,680 placed cells, 42% with padding.
Counted without padding or fillers and with the partitions as macros, the
final databases of the closure run fill 57.2% of the partition's core and
86.1% of the top's (clock reports on the databases of
``signoff_vsi_channel_5`` and ``signoff_vsi_top_5``, ``runs/signoff_5.rst``).

Grids
-----

* Tracks on Metal1 to Metal5 start at the die origin with 0.48 um in x and
  0.42 um in y, so every fifth Metal5 track is a reserved track at
  y = k x 2.1 um.
* Partitions are placed with x on the 0.48 um grid and y on the 2.1 um grid.
  Their own tracks and reserved tracks then coincide with the top's, and the
  Metal5 strips of their abstract leave the reserved tracks open.
* The core origin (19.20 um, 18.90 um) lies on both grids, so the rows, the
  top's grid and the partitions share one phase.

Centre region
-------------

The width of the centre is set by its vertical traffic, not by its cell area.
Beside a macro only Metal2 and Metal4 run north-south, and after the
global-route derates (0.65 on Metal2, 0.15 on Metal4) that is about 2.5 free
tracks per um. About 430 to 520 signals cross the height of ``u_image`` between
the logic above it and the corridor, the south pins and the partitions (the
links, configuration and status, APB, result stream and scan). Two columns of
115 um, or 230 um in all, carry them with 10% to spare.

The three SRAMs are centred in the region, each with its pin edge facing the
back-projection logic:

* ``u_table`` (R0) at the north edge, pins down.
* ``u_integ`` (MX) in the middle, pins up, facing ``u_table`` across the
  main band of the back-projection and integration logic.
* ``u_image`` (MX) at the south edge, pins up, facing a second band under
  ``u_integ``. That band joins the main one beside ``u_integ``, which is
  only 416.64 um wide.

The lower band takes two thirds of the free height, because integration,
peaks, result stream and registers settle there next to the links and the
south pins. Each SRAM has a 4.8 um placement
keep-out, and each plain channel is a placement blockage, so the placer puts no
cells in them. The corridor's strip under ``u_image`` is a soft placement
blockage: a cell there reaches the logic above only round the macro, which
blocks Metal1 to Metal4, and such wires escape the placer's and the repairs'
estimates (a fanout buffer of the last ECO pass drove 318 fF round the macro
in the run of 7fa5c07). Global placement keeps out of it; repair and
legalization may still put cells there (68, 27 of them port buffers, in the
global-route trial of 28c237b). A hard blockage there stopped the top's global
route (b4452fa). Wires still run through the strip.

Pins
----

* ``prof<n>_*`` sit on the north edge, each straight above the matching
  ``prof_*`` pin of ``u_chan<n>`` and on its layer. The path from the pad
  through the input buffer to the partition is then one vertical run through
  the strip.
* APB, ``res_*``, ``clk``, ``pclk``, ``rst_n``, ``presetn`` and ``scan_*``
  share the south edge under the centre region, beside ``u_image`` rather
  than under it: the APB pins west of it, the others east of it, each side
  about 110 um, ordered by the pin placer. Each port buffer is moved to the
  row nearest its pin after global placement, so the ports' own nets are
  short. At 66701b9 the pins lay under the macro with their buffers above it,
  and an output buffer drove 300.008 fF round it.

Power grid
----------

The partitions bring their own grid up to TopMetal1 block pins. The top adds:

* Metal1 rails on its rows.
* Metal4 straps (1.2 um, 50.4 um pitch) that take the rails up. A rail never
  reaches TopMetal1 by a stack straight through Metal5, because three rails in
  five sit too close to a reserved track for a via landing.
* Metal5 straps (1.26 um, 25.2 um pitch) centred between two reserved tracks,
  0.32 um clear of a minimum wire on either.
* TopMetal1 straps (2.2 um, 75.6 um pitch) outside the partitions.
* TopMetal2 straps (2.2 um, 75.6 um pitch) over the whole block, with the
  block's supply pins. They land on the partitions' TopMetal1 pins through a
  macro grid that only connects.
* Metal5 straps (1.26 um, 25.2 um pitch) over each SRAM, crossing its Metal4
  supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) and reaching TopMetal1.

Half of every Metal5 pitch is a multiple of 2.1 um, so both nets keep the
centred phase. Note that pdngen counts a strap offset from the grid's lower
edge to the first strap's centre.
