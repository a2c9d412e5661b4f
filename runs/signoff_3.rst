Whole sign-off runs on the two-pass ECO databases
=================================================

Both levels were judged by the whole ``signoff run ... -j 8 --record`` on the
``eco`` databases built at 7801a79 (``runs/eco_2.rst``), with ``patience = 3``
and the kit's main DRC rules (``[decks] extra_rules = false``, as a release of
over 10,000 cells runs them). ``--record`` wrote each run's figures to
``runs/signoff.csv``.

Both runs end ``SIGNOFF PASS``::

   SIGNOFF PASS vsi_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS vsi_top: 29 passed; not applicable: frozen, rebuilt, goals, faults, record

Partition (``signoff_vsi_channel_3``)
-------------------------------------

::

   PASS  electrical   19 of 19 items passed, 134 s
   PASS  slack        39 of 39 items passed, 139 s
   PASS  routing      6 of 6 items passed, 817 s
   PASS  drc          3 of 3 items passed, 1318 s
   PASS  lvs          12 of 12 items passed, 1321 s
   PASS  mutants      2 of 2 items passed, 2163 s
   PASS  power        3 of 3 items passed, 2443 s
   PASS  ir           2 of 2 items passed, 2524 s
   figures: ... power_mw=41.816 period_ns=10 setup_slack_ns=0.19225 hold_slack_ns=0.036834 ...

- Setup +0.192 ns at slow, hold +0.037 ns (was -0.012 ns in
  ``signoff_vsi_channel_2``).
- Power 41.82 mW on the 36-frame workload at typical (clock 18.49 mW).
- Static IR drop 0.158% on VSS and 0.122% on VDD, against the partition's
  share of 2.0%.
- DRC (main rules) took 22 minutes on this machine, the whole run 42 minutes.

Top (``signoff_vsi_top_3``)
---------------------------

::

   PASS  electrical   19 of 19 items passed, 170 s
   PASS  slack        39 of 39 items passed, 173 s
           note: timed by the project's Liberty views as given, not flat: vsi_channel
   PASS  power        4 of 4 items passed, 624 s
           note: each vsi_channel counts with the 41.82 mW of its own run
   PASS  ir           2 of 2 items passed, 1019 s
   PASS  lvs          12 of 12 items passed, 1237 s
           note: black boxes, not checked inside: vsi_channel (passed in .../signoff/vsi_channel/report.json)
   PASS  drc          3 of 3 items passed, 1413 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: ... power_mw=194.52 period_ns=10 setup_slack_ns=0.14298 hold_slack_ns=0.051322 ...

- Setup +0.143 ns, hold +0.051 ns, no slew or capacitance miss (the three
  slew pins and the SRAM output of ``signoff_vsi_top_2`` are repaired).
- Power 194.5 mW, in which each partition counts with its own run's 41.82 mW.
- Static IR drop 0.161% on VSS and 0.117% on VDD, against the top's share of
  1.0%.
- The top's DRC ended 24 minutes into the run. With the partition's own run
  passed on the same GDS, the partitions are black boxes in the top's decks.
  In the earlier session the partition had not passed, the decks read the
  whole die flat, and they had not finished after two hours.

A first top run was started before the partition's run had ended. Its LVS
reached the partition first and gave ``ERROR lvs 12 of 13 items passed`` with
``inside/vsi_channel: nothing shows that this macro is clean``, since the
partition's own report did not exist yet. All of its other checks up to then
passed. We stopped it and started the run above once the partition's run had
passed.

Left open
---------

The sign-off command passes at both levels, but our own rule check still finds
clock-trunk wire below Metal4 (``runs/rules_check_3.rst``), so the design is not
signed off. The kit's extra DRC rules were not run at either level.

Mutant survivors
----------------

Both levels clear the mutant bars, but these mutants of the draw survive and
have no better test yet (from each run's ``mutants/mutants.csv``):

- partition 8: ``vsi_sram_1024x64`` write stuck at 0 in the read enable
  (``runs/function_1.rst`` argues it is unobservable; not proved);
- partition 110: ``chan_bandpass`` ``!range_cell[6]`` stuck at 0 in the
  ``clean_ready`` term;
- top 31 and 92: ``chan_sequencer`` ``step[1]`` stuck at 0 and ``measured``
  inverted, in ``u_chan1``;
- top 34 and 99: ``chan_project`` bit 19 of ``norm0`` and ``norms_seen[5]``, in
  ``u_chan2``;
- top 106: ``top_integrate`` clear-channel state, ``own_enable``.
