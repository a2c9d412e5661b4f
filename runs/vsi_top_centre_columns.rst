vsi_top centre columns
======================

The placements in the first placement record met setup, but the placer's own
routability figure did not show whether the centre could be wired. We ran a
global route on the placed database, before the clock tree and without repair
(``make top-route-probe``, ``flow/vsi_top/route_probe.tcl``; the first of the
three probes below used the same commands in a session script).

Cause
-----

The first probe (commit 4810ba5) finished with congestion after 6 min 52 s::

  Metal2          185155         46221           24.96%             0 /  3 / 1508
  Metal3          347306        134683           38.78%             2 /  0 / 394
  Metal4          440156         40984            9.31%             0 /  3 / 363
  Metal5          406840         79032           19.43%             2 /  0 / 46
  Total          1379457        300920           21.81%             4 /  6 / 2311
  [WARNING GRT-0115] Global routing finished with congestion.

Almost every congested gcell lay over ``u_image`` or beside it (x 4000 um to
5500 um, y 100 um to 350 um). The macro blocks Metal1 to Metal4, so nothing can
cross it north-south. A count on the placed database found 519 nets that join
the logic above ``u_image`` to the corridor, the south pins or the partitions,
and the two columns of 58.8 um beside the macro had room for about 290. The
router detoured the rest, and wires such as the ready of ``u_link1``'s last
slice (1.1 pF) and ``u_bridge/response_rdata[16]`` (1.3 pF) reached several
millimetres. Timing on the routed estimate fell to -33.6 ns.

Over the SRAMs, Metal5 straps every 8.4 um left the few wires that could pass a
macro no free Metal5 track. We first spread them to 25.2 um (commit c377a9a),
which the partition also uses and which still crosses ``VDD!``. That cut the
congested gcells from 2,200 to 1,718, and the worst slack on the routed
estimate moved to -27.9 ns, so the columns were the real limit.

Fix
---

The centre is now 1014.72 um wide instead of 902.40 um (commit 6a47a6a), with
columns of 115 um sized for the crossing nets at about 2.5 free tracks per um.
The die grows by 112 um, to 9449.28 um.

==================================== ============= ============= =============
figure                               4810ba5       c377a9a       6a47a6a
==================================== ============= ============= =============
centre width                         902.40 um     902.40 um     1014.72 um
SRAM Metal5 strap pitch              8.4 um        25.2 um       25.2 um
placed clk setup WNS                 +0.951 ns     +1.015 ns     +0.315 ns
placed hold WNS (both corners)       -0.627 ns     -0.641 ns     -0.628 ns
global route overflow                2,311         not printed   0
congested gcells reported            2,200         1,718         0
global route wirelength              2,630,469 um  not printed   2,040,948 um
global route runtime                 6 min 52 s    about 7 min   20 s
setup WNS on the routed estimate     -33.590 ns    -27.900 ns    -0.915 ns
setup TNS on the routed estimate     -8755.0 ns    -8197.0 ns    -18.2 ns
==================================== ============= ============= =============

The placed setup slack fell by 0.7 ns because the result stream now sits
further from ``res_tready``, whose path takes ten gates after its 5 ns budget.
The placer's routability estimate (GPL-0041) rose from 584 to 738 while the
router found no overflow, so we do not judge routability by that estimate.

The worst path on the routed estimate runs from ``u_integrate/timer[0]`` to
``u_integrate/energy_term[16]`` in 10.24 ns. It is a chain of about 45 cells,
most of them a comparison of the frame timer, and it also holds a
``sg13g2_nor2_1`` that drives 0.18 pF (1.73 ns). Repair will resize the weak
drivers, but the depth is beyond the 25 to 30 gate levels that the RTL rules
allow.

Not run: repair after the global route, the clock tree, detailed routing.
