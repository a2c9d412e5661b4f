Clock trunks on Metal4 and Metal5
=================================

The rule check of the two-pass ECO layouts (``runs/rules_check_3.rst``) found
966 trunk pieces below Metal4 in the partition and 535 at the top. We worked
on a copy of the partition's flow from its base placement (variant ``trial``,
8 threads, outside the repository's build folder), judged each step with
``scripts/check_rules.tcl`` on the database it wrote, and then put the steps
into the flow (commit 9e9311b).

Causes
------

* The Metal4 supply straps (1.2 um at 50.4 um a supply) lay over 681 of the
  partition's 1,182 trunk cells once a strap's 0.8 um clearance is counted, so
  a straight via stack from those pins to Metal4 was impossible.
* The trunks were routed together with every other net, so their pins' stacks
  met other nets' Metal2 and Metal3 first, and the router took short Metal2
  and Metal3 jogs to a free Metal4 track.
* With Metal2 and Metal3 empty, the router still prefers a jog of a few
  microns to a longer Metal4 and Metal5 path between two stacked buffers.
* The main route and the ECO reroute trunk nets in regions where they repair
  other violations.

Steps and results
-----------------

=================================================== ============ ========== =====================
step on the trial copy                              pieces below router     note
                                                    Metal4       violations
=================================================== ============ ========== =====================
final ``eco`` database of 7801a79                   966                     before
trunk cells moved off the straps, trunks routed     669          0          Metal3 jogs beside
alone on Metal4 and Metal5 in the global route's                            pins
session
same with Metal2 and Metal3 blocked outside 0.45 um 669          0          obstructions not seen
pin windows, in the global route's session                                  by the router
windows in a session of their own, 0.45 um          not written  151        spacing to the window
                                                                            edges, then a crash
windows of 0.7 um, session of its own               4 (1 net)    0          two nets' windows
                                                                            merged
second pass for that net, other trunks fixed        0            0
main route, trunks unheld (first trial)             763          0          main route moved trunks
main route, trunks held as special wires            0            0          routed in 10.5 min
=================================================== ============ ========== =====================

The router's own lines for the last three:

::

   [INFO FLW-0927] trunks first, pass 1: 1 trunk nets with wire on Metal1 to Metal3 away from their pins
   [INFO FLW-0927] trunks first, pass 2: 0 trunk nets with wire on Metal1 to Metal3 away from their pins
   [INFO DRT-0199]   Number of violations = 0.
   a. trunk segments, patches and vias reaching below Metal4: 0, above Metal5: 0
   rules: PASS

Router faults met on the way
----------------------------

* A second ``detailed_route`` in one session stopped with DRT-0300
  (preferred access point not found) after a first one that had routed the
  trunks alone.
* In a fresh session the router crashed writing pin access points for nets
  marked special (``dbITerm::setAccessPoint``), so the trunk route and the
  held main route take the global route's access points
  (``-no_pin_access``).
* A special net that kept its guides crashed the global router's route check
  (``mergeSegments``), so held nets lose their guides.
* The router clears the routed wire of a special net when it writes its
  result, so a held trunk's wire is detached from its net during the route and
  attached again afterwards.
* With a held trunk and a newly placed cell (an ECO buffer or an antenna
  diode), ``-no_pin_access`` stops in ``GuideProcessor::coverPins``. The ECO
  and the post-route antenna repair therefore run without the hold, and the
  router's own antenna repair after the main route is skipped
  (``SKIP_ANTENNA_REPAIR_POST_DRT``). Antennas are repaired in the ECO passes.

The top
-------

The trunk route alone was tried on a copy of the top's base global route
(built before the strap keep-out existed). The first pass left 9 of 295 trunk
nets with stray Metal3, the second pass 3, each a Metal3 jog of 1.16 um beside
a pin under a Metal4 strap. Port pins were first left out of the windows,
which gave shorts at the ``clk`` and ``pclk`` ports, and are now included.

The clean-checkout build
------------------------

``make signoff SIGNOFF_FLAGS=--record`` was started on a fresh clone of
9e9311b with an empty build folder. The routed databases before the ECO pass
the rule check at both levels:

=================================== ============== ==============
``base`` ``6_final.odb``            partition      top
=================================== ============== ==============
trunk cells under a strap, moved    681 of 1,182   385 of 672
trunk nets strayed after pass 1     1 (pass 2: 0)  0
main route violations               0 (10.6 min)   0 (6.6 min)
trunk pieces below Metal4           0              0
reserved-track clearance misses     0              0
padding misses                      0              0
``rules:``                          PASS           PASS
=================================== ============== ==============

Through the ECO
---------------

The ECO's first pass stopped at its placement check with 4 padding misses
beside antenna diodes, which the ECO now inserts (the route's own antenna
repair is skipped). The diodes are now legalized with the padding and every
other cell locked (0f1baff), and the ECO was run again on the same build.

Its router then moved trunks again: the first pass's database has 235 trunk
pieces below Metal4, first ``clk Metal3 (804.380 62.480) (818.500 62.680)``.
The ECO repairs leave trunk nets and cells alone, but its detailed route
recomputes pin access and reroutes nets in the regions it repairs, and it
cannot hold the trunks (see above).

The same pass also left three trunk nets without any wire
(``clknet_5_0_0_clk_regs``, ``clknet_3_1_0_u_engine.datapath_clk_regs`` and
``clknet_3_1_1_u_engine.datapath_clk_regs``), so the sign-off extraction of
its database failed:

::

   fail slow_1p08V_125C: 3 of 44482 loaded nets have no or partial parasitics (unrouted or open?)

Lifting the trunks' dont-touch before the ECO's route (133f4c2) gave the same
three nets and the same 235 pieces. The cause is the hold in the main route:
it drops the trunks' guides, and the ECO's incremental global route does not
give a ripped net without guides a new route. 1c5aa2a writes the guides
before the hold and reads them back after it. The partition was routed again
with it on the same build (0 router violations) and its ECO's first pass run
again: the sign-off extraction of that pass now passes
(``PASS  parasitics   3 of 3 items passed``), so no trunk net is left
unrouted, but the pass has 346 trunk pieces below Metal4, first
``clk Metal3 (813.020 404.360) (818.500 404.560)``. The ECO's router reroutes
trunk nets, and with their guides back it uses the Metal2 and Metal3 pin
guides again. The second pass had not ended at this record's commit.

A repair of that database was tried by scratch script, outside the flow:
65 trunk nets with stray wire were routed again after a fresh global route,
with every other signal net held as fixed special wires (44,417 nets, 9 s to
convert) and the pin windows. Two nets still strayed and 31 router violations
against held nets were left after ten iterations, so it is not a stage yet.

ECO route with the trunks held
------------------------------

The ECO's route now runs as the main route does, with the trunks held as
fixed special wires (0b99900). The router cannot compute access points with
special nets present, and under ``-no_pin_access`` it stops on the new cells,
so each pass is split into sessions: the repairs end with ``pin_access`` on
the whole design and write the database, the route session holds the trunks
and routes with ``-no_pin_access``, and each antenna round (diodes,
legalization, ``pin_access``) is a session of its own before the route
session runs again.

Tried on the first pass of the same partition build (1c5aa2a, variant
``eco1t``, sign-off extraction of ``base``), with the scripts of 0b99900::

   [INFO FLW-0943] eco: 217 nets routed again
   [INFO FLW-0974] trunk hold: 444 trunk nets fixed with 13530 shapes
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0947] eco route: 0 trunk nets with wire on Metal1 to Metal3 away from their pins
   [INFO ANT-0002] Found 0 net violations.

The first route left antenna violations, one round of diodes and a second
route cleared them (292 violations at its first iteration, 0 at the end).
``scripts/check_rules.tcl`` on that pass::

   a. trunk segments, patches and vias reaching below Metal4: 0, above Metal5: 0
   b. within the clearance of a reserved track (0.21 um, 0.24 um beside widths over 0.39 um): 0
   c. without a free site on each side: 4, unplaced or off a row: 0
   rules: FAIL (c 4)

The four padding misses sit beside the round's diodes: the antenna session
loaded the rule procedures without setting the padding, so the diodes were
legalized without it. ce9d8f7 sets the padding there. The whole pass took
19 minutes (repairs 11, first route 7, antenna round and second route 1.5),
against about 12 minutes for the single session before.

===================================== ================ ================
first ECO pass, partition             one session      split, held
===================================== ================ ================
trunk pieces below Metal4             346              0
router violations at the end          0                0
antenna violations at the end         0                0
padding misses                        0                4 (fixed after)
===================================== ================ ================

On the clean-checkout build of the closure run the partition's first pass
ended with 0 trunk nets astray and 0 padding misses (36 diodes in one antenna
round). The second pass then stopped in its repairs::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_engine.u_clock_gate.u_cell/SCE' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net net19378

The ECO had marked every trunk cell dont-touch, clock gates included, and a
dont-touch load pin stops every buffer on its net. The four clock gates on
trunk nets are now left open to repair (930c8cf). The library has one gate of
each kind (``sg13g2_slgcp_1``, ``sg13g2_lgcp_1``), so a gate cannot be
resized, and the ECO now stops (FLW-0949) if any trunk cell changed master or
place after legalization.

Not checked on the trial
------------------------

No ECO, extraction, timing, antenna check or kit DRC was run on the trial
databases. Those figures come from the clean-checkout sign-off run.
