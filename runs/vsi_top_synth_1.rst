vsi_top first synthesis
=======================

The first synthesis of the top RTL (commit ea18cc2, ``make top-synth``) maps
every top unit at the slow corner with the area script of ABC, keeps the module
hierarchy, and takes ``vsi_channel`` as a black box from its RTL. The cells
were counted on ``1_synth.odb`` by ``flow/vsi_top/cell_count.tcl``, which runs
in ``make top-floorplan``. Flops count at the size of their scan twin, and
padded masters get one site on each side, as in the partition outline.

======================================= ============
figure                                  value
======================================= ============
cells, total                            17,778
cells without ABC buffers               16,341
ABC buffers (removed at the floorplan)  1,437
flops                                   2,757
cell area                               247,132 um2
padded area, scan flops                 299,862 um2
======================================= ============

The plan estimated 12,000 top cells. Without buffers the top has 16,341, which
is 36% over the estimate and within the 24,000 of the sign-off limits. The
padded area per cell is 18.3 um2, below the 24 um2 that the plan allowed.

Cells per unit, buffers included, from the synthesis report:

=========================== =======
unit                        cells
=========================== =======
``u_peaks``                 3,176
``u_result_stream``         2,867
``u_registers``             2,857
``u_integrate``             2,776
``u_link0`` to ``u_link3``  3,980 (ten slices of 398)
``u_backproject``           1,304
``u_apb``                   374
``u_bridge``                346
``u_clear``                 58
reset synchronizers         14
=========================== =======

The peak sorter, the result stream and the register file together hold half of
the top. The link slices are 398 cells for 33 bits each. These are the places to
look if the top must come nearer the estimate. The count rests on the RTL as of
this commit and was not repeated after later RTL changes.
