vsi_top first placement
=======================

The first placements of the top ran ``make -o channel-abstract top-place`` on
the partition abstract in ``build/vsi_channel/abstract`` (2088.96 um by
1176.00 um, from the placed partition, not from a routed one). The die is
9336.96 um by 1330.56 um. Timing is at placement with estimated parasitics,
ideal clocks, 5% derates and the SDC's uncertainty, setup at the slow corner
and hold at both corners.

Both runs met the setup target of this milestone (clk no worse than -0.5 ns)
with margin. The first run left the band under ``u_table`` almost empty, while
the integration, peak, result and register logic crowded the band under
``u_integ`` next to the links and the south pins. We gave that lower band two
thirds of the free centre height instead of 40% (``macros.tcl``), which moved
``u_integ`` about 170 um north. Everything else was left as it was.

==================================== ================ ================
figure                               lower band 40%   lower band 65%
==================================== ================ ================
commit                               ea18cc2          4810ba5
func, clk setup WNS (slow)           +0.881 ns        +0.951 ns
func, pclk setup WNS (slow)          +7.212 ns        +6.657 ns
func, setup TNS                      0.000 ns         0.000 ns
func, hold WNS (both corners)        -0.646 ns        -0.627 ns
shift, setup WNS                     +4.720 ns        +4.786 ns
shift, hold WNS                      -0.385 ns        -0.406 ns
global placement density overflow    0.194            0.191
routability overflow estimate        669              584
placed cells                         21,183           21,146
cell area                            326,055 um2      325,812 um2
utilization, partitions as macros    87.4%            87.4%
==================================== ================ ================

Lines from the second run::

  [INFO GPL-0041] Total routing overflow: 584.2001
  [INFO GPL-0101]    Iter: 3254, overflow: 0.191, keep resizer changes at: 1, HPWL: 1410443075
  VSI func clk setup_wns_ns 0.951
  worst slack min -0.627
  floorplan: die 9336.96 x 1330.56 um (7.0:1), centre 902.40 um wide
  FLOORPLAN CHECK PASS

Worst paths
-----------

Second run, func mode, slow corner. Arrival counts from the clock edge and
includes the 5 ns input delay where the start is a port.

======================================= ============================================= ========= ========
start                                   end                                           arrival   slack
======================================= ============================================= ========= ========
``res_tready`` (port)                   ``u_result_stream/res_tdata[27]`` D           8.411 ns  +0.951
``res_tready`` (port)                   ``u_result_stream/res_tdata[29]`` D           8.411 ns  +0.951
``u_registers/control[2]``              ``u_link2/g_slice[1].u_slice/out_valid`` D    8.194 ns  +1.101
``u_registers/control[2]``              ``u_integrate/energy_term[2]`` D              8.211 ns  +1.106
``psel`` (port, pclk)                   ``u_apb/request_wdata[23]`` D                 12.36 ns  +6.657
``u_bridge/response_error`` (clk)       ``u_apb/prdata[7]`` D (pclk)                  2.502 ns  +7.159
======================================= ============================================= ========= ========

* ``res_tready`` passes ten gates of ``u_result_stream`` before the data
  flops, 3.4 ns after its 5 ns budget. The data load depends on the stream's
  ready combinationally.
* The channel enable in ``CONTROL`` takes about 20 gates through the
  arbitration of ``u_integrate`` into the ready of the last slice of
  ``u_link2`` and on to that slice's ``out_valid`` and data enables, 27 cells
  in all. The last slice sits in the corridor under partition 2, so the path
  also crosses a long wire. Registering the ready in ``u_integrate`` would
  remove it.
* In shift mode the worst clk path is ``rst_n`` through the synchronizer
  bypass to ``u_backproject/step[2]`` (4.88 ns against the 10 ns bound).
* Hold is not repaired before the clock tree. The worst misses are the
  ``A_DIN`` pins of ``u_table`` at the slow corner (-0.627 ns), as the review
  expected for SRAM inputs, and the APB outputs against 0.6 ns of hold
  uncertainty (-0.406 ns).

Checks
------

* ``scripts/check_floorplan_top.tcl`` passes (partition grid and order, channels,
  SRAM order and orientation, keep-outs, pin sides, 634 reserved tracks, no pin
  above Metal5).
* ``vsi_rules::unpadded_instances`` finds no listed cell without its padding,
  and ``vsi_rules::reserved_violations`` no supply shape too close to a
  reserved track.
* ``signoff run signoff/vsi_top.toml --early`` on the placed database passes
  ``lock``, ``constrained`` and ``exceptions`` and fails ``sdc``: every port of
  the shift mode, and the scan ports in func, have delays that no
  ``[[timing.port]]`` entry of the configuration covers.

Not run: global routing, the clock tree and any repair after it, so the
congestion figure is the placer's own estimate, and the slack rests on ideal
clocks and the placed partition's timing views, which are estimates.
