Partition aspect for a 5:1 top
==============================

The statement of work, Targets, asks for a block of about 5:1 with the
partitions side by side. The partition synthesizes to 33,051 cells, and held
at the plan's height its 52% outline was 2058.24 um by 1176.00 um, which made
the top 9326.40 um by 1330.56 um, or 7.0:1. The area of the partition is fixed
by its cells, but its aspect is free.

Change
------

* ``PARTITION_CORE_HEIGHT`` in ``flow/vsi_channel/config.mk`` sets the core
  height to 1398.60 um (74 periods of 18.9 um), derived in the partition
  floorplan note from the top's 4w + 1093.44 um by h + 154.56 um. The outline
  step takes the width from the 52% utilization and stops if the column and
  its bands do not fit.
* Channels A and B go from 20 to 30 rows (113.40 um), the south band from
  113.40 um to 189.00 um and the north band from 94.50 um to 189.00 um (plus
  the 2.74 um of rounding).
* Macro orientations, keep-outs, pin sides, grid and reserved-track rules are
  unchanged. The top scripts derive everything from the abstract and needed no
  change.

Runs
----

Repository at e1b11eb, ``make channel-place`` (4 min 29 s at 4 threads, from
the existing synthesis), ``make channel-views``, then
``make -o channel-abstract top-place`` (3 min 43 s) and
``make top-route-probe``. From the floorplan and timing logs::

   [INFO FLW-0922] outline: core 1680.00 x 1398.60 um at 52.0%, die 0 0 1700.16 1421.70
   placed func slow: worst setup slack -0.148 ns, TNS -0.467 ns, worst hold slack -0.608 ns
   placed shift slow: worst setup slack 16.677 ns, TNS 0.000 ns, worst hold slack 0.307 ns
   vsi_top outline: die 0 0 7894.08 1576.26, core 19.20 18.90 7874.88 1557.36
   VSI func clk setup_wns_ns 0.608

==================================== ===================== =====================
figure                               before (c377a9a and   after (e1b11eb)
                                     7a6ef3d)
==================================== ===================== =====================
partition die                        2058.24 x 1176.00 um  1700.16 x 1421.70 um
partition core utilization, padded   52.0%                 52.0%
partition placed cells               43,992                44,233
partition utilization, unpadded      54.5%                 54.7%
partition global placement overflow  0.099                 0.099
partition clk setup WNS, slow        -0.120 ns             -0.148 ns
partition clk setup TNS, slow        -0.120 ns             -0.467 ns
partition hold WNS, ideal clocks     -0.615 ns             -0.608 ns
partition slew violators             0                     5
top die                              9326.40 x 1330.56 um  7894.08 x 1576.26 um
top aspect ratio                     7.0:1                 5.01:1
top utilization, partitions as       86.3%                 85.6%
macros
top placed cells                     21,604                21,680
top clk setup WNS, slow              +0.847 ns             +0.608 ns
top hold WNS                         -0.616 ns             -0.635 ns
top global-route overflow            0                     0
top global-route wirelength          2,067,343 um          1,954,180 um
top setup WNS on the routed estimate -0.350 ns             +0.289 ns
==================================== ===================== =====================

The partition's worst paths still end in the lanes. They now start at
``u_engine.u_sequencer.newest_row[5]`` (44 to 53 levels), which was the third
path before at +0.131 ns, and eight endpoints miss by up to 0.148 ns. These
paths are deeper than the RTL aims at, whatever the outline.

The top's worst placed path runs from ``u_registers/control[0]`` through the
``u_integrate`` comparison into ``u_link2/g_slice[1].u_slice/out_valid``
(8.722 ns). The narrower block shortens the corridor, so total wirelength
drops by 5% and the routed estimate meets setup before repair.

Capture and launch flops
------------------------

We counted the flops wired straight to each SRAM pin (nets of six pins or
fewer) and how many of them lie in the channel beyond the pin edge:

======================= ================ ================
macro                   before           after
======================= ================ ================
``u_rotation``          62 of 64         83 of 107
``u_bank0``             61 of 63         71 of 98
``u_bank1``             61 of 80         64 of 74
``u_state``             137 of 162       160 of 193
======================= ================ ================

The others sit just east of the column (x from 800 um to 940 um), next to
the channel ends. The totals differ between runs because repair buffers a
different set of nets.

Misses and open points
----------------------

* Five SRAM inputs exceed the 0.60 ns slew limit by up to 0.08 ns
  (``u_rotation`` and ``u_bank0`` ``A_DIN[28]`` and ``A_DIN[21]``,
  ``u_bank0`` ``A_ADDR[0]``). Each is driven by a ``sg13g2_buf_1`` that
  placement left in channel B. Repair reads the flow SDC and found three slew
  violations, all fixed, while the placed report reads the functional SDC. A
  second run with ``SLEW_MARGIN = 20`` on repair left only ``u_bank0``
  ``A_ADDR[0]`` but took setup to -0.182 ns (TNS -0.631 ns), so it was not
  kept. The clock tree and post-tree repair will have to clear these.
* The partition setup miss (-0.148 ns) is within the -0.5 ns allowed at
  placement but is still a miss.

CI checks
---------

* ``make channel-ci``: ``CI CHECK PASS`` in both modes.
* ``scripts/check_floorplan.tcl``: ``FLOORPLAN CHECK PASS`` (utilization 55.6%
  after global placement, 5,238 scan flops, four clock gates).
* ``scripts/check_floorplan_top.tcl`` on the placed top: ``FLOORPLAN CHECK
  PASS``, die 7894.08 x 1576.26 um (5.0:1).
* ``signoff run signoff/vsi_channel.toml -j 4 --early
  build/vsi_channel/ci/placed.odb``: ``lock``, ``constrained``, ``exceptions``
  and ``sdc`` pass, ``SIGNOFF PARTIAL`` with no FAIL.
* ``signoff run signoff/vsi_top.toml -j 4 --early build/vsi_top/placed.odb``:
  the same four pass, ``SIGNOFF PARTIAL`` with no FAIL.

The pictures are ``vsi_channel_placed.png`` and ``vsi_top_placed.png``.

Not run: the clock tree, hold repair, detailed routing and the full CI script
(``scripts/ci.sh``). Its partition flow step was run by hand as listed above.
