Routed-database ECO, first run
==============================

The first whole sign-off runs left a short list of misses that a new placement
would not cure: the scan outputs had no port buffer, hold failed by 0.081 ns at
the partition and 0.041 ns at the top, the top missed setup by 0.303 ns and had
slew, capacitance, antenna and padding misses. We repair them on each level's
routed database, as a flow stage (``make channel-eco``, ``make top-eco``,
``flow/eco.mk`` and ``flow/common/eco.tcl``), and take the result as the
``eco`` variant that the sign-off configurations, the partition's views and the
hand-off read.

The stage
---------

- ``signoff run --only parasitics`` on the ``base`` database gives the
  extraction at the slow and fast corners. The flow's own extraction is nominal
  only, and with it the top read setup 0.55 ns better than sign-off did (+0.244
  against -0.303 ns on the same database), so repairs against it would stop
  short.
- The scan outputs that a flop still drives get an ``sg13g2_buf_4`` beside the
  port.
- ``repair_design`` (slew and capacitance margins of 20%), ``repair_timing
  -setup`` with the flow's 0.05 ns margin, then ``repair_timing -hold`` with
  0.05 ns.
- Every padded cell without a free site is moved together with its neighbours.
  All cells that kept their master and place are locked for the legalization,
  so only new, resized and moved cells go elsewhere.
- The nets of every changed or moved cell lose their wires, are routed again
  by the incremental global route and by ``detailed_route``, then antenna repair
  and detailed routing repeat until ``check_antennas`` is clean.
- Fill and supplies, then the flow's own ``6_report`` and GDS merge on the
  ``eco`` variant.

Results
-------

Figures of the stage's own session (slow and fast sign-off extraction):

========================= ================ ================ ================ ================
item                      partition before partition after  top before       top after
========================= ================ ================ ================ ================
worst setup slack (ns)    0.194            0.194            -0.303           0.079
worst hold slack (ns)     -0.081           0.050            -0.077           0.051
scan output buffers       4 missing        4 added          2 missing        2 added
slew and capacitance      8 and 3 nets     8 buffers        55 and 52 nets   7 buffers, 4 resized
hold buffers                               72                                9
cells moved for padding                    34                                23
nets routed again                          177                               52
router markers                             0                                 0
antenna nets              8 after routing  0 (14 diodes)    1 after routing 0 (2 diodes)
padded cells without site 10               0                7                0
========================= ================ ================ ================ ================

The partition's worst hold path before the stage is the one sign-off reported
(rotation macro ``A_ADDR[5]``, -0.081 ns), and the top's worst setup path
(``u_registers/control[1]`` to ``u_integrate/energy_term[18]``, -0.303 ns) is
also sign-off's, so the stage times against the same figures.

Notes
-----

- New and rerouted nets are timed without wire parasitics inside the stage
  (``EST-0027``), which is why the margins stay at 0.05 ns. The sign-off run on
  the result is the verdict.
- The detailed router leaves more clock-trunk pieces below Metal4 after the
  stage: 980 in the partition against 902 before (``scripts/check_rules.tcl``).
  The trunk rule stays open.
