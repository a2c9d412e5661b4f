CI on a fresh clone of fca7155
==============================

``bash .ci/run`` on a fresh clone of commit fca7155 with an empty ``build/``
and an environment without ``FLOW_HOME`` or ``PDK_ROOT`` (the script's
defaults found the flow and the kit) ended with::

   PASS channel_function
   PASS top_function
   PASS channel_flow
   PASS top_early
   PASS xcheck
   ci: 5 passed, 0 failed

   real	19m53.690s

This run was the first with the partition's four bench runs (workload of 34
frames, reset from a random start, malformed, enable).

=============== ========= ====================== ========================== ===========
level           bench     mutants, all           mutants, control           mutant time
=============== ========= ====================== ========================== ===========
``vsi_channel`` pass      27 of 30 (bar 26)      17 of 20 (bar 14)          1,189 s
``vsi_top``     pass      26 of 30 (bar 26)      14 of 20 (bar 14)          1,004 s
=============== ========= ====================== ========================== ===========

Survivors, still to be answered with better tests:

* ``vsi_channel``: the rotation memory wrapper's read enable (``~write``
  stuck), bit 32 of the state word written back by the band-pass (bit 0 of the
  background) in ``chan_state_port``, lane 3's ``!op_next.delayed`` in
  ``chan_lanes``, the second leading component's choice in ``chan_project``
  (two control mutants) and ``!range_cell[6]`` in ``chan_bandpass``.
* ``vsi_top``: ten survivors in the partitions' sequencer, projection,
  band-pass output and configuration, and the clear-channel state of
  ``top_integrate`` (listed in the run's mutants.csv).
