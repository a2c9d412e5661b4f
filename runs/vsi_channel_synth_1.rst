vsi_channel first synthesis
===========================

The first synthesis of the full partition RTL (repository at cc98e65,
``make -f flow/flow.mk channel-synth``) mapped the flat netlist at the slow
corner with ABC's area script, ``REMOVE_ABC_BUFFERS = 1`` and the clock gates
(``sg13g2_slgcp_1``) kept as instantiated. Totals come from Yosys's statistics.
The counts without buffers and the padded area come from the outline step,
which counts on ``1_synth.odb`` with OpenSTA's buffer function, takes every
flop at the size of its scan twin and adds one site on each side of every
padded master.

======================================= ============
figure                                  value
======================================= ============
cells, total with the four macros       45,368
ABC buffers (``buf_*``)                 9,139
``sg13g2_dlygate4sd2_1`` used as buffer 11
cells without buffers (outline step)    34,538
flops                                   5,203
clock gates                             4
standard-cell area                      633,674 um2
padded area, scan flops                 620,514 um2
======================================= ============

The plan estimated 17,000 cells. Without buffers the partition has about
twice that, just over the 34,000 cells of the sign-off limits. The
padded area per cell is 18.0 um2. At 52% the outline comes to 2080.80 um by
1176.00 um, against about 1.5 mm by 1.2 mm in the plan.

The RTL changed several times during the day. The latest count, at RTL commit
09a57c3, is 41,654 cells with the macros, 8,599 buffers, 33,051 cells without
them, 5,238 flops and 607,026 um2 padded. Both counts put 5,200 flops without
a reset on ``sg13g2_dfrbpq_1``, so the floorplan step adds one ``sg13g2_tiehi``
for each of them (4,800 at 09a57c3), which the figures above leave out.
