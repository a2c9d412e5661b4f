Release 1.0: release runs, hand-off views and a new user's trial
================================================================

Release runs
------------

After the recorded ``make signoff`` of ``runs/signoff_5.rst`` (54c750f), each
level was judged again with ``--release`` on the same databases, in the same
clone, each run with its own output folder::

   signoff run signoff/vsi_channel.toml --release -j 4 --out build/signoff/release_vsi_channel
   signoff run signoff/vsi_top.toml --release -j 4 --out build/signoff/release_vsi_top

The partition's run started once the partition's recorded run had passed and
ran beside the top's sign-off run and the own checks. The top's started after
the top's recorded run. Both pass with nothing open::

   PASS  record       21 of 21 items passed, 0 s
   figures: ... synth_cells=41650 die_area_um2=2.4171e+06 ... power_mw=41.818 period_ns=10 setup_slack_ns=0.090345 hold_slack_ns=0.041693 ...
   SIGNOFF PASS vsi_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  record       15 of 15 items passed, 0 s
   figures: synth_cells=17778 die_area_um2=1.2443e+07 ... power_mw=194.19 period_ns=10 setup_slack_ns=0.58459 hold_slack_ns=0.0492 ...
   SIGNOFF PASS vsi_top: 31 passed; not applicable: frozen, rebuilt, faults

=========================== ============================== =============================== ===========
run                         verdict                        longest check                   wall time
=========================== ============================== =============================== ===========
``release_vsi_channel_2``   ``SIGNOFF PASS``, 30 checks    ``mutants`` 3,897 s             about 65 min
``release_vsi_top_2``       ``SIGNOFF PASS``, 31 checks    ``mutants`` 2,296 s             about 38 min
=========================== ============================== =============================== ===========

The ``record`` check compares every figure with ``runs/signoff.csv``, which
the recorded run left unchanged. The partition bench took 45 s of processor
time for its three runs in the release run, on a loaded machine, against the
40 s that the sign-off command asks for.

Hand-off views
--------------

``make handoff`` collects each level's views of the ``eco`` database into
``build/handoff/vsi_channel`` and ``build/handoff/vsi_top``: the GDS, the
Verilog netlist, the LEF abstract, one Liberty view a corner (slow, typical
and fast), one SPEF a corner and one SDC a mode. The SPEF of each corner is the
sign-off run's own extraction. Before the release the target copied only the
flow's single SPEF and named the GDS and netlist ``6_final``; cd1ba84 gives
every file its level's name and one SPEF a corner, and its output was checked
in the clone of the closure run::

   handoff SDC vsi_channel func: 222 budgets by reference pin, written to build/handoff/vsi_channel/vsi_channel_func.sdc
   handoff SDC vsi_channel shift: 222 budgets by reference pin, written to build/handoff/vsi_channel/vsi_channel_shift.sdc
   handoff SDC vsi_top func: 594 budgets by reference pin, written to build/handoff/vsi_top/vsi_top_func.sdc
   handoff SDC vsi_top shift: 594 budgets by reference pin, written to build/handoff/vsi_top/vsi_top_shift.sdc
   build/handoff/vsi_top: vsi_top.gds vsi_top.lef vsi_top.v vsi_top_fast.lib vsi_top_fast.spef vsi_top_func.sdc
                          vsi_top_shift.sdc vsi_top_slow.lib vsi_top_slow.spef vsi_top_typ.lib vsi_top_typ.spef

The target takes about 80 s once the databases and the sign-off runs exist.
The top's abstract passes the rule check with its 3,002 Metal5 strips and no
shape within a reserved track's clearance (``runs/signoff_5.rst``).

The layout pictures made from the closure run's databases
(``make top-image-routed`` and ``make channel-image``, the top scaled to
1,600 pixels with 64 colours) are pixel for pixel the same as
``runs/vsi_top_routed.png`` and ``runs/vsi_channel_routed.png``, which were
made from the databases of ``runs/signoff_4.rst``, so they were kept.

New user's trial
----------------

The README's commands were run in order on fresh clones of 54c750f, as a new
user would, and what they printed was compared with the README.

================= =============================================== ==================================================
command           printed                                         against the README
================= =============================================== ==================================================
``make ci``       ``PASS`` for ``channel_function``,              agrees: five parts side by side and the line
                  ``top_function``, ``channel_flow``,             ``ci: N passed, N failed``. 19 min, with the
                  ``top_early`` and ``xcheck``, then              closure run on the same machine
                  ``ci: 5 passed, 0 failed``
``make signoff``  the run of ``runs/signoff_5.rst`` (with         agrees after one fix: the README gave no time
                  ``SIGNOFF_FLAGS=--record``), ``SIGNOFF PASS``   and did not name ``SIGNOFF_FLAGS``. It now gives
                  at both levels, every own check passing         about 3 h and the flag
``make handoff``  the four ``handoff SDC`` lines above            disagreed: one SPEF a level, where the README and
                                                                  the integration notes promise one a corner. Fixed
                                                                  in cd1ba84 as above
================= =============================================== ==================================================

The partition's bench in ``make ci`` printed the note that its runs took
50 s together, over the 40 s that the sign-off command asks for. The CI run
shared the machine with the closure run. The note does not fail the check.

CI at the release commit
------------------------

``.ci/run`` on a fresh clone of 8c32014 with an empty ``HOME``, on a machine
with nothing else running::

   PASS channel_function
   PASS top_function
   PASS channel_flow
   PASS top_early
   PASS xcheck
   ci: 5 passed, 0 failed

The partition bench's runs took 32.6 s (``workload``), 1.5 s (``reset``) and
1.7 s (``enable``) of processor time, 35.8 s together, and the sign-off
command printed no note on their length. The top's four runs took 32.9 s.
The same runs took 45 s in the partition's release run and 50 s in its
recorded run, both beside other flow runs, so the 40 s holds only on a
lightly loaded machine.

Not run
-------

- ``make signoff`` again at the release commit. The commits after 54c750f
  change the hand-off target, a make target for the top's reserved-track DRC,
  records and documents, and none of them changes an input of a flow stage.
- A detailed route of a test top over the delivered LEF with a net on every
  reserved track, and the kit's extra DRC rules.
