Cell count and the choice of LANES
==================================

The first synthesis of each level in the flow (runs ``vsi_channel_synth_1``
and ``vsi_top_synth_1``) gave these counts.

===================== ======== ================ ============ ======== =========
level                 cells    without buffers  padded area  planned  size bar
===================== ======== ================ ============ ======== =========
``vsi_channel``       45,368   34,538           620,514 um2  17,000   51,000
``vsi_channel`` later --       33,051           607,026 um2  17,000   51,000
``vsi_top``           17,778   16,341           299,862 um2  12,000   36,000
===================== ======== ================ ============ ======== =========

The later partition count is from RTL commit 09a57c3. The size bar is 1.5 times the ``cells`` of each level's limits. The partition
is nearly twice its plan. The engine alone synthesizes to 19,264 cells
(yosys, slow-corner cells, before buffering), of which the four lanes are
about 11,900. The row register holds the raw 32-bit beats until ``tlast``
(2,048 flops against the plan's 832), and about 5,200 flops without reset
each take a tie cell, because every flop of the kit has a reset pin.

LANES
-----

The engine section of the specification works out the slot table of each lane
count. Three lanes close the 8-cycle write-back exactly, five close it but miss
the pair budget (176 cycles against 160), and six do not close it. The plan's
rule, the value nearest the planned 17,000 cells among those whose table
closes, therefore points to three lanes, which would save roughly a quarter of
the lanes' cells.

We kept ``LANES = 4``. The engine's RTL and its slot schedule are written for
four lanes, and no synthesis at three lanes has been run, so the saving is an
estimate. This stays open: the change needs a three-lane slot schedule in the
RTL, a cell count from synthesis and the pair budget of 266 cycles checked by
the workload.

The outline was derived from the synthesized counts, not the plan's, so the
partition grew to 2058.24 x 1176.00 um (doc/spec/partition_budgets.rst).
