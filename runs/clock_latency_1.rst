Clock latency of the top's timing model
=======================================

The timing-model comparison of the closure run (``runs/signoff_4.rst``) found
the ``clk`` latency of the top's Liberty view far below the block's. We
repeated the view's own session (``flow/vsi_top/abstract.tcl`` at the slow and
fast corners, on the ``eco`` database of ``signoff_vsi_top_4``) with
``report_clock_latency`` added just before ``write_timing_model``, once
without and once with ``-include_internal_latency``, and read the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs that the writer put
on ``clk`` in the same session. The probe was a copy of the script with the
two reports inserted; it is not part of the flow.

Results
-------

=========================================== ============== ==============
``clk`` latency, rise (fall), ns            slow           fast
=========================================== ============== ==============
block, least (SRAM ``A_CLK``)               1.564 (1.647)  0.793 (0.828)
block, top's own registers, most            4.106 (4.300)  2.091 (2.174)
block, partition pin ``u_chan3/clk``        2.263 (2.359)  1.201 (1.239)
block, with the partitions' internal        5.119 (5.455)  2.554 (2.664)
view, ``min_clock_tree_path``               1.646 (1.734)  0.835 (0.872)
view, ``max_clock_tree_path``               2.156 (2.247)  1.144 (1.180)
=========================================== ============== ==============

The check arcs of the same view agree with the block within 0.36 ns at every
port (``make timing-model``), so the arcs are written from the propagated
clock. Only the two clock-tree-path figures are off. The minimum is close to
the block's least latency, but the maximum matches no sink of the block: it
is below the top's own registers (4.11 ns) and even below the partitions'
clock pins (2.26 ns). The figure is made inside ``write_timing_model``, whose
source is not on this machine, so the cause was narrowed to the writer and
not traced further.

Consequence
-----------

The chip must not balance its tree to the view's ``max_clock_tree_path``. The
block's figures above (``clk`` from 1.56 to 5.46 ns at slow, 0.79 to 2.66 ns
at fast, counting the registers inside the partitions) are the ones to use,
and the port budgets count from the mean arrival at the block's registers.
The integration notes carry these figures.

Release 1.0.1 writes the top's views from the flat routed block and sets
both clock-tree figures from the registers' measured latencies
(``runs/views_1.rst``).
