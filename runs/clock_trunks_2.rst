Clock trunks through clock gates and partition clock pins
=========================================================

The clock trace of the rule check (``scripts/check_rules.tcl``) and of the
flow (``flow/common/trunks.tcl``), which the trunk route, the trunk hold and
the ECO use, marked a clock net a leaf as soon as one of its pins was the
clock pin of a timing check. That took in the ``CLK`` pin of every
``sg13g2_slgcp_1`` and, at the top, each partition's ``clk`` pin, whose view
has check arcs. The nets into the partition's four clock gates and the four
nets into the partitions' clock pins lie above the last buffer before the
flops, yet neither the trunk route nor the check held them to Metal4 and
Metal5 (``runs/rules_check_1.rst`` states the old reading).

Change
------

- Both traces now mark a net a leaf only if it drives a sink that ends the
  tree there (a flop, latch or SRAM clock pin). A clock gate's ``CLK`` pin,
  which has an arc to ``GCLK``, and a partition's clock pin do not. The check
  knows a partition as a block whose view it reads from the partition views,
  the flow by its master name.
- The strap keep-out leaves partitions in place.
- The trunk route blocks Metal4 beside each partition clock pin's column for
  5 um outside the partition. In the run of f6b8cdf the trunk into
  ``u_chan2/clk`` came along the track beside the pin's column and jogged onto
  the pin, and the top's main route ended with one Metal4 spacing violation
  against the neighbouring ``scan_en`` net:

  ::

     violation type: Metal Spacing
        srcs: net:net11070 net:net11030
        bbox = (5221.6400, 112.8800) - (5221.8200, 113.0800) on Layer Metal4

  The violation stayed through both ECO passes of that run, although the
  kit's deck passed the GDS. A trial from the same placement with the block
  routed the top clean, and so did the run of c5b14ec.
- The rule check's planted faults gain 20 um of Metal3 on the net into the
  engine's clock gate (``clknet_1_0_1_clk``) in the partition and on the net
  into ``u_chan0/clk`` at the top (``scripts/check_rules_fault_top.tcl``).

Results
-------

Both traces on the ``eco`` databases of the run of c5b14ec (``make signoff``
from a fresh clone):

=========== ================ ================ ==================== ========
level       trunk nets, old  trunk nets, new  pieces below Metal4  verdict
=========== ================ ================ ==================== ========
partition   455              459              0                    PASS
top         285              289              0                    PASS
=========== ================ ================ ==================== ========

The four nets more in each level are the nets into ``u_engine.u_clock_gate``,
``u_bandpass.u_datapath_gate``, ``u_ingest.u_row_gate`` and
``u_ingest.u_update_gate`` in the partition, and the nets into the four
partitions' ``clk`` pins at the top. Each of the latter drives only the
partition's pin, or the pin and the buffer that feeds the next partition.

The planted faults in the same run:

::

   planted: Metal3 on rules_fault_trunk and on clknet_1_0_1_clk, two Metal5 faults on rules_fault_metal5, ...
   planted: Metal3 on net11072, the net into u_chan0/clk
   database, faulted      2        2        2        FAIL (a 2, b 2, c 2)
   top, faulted           1        0        0        FAIL (a 1)
   rules fault: PASS (every planted fault was reported)

Not checked
-----------

- The 1.2.1 databases are not on this machine, so the wire that those eight
  nets had below Metal4 in release 1.2.1 was not measured.
- The flow names the partitions in ``vsi_trunks::partitions`` rather than
  reading them from the views, so another hardened block would have to be
  added there.
