Routed-database ECO
===================

The first whole sign-off runs left a short list of misses that a new placement
would not cure: the scan outputs had no port buffer, hold failed by 0.081 ns at
the partition and 0.041 ns at the top, the top missed setup by 0.303 ns and had
slew, capacitance, antenna and padding misses. We repair them on each level's
routed database as a flow stage (``make channel-eco``, ``make top-eco``,
``flow/eco.mk`` and ``flow/common/eco.tcl``) and take the result as the ``eco``
variant, which the sign-off configurations, the partition's views, our own
checks and the hand-off read.

The stage
---------

- ``signoff run --only parasitics`` on the ``base`` database gives the
  extraction at the slow and fast corners. The flow's own extraction is nominal
  only, and with it the top read setup 0.55 ns better than sign-off did (+0.244
  against -0.303 ns on the same database).
- The scan outputs that a flop still drives get an ``sg13g2_buf_4`` beside the
  port.
- Every net that breaks a slew or capacitance limit with its extracted wire
  gets an ``sg13g2_buf_8`` beside its driver.
- ``repair_design`` (20% margins), ``repair_timing -setup`` (0.05 ns at the
  partition, 0.25 ns at the top), ``repair_timing -hold`` (0.05 ns), then
  ``repair_design`` once more with every wire estimated from the placement.
- Every padded cell without its free site is moved with its neighbours. All
  cells that kept their master and place are locked for the legalization.
- The nets of every new, resized or moved cell are routed again by the
  incremental global route and ``detailed_route``, with antenna repair until
  ``check_antennas`` is clean, then fill and supplies, the flow's ``6_report``
  and the GDS merge.

Rounds
------

Each round started from the ``base`` database. Sign-off of the first round
found what the stage had not seen, because new nets carry no extracted wire in
its own timing:

============================== ============================================ ===============================================
round                          partition                                    top
============================== ============================================ ===============================================
1 (22a6b26), stage's view      hold -0.081 to +0.050 ns, 72 hold buffers    setup -0.303 to +0.079 ns, hold -0.077 to +0.051
1, sign-off                    setup and hold met; slew at 10 SRAM inputs   setup -0.074 ns (2 endpoints); slew 26 pins,
                               (``A_DIN[11]`` 1.452 ns, limit 0.595 ns),    capacitance 6 pins (``u_integ`` ``A_DOUT[3]``
                               driven by new delay cells                    83.4 fF, limit 64 fF), all as before the stage
2, changes                     slew and capacitance judged again after the  extracted long wires buffered at their driver
                               hold repair on placement estimates           (28 nets); setup margin 0.25 ns
============================== ============================================ ===============================================

The top's slew and capacitance misses survived the first round because
``repair_design`` sizes a net by its own wire estimate, and in this session the
estimate of an existing net is not its extracted wire. The longest of them was
a ``sg13g2_nand3_1`` in ``u_apb`` with 0.22 pF of wire (352 um to its single
load), which made a 3.0 ns edge.

Results of the second round are in ``runs/signoff_2.rst``.
