CI on a fresh clone of d0727d5
==============================

``bash .ci/run`` on a fresh clone of commit d0727d5, with the cases that answer
six survivors of the fca7155 draw (``runs/function_1.rst``), ended with
``ci: 5 passed, 0 failed`` in 17 min 3 s.

=============== ====================== ========================== ===========
level           mutants, all           mutants, control           mutant time
=============== ====================== ========================== ===========
``vsi_channel`` 28 of 30 (bar 26)      19 of 20 (bar 14)          1,018 s
``vsi_top``     26 of 30 (bar 26)      16 of 20 (bar 14)          937 s
=============== ====================== ========================== ===========

Survivors still open: in the partition the rotation memory wrapper's read
enable, lane 3's ``!op_next.delayed`` and ``!range_cell[6]`` of the band-pass;
at the top the partitions' ``leading1[0]``, ``norm0`` bit 19, ``norms_seen[5]``,
the sequencer's ``step[1]``, ``measured`` and ``rotate_end``, bit 18 of the
energy output and the clear-channel state of ``top_integrate``.
