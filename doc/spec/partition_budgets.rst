Partition floorplan and budgets
===============================

``vsi_channel`` is one rectangle with its four SRAMs in a column against the
west edge and the logic in two channels between them and in the east region.
Its outline, macro column, pins and grid are written by the flow scripts in
``flow/vsi_channel`` and found by query, so the outline follows the netlist
when the RTL changes. The figures below come from the placed run recorded in
``runs/vsi_channel_aspect.rst``.

Macro column
------------

From south to north the core holds these parts, each the full width of the
macros (784.48 um) unless it is a band:

=================== ========= =============================================
part                height um reason
=================== ========= =============================================
south band          132.30    band-pass and output logic along the south pins
``u_state``, MX     64.36     pins up, facing channel B
channel B           170.10    capture and launch flops of ``u_bank1`` and
                              ``u_state``, and their hold delay cells
``u_bank1``, R0     191.34    pins down, facing channel B
bank gap            7.56      kept empty, both edges are free of pins
``u_bank0``, MX     191.34    pins up, facing channel A
channel A           170.10    flops and delay cells of ``u_bank0`` and
                              ``u_rotation``
``u_rotation``, R0  336.46    pins down, facing channel A
north band          135.04    ingest along the north pins, and the rest of
                              the core height
=================== ========= =============================================

A channel serves two macros, about 280 capture and launch flops and, from the
hold estimate of about 0.8 ns on each driven input, about 220 delay cells. A
padded scan flop is 19.2 um by 3.78 um (72.6 um2) and ``sg13g2_dlygate4sd3_1``
is 16.3 um2, so a channel needs about 24,000 um2, or 31 um of height at full
density along the 784 um macro edge. The rest of a channel carries the buses
that run east from the pins to the east region. In channel A that is 259 nets
against about 390 horizontal tracks on Metal3 and Metal5 in 30 rows. Channels
of 30 rows overflowed in global routing (``runs/vsi_channel_route_1.rst``), so
each channel has 45 rows (170.1 um). The floorplan script places each flop
that serves one macro pin next to that pin and keeps the placer's other cells
out of the channels with a soft blockage, so the lanes stay in the east
region. The south and north bands
share the rest of the core height equally (35 rows each), apart from the
rounding that goes to the north band.

Every macro has a hard placement keep-out over its own area that reaches
3.78 um past its pin edge and 7.56 um past its other free edges. The west edge
is the core edge and needs none.

Outline
-------

The partition area is fixed by its cells, and its aspect is chosen for the
top. The width follows from the 52% starting utilization, counted as cells
with their padding plus macros over the core. Flops count at the size of their
scan twin, and the buffers that ABC inserts are left out, because the
floorplan step removes them.

* macros: 614,640 um2
* padded cells of the synthesized netlist: 592,465 um2 (30,836 cells, 5,327
  of them flops, at three lanes)
* core area at 52%: (614,640 + 592,465) / 0.52 = 2,321,356 um2

The top places the four partitions side by side. For a partition die of w by
h, the top die is 4w + 1093.44 um wide and h + 154.56 um tall with the north
strip at 22.26 um (see the top floorplan note). The partition die is 20.16 um
wider and 23.10 um taller than its core. A top of exactly 5:1 then needs a
core height of about 1390 um. The core height must be a multiple of 18.9 um
(five rows and nine reserved-track periods), and the nearest choices are:

=============== ============== =================== =========
core height um  core width um  top die um          top ratio
=============== ============== =================== =========
1379.70         1682.88        7905.60 x 1557.36   5.08:1
1398.60         1659.84        7813.44 x 1576.26   4.96:1
1417.50         1637.76        7725.12 x 1595.16   4.84:1
=============== ============== =================== =========

The macro column and its bands need 1395.86 um, so 1379.70 um is too low. We
keep ``PARTITION_CORE_HEIGHT`` at 1398.60 um, which also gives the ratio
nearest 5:1. The core width is 2,321,356 / 1398.60 = 1659.8 um, rounded up to
1659.84 um on the 0.48 um site grid. The north band takes the remaining
2.74 um of height. The east region is 867.80 um wide, from the macro keep-out
to the east core edge.

The core starts 10.08 um from the west and east edges, 11.34 um from the south
edge (rows start on the 3.78 um grid) and 11.76 um from the north edge, so the
die is 1680.00 um by 1421.70 um (2,388,456 um2) and the top's die is
7813.44 um by 1576.26 um (12,316,013 um2). The height is 677 reserved-track
periods and the width is 3,500 sites, so a partition placed on the 0.48 um and
2.1 um grid shares its tracks with the top. These two areas are goals of the
project's sign-off configurations, below the ceilings of the specification's
limits (2,420,000 and 12,450,000 um2).

At four lanes (release 1.0.1) the padded cells were 607,026 um2 (33,051
cells, 5,238 flops), the core 1680.00 um wide and the die 1700.16 um by
1421.70 um (2,417,117 um2), with the top at 7894.08 um by 1576.26 um
(5.01:1). The three-lane netlist is 14,561 um2 of padded cells smaller, so
the partition is 20.16 um narrower and the top 80.64 um.

Note that the statement of work estimated about 17,000 cells, and the
implementation plan an outline of about 1.5 mm by 1.2 mm. The synthesized
partition has about 1.8 times that.

Grid
----

The partition grid ends on TopMetal1, where its supply pins are. Every Metal5
shape is a strap 1.26 um wide centred between two reserved tracks
(y = k x 2.1 um + 1.05 um), which leaves 0.32 um to a minimum-width wire on
either reserved track.

=========== ======= ======== =====================================================
layer       width   pitch    use
=========== ======= ======== =====================================================
Metal1      0.44    row      rails
Metal4      1.20    50.4     over the logic, joins every rail whatever track it
                             falls on
Metal5      1.26    50.4     over the logic, crosses the Metal4 straps
Metal5      1.26    25.2     over each SRAM, crosses its Metal4 supply pins
TopMetal1   2.20    50.4     supply pins, crosses every Metal5 strap
=========== ======= ======== =====================================================

Rails reach Metal5 only through the Metal4 straps, so every via landing on
Metal5 lies inside a strap and none lies beside a reserved track. ``VDD!`` of an
SRAM covers only the 38.8 um periphery next to its pin edge, so the SRAM straps
put a ``VDD`` strap in every 25.2 um. ``VDD!`` and ``VDDARRAY!`` join ``VDD``,
and ``VSS!`` joins ``VSS``.

Pins
----

The profile stream (``prof_*``) is on the north edge and every other port is
on the south edge, all over the east region, so that no pin faces the macro
column. Pins are on Metal4, which the top reaches from its strip and corridor.

Port budgets
------------

Budgets count from the mean clock arrival at the partition's registers, as at
the top. The profile stream keeps the top's 4.0 ns and adds the top's input
buffer and strip wire. For that we allow 0.5 ns, an estimate for
``sg13g2_buf_4`` at the slow corner with the strip load and a wire of a few
hundred microns. The links to the top are register to register through the
register slices in the corridor. The top's slice, its buffer and up to a
millimetre of repeated corridor wire take about 2 ns at the slow corner, so
each side gets half the period.

================================================ ===== ========= ========= ========
ports                                            dir   func max  shift max min
================================================ ===== ========= ========= ========
``prof_tdata``, ``prof_tvalid``, ``prof_tlast``  in    4.5 ns    4.5 ns    0.0 ns
``prof_tready``                                  out   4.5 ns    4.5 ns    0.0 ns
``eng_tready``, ``cfg_*``                        in    5.0 ns    5.0 ns    0.0 ns
``eng_tdata``, ``eng_tvalid``, ``eng_tlast``,    out   5.0 ns    5.0 ns    0.0 ns
``sts_*``
``scan_in``                                      in    5.0 ns    10.0 ns   0.0 ns
``scan_out``                                     out   5.0 ns    10.0 ns   0.0 ns
================================================ ===== ========= ========= ========

``rst_n`` is asynchronous. Its path is bounded by ``set_max_delay
-ignore_clock_latency`` to 5.0 ns in functional mode, where it reaches only
the reset synchronizer, and to 20.0 ns in shift mode, where the bypass carries
it to every flop. Its hold check is removed in both modes.

Every input is driven by ``sg13g2_buf_4`` and every output loads 10 fF. The
timing views for the top are written by ``write_timing_model`` without the
input drivers, because it adds the clock driver to every arc, and then
measured again on the routed partition with the SDC's derates and the clock
port's driver (``scripts/timing_view.tcl``, as for the top's views): the
writer leaves out the 5% OCV derate, and its fast view read hold at
``prof_tvalid`` 0.13 ns under flat timing of the chip.

Floorplan check
---------------

The CI check (``scripts/check_floorplan.tcl``) reads the placed database and
the settings in ``flow/vsi_channel/config.mk`` and fails unless:

* utilization, counted as above, is within 2 points below and 6 points above
  52%, which allows the tie cells and port buffers that placement adds
* each macro has its orientation, sits against the west edge in the order of
  the table above and has its keep-out
* every ``prof_*`` pin is on the north edge and every other pin on the south
  edge, on Metal2 to Metal5
* every flop is a scan flop and the clock gates are present
* signals route on Metal1 to Metal5 and clock trunks on Metal4 and Metal5
* the reserved Metal5 tracks are obstructed and no grid shape is within their
  clearance
