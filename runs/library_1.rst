Release 1.2: the standard cells on the kit's Liberty 0.1.4
==========================================================

Releases 1.0 to 1.1 timed the standard cells with the flow platform's copy of
their Liberty, revision 0.1.3. Release 1.2 reads the kit's own Liberty,
revision 0.1.4, in every stage, own script, view and sign-off corner. The RTL,
outline, constraints and yield rules are those of 1.1 (1c5029f).

Gap on the 1.1 databases
------------------------

Before any change, the flat-timing script of 1c5029f timed that commit's
sign-off databases (the run of ``signoff_vsi_top_9``) with the kit's
Liberty, its own ``make flat-timing`` figures on 0.1.3 beside. Worst slack in
ns, failing endpoints in parentheses (all four partitions):

====================== ========== ========== ==========================
class                  check      0.1.3      0.1.4
====================== ========== ========== ==========================
inside_partition       setup slow +0.129     -0.213 (24)
top_only               setup slow +0.438     +0.256
top_input_to_partition setup slow +0.689     +0.531
partition_to_output    setup slow +0.607     +0.592
inside_partition       hold fast  +0.044     -0.007 (22)
top_input_to_partition hold fast  +0.131     +0.062
top_to_partition       hold fast  +0.146     +0.069
top_only               hold fast  +0.083     +0.040
====================== ========== ========== ==========================

Shift mode misses in the same places at fast hold and passes at slow. The
partition's own sign-off checks on 0.1.4 (``--only timing`` with the kit's
corners) gave the same setup figure, -0.21272 ns on 6 of 10,960 endpoints,
and fast hold -0.0038 ns at ``prof_tdata[31]``.

The worst setup path on 0.1.4 runs from ``u_engine.u_lanes.total_alpha[15]``
to ``u_engine.u_lanes.emit_samples[9]``. Timed alone on both revisions with
the partition's SDC, it reads +0.157 ns on 0.1.3 and -0.213 ns on 0.1.4. Its
cells and routing are the same. The data arrival grows from 11.715 ns to
12.091 ns, because the path's 30 nets carry 654 fF with the pins' maximum
capacitance against 624 fF (22 of them heavier at the report's 1 fF
resolution, the flop's Q net 65 fF against 60), while the capture clock's
first ten nets carry 529 fF with the minimum against 552 fF. Each data cell
is 1 to 7% slower.

Synthesis of the partition on both revisions (``make channel-synth``, the
same RTL and scripts) does not give the same netlist:

=================== ============= =============
figure              0.1.3         0.1.4
=================== ============= =============
cells               38,927        38,924
logic cells         30,834        30,833
cell area           1,186,694 um2 1,184,230 um2
``sg13g2_buf_4``    890           734
``sg13g2_buf_1``    5,789         5,973
=================== ============= =============

Apart from the source attributes, 180,328 lines of the two netlists differ.
The single ``capacitance`` of each pin is the same in both revisions, so ABC's
mapping depends on more of the library than that. The sizing of buffers moved
most, and the gates are nearly the same. Synthesis on 0.1.3 in two folders gave equal netlists, so the
difference is the library's.

Change
------

- ``flow/library.mk`` sets ``STDCELL_LIB_DIR`` to the kit's folder. Both
  levels' ``config.mk`` set ``SLOW_LIB_FILES``, ``FAST_LIB_FILES``,
  ``TYP_LIB_FILES`` (and the top's ``LIB_FILES``) from it. Every own script
  reads it through ``scripts/stdcell_liberty.tcl``, which prints
  ``liberty FILE revision R`` after each read. The flow's rule hook prints the
  stage's files with their revisions, and synthesis prints the file's
  revision line. ``git grep`` finds no project file that names the platform's
  standard-cell Liberty.
- Both sign-off configurations list ``slow_1p08V_125C``, ``typ_1p20V_25C``
  and ``fast_1p32V_m40C`` with the kit's Liberty as ``lib``, and the kit's
  SRAM views in every ``[[macro]]``.
- The views. On 0.1.4 the earliest and latest clock-to-output paths of both
  levels differ by more than the SDC's derates, because the early paths see
  the lighter minimum loads (up to 0.084 ns at the partition's slow corner
  and 0.125 ns at the top's on the 1.1 databases). The view writer stopped on
  that. One table serves both checks, so the slow and typical views keep the
  latest figure and the fast view the earliest, the side that binds at each
  corner, and the view's comment states the difference. Flat timing judges
  the other side. Each input now carries its net's capacitance range, and
  each view names its standard-cell file and revision. The view check holds
  the other side of an output to the stated difference plus 5 ps, and
  ``make timing-model`` now plants a view with one setup arc 0.1 ns
  optimistic, which the check must reject.
- The top's ports. Every data input's first load is its buffer at the pin,
  the scan inputs of the top's chains included (they are stitched after the
  flow buffers the ports, so they get buffers of their own), and the nets
  between each input and its buffer are held from repair, so hold delay cells
  go behind the buffer. In 1.1, 190 inputs had a hold cell as their first
  load, ``scan_in[0]``'s 1.2 mm from its pin. Each of the top's chains now
  starts on the flop nearest its ``scan_in`` pin and ends on the flop nearest
  its ``scan_out`` pin (``SCAN_ENDS_AT_PORTS``).

Placement and closure
---------------------

Nothing in the partition's flow was changed for 0.1.4. Its placed timing at
slow, with scan flops, clock gates, OCV and uncertainty, reads +0.252 ns
(+0.391 ns in 1.1), with the partial products the worst lane group, so routing
started with setup met. The clock tree step repaired setup from -0.103 to
+0.216 ns and inserted 668 hold buffers (464 in 1.1). On the sign-off
extraction of the routed database setup read -0.158 ns and hold -0.090 ns,
and the first ECO pass repaired both (+0.123 and +0.052 ns), and the second read
+0.113 and +0.049 ns and ended at +0.113 and +0.051 ns. No path class needed
the RTL, so the RTL freeze held.

At the top, the clock tree step inserted 1,252 hold buffers (680 in 1.1), and
the two ECO passes ended at +0.313 ns setup and +0.082 ns hold. The final
netlists hold 909 delay cells in a partition (704 in 1.1) and 1,322 in the
top (1,028).

Ports and the port-register clock spread
----------------------------------------

In the final top every data input drives only its buffer, at most 50 um from
the pin (``scan_in[0]`` to ``scan_in[3]`` 24 to 28 um), and 207 port nets are
held from repair. ``penable`` has no load, because the APB slave starts a
transfer on ``psel``, and ``clk`` and ``pclk`` go to their trees.

The 1.1 spread of 0.430 ns (slow, ``clk``) was at ``u_registers/pair_cycles[37]``,
the head of chain 2 at (4330, 91) um beside the scan pins, whose clock
arrived at 4.400 ns against a mean of 3.970 ns. Its clock branch held two long
nets, which a hold report at slow shows: 243 fF from
``clkbuf_3_5_4_clk_regs`` into ``wire10949``, a buffer that a repair step put
on the clock net (0.386 ns), and 226 fF from ``clkbuf_6_42_0_clk_regs`` into
the leaf buffer (0.242 ns). In 1.2 the chains'
ends are the flops nearest their ports, the tree is built again, and no port
register sits behind such a branch. The spread is 0.186 ns, with
``u_result_stream/upper_half`` latest at 4.104 ns against a mean of
3.919 ns (typical 0.142 ns, fast 0.110 ns). ``pair_cycles[37]`` is no longer a
port register, and no wire buffer sits on its clock branch.

Sign-off run
------------

One ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of 3dff3fd with
the locked limits beside it and an empty ``build/``, on 15 cores, from 11:09
on 2026-12-26, without a stop::

   SIGNOFF PASS vsi_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS vsi_top: 30 passed; not applicable: frozen, rebuilt, faults, record

These are ``signoff_vsi_channel_10`` and ``signoff_vsi_top_10``. The run
before it, of f0e69e8, stopped at the partition's views, whose writer failed
on the clock-to-output spread described above, and was ended there.

========================================= ======================== ======================== ========================
figure                                    vsi_channel 1.2          vsi_top 1.2              1.1 (partition, top)
========================================= ======================== ======================== ========================
setup, slow corner with OCV               +0.114 ns                +0.358 ns                +0.129, +0.438 ns
hold, fast corner                         +0.029 ns                +0.073 ns                +0.041, +0.083 ns
port-register clock spread (slow, clk)    0.293 ns                 0.186 ns                 0.319, 0.430 ns
clock slew at typical                     96 ps                    70 ps                    114, 76 ps
die                                       1680.00 x 1421.70 um     7813.44 x 1576.26 um     the same
cells after synthesis                     38,924 (30,833 logic)    17,778 (16,315 logic)    38,927, 17,778
placed cells                              43,855                   23,882                   43,314, 23,626
cell area                                 726,992 um2              384,165 um2              720,720, 379,874 um2
utilization                               57.8%                    86.0%                    57.5, 86.0%
power at typical                          39.87 mW                 186.2 mW                 39.51, 184.5 mW
static IR drop                            0.131%                   0.176%                   0.129, 0.145%
SRAM data output load at slow             10.2 fF of 64            55.0 fF of 64            not judged
lines and branches                        99.2% and 98.1%          99.7% and 98.4%          the same
mutants caught, all and control           29 of 30, 19 of 20       29 of 30, 17 of 20       the same
bench runs (``rtl_simulation_s``)         64.6 s (against 40 s)    49.2 s                   70.0, 52.1 s
========================================= ======================== ======================== ========================

- The partition's worst setup path runs from ``bank1_word[22]`` into lane 1's
  partial product, the class of 1.1's worst path. Its worst hold is at the
  input ``eng_tready``, whose SDC budget has a minimum input delay of zero.
  The worst between registers is +0.052 ns.
- The top's worst setup is the budget from ``u_chan3`` to ``scan_out[19]``,
  its worst hold from ``u_registers/cfg_data[9]`` into ``u_chan0`` through the
  partition's view.
- The worst SRAM output loads are ``u_state.u_macro/A_DOUT[50]`` in the
  partition and ``u_image/u_macro/A_DOUT[4]`` at the top. Sign-off now holds
  them to the 64 fF of the kit's views.
- The RTL did not change, so the mutant draw is 1.1's, and its survivors are
  those proved equivalent in ``runs/three_lanes_3.rst``.

Own checks
----------

In the same run every own script passed, with ``make signoff`` ending with
exit status 0:

- Scan shift on both final netlists: 4 partition chains of 1,331 or 1,332
  flops and 20 chains at the top, every flop in a chain, and every chain shifts.
- Flat timing on 0.1.4 in both modes at slow and fast: setup +0.114 ns inside
  a partition and +0.592 ns in the top at slow, hold +0.045 ns inside a
  partition, +0.085 ns in the top, +0.089 ns from the top into a partition and
  +0.141 ns from the inputs into a partition at fast.
- The rule check on both layouts and both abstracts, its planted faults
  reported, and the partition's reserved-track DRC (4,096
  ``metal1_pin_Offgrid`` markers on SRAM pins, none at a reserved wire).
- The clock and SRAM-input reports.
- The view check: at every port the top's views read at most 0.1 ps more
  slack than the flat block on the compared side and at most 15.8 ps less.
  On the side each view states, the outputs read at most 0.111 ns optimistic
  at slow hold, within the stated 0.123 ns, and 0.092 ns at fast setup,
  within 0.088 ns and the 5 ps allowance. The planted view, with the setup
  arcs of ``prof0_tlast`` 0.1 ns lower, failed as it must
  (``prof0_tlast input setup fall clk view 0.0844 ns optimistic``).
- The antenna check and its planted fault.

Every view that ``make handoff`` wrote names ``revision 0.1.4`` in its
comment, and the partition's views carry the capacitance range of each input.
The top's views add at most 0.7 ps of driver delay at any port
(``pwdata[13]``), where 1.1's added 22.6 ps at ``scan_in[0]``.

Library in the logs
-------------------

Of the 151 logs under ``build/`` of the run that read a standard-cell Liberty,
none names the platform's copy. The own scripts print
``liberty FILE revision 0.1.4`` after each read (101 such lines in the output
of ``make signoff``), and the flow's rule hook does the same in the
placement and clock-tree stages. ORFS's other stage logs (routing, fill,
reports, the ECO sessions) and Yosys's logs name the kit's file by its path
only. The revision line of synthesis is in the output of ``make signoff``.
Both sign-off runs' timing scripts read the kit's standard-cell and SRAM
views. In CI, the partition flow's and the top's synthesis logs show 0.1.4.

Top trial on 1.1's partition
----------------------------

Before the run, the top's port change (3017ded) ran alone on 1c5029f's
partition and views with the cells on 0.1.4, through its ECO, and was timed
with ``signoff run --only timing`` (run ``top_trial_3017ded``): setup
+0.187 ns, hold +0.055 ns, port-register spread 0.271 ns, every input's first
load its buffer. The partition views of that trial hold for 0.1.3, so its
figures are not the release's.

The 1.2 databases on 0.1.3
--------------------------

``make flat-timing STDCELL_LIB_DIR=<the platform's folder>`` timed the
databases of the run on 0.1.3, each session's log reading
``revision 0.1.3``. Every session passes (worst slack in ns, func mode;
shift mode ends PASS with the same hold figures):

====================== ========== ========== ==========
class                  check      0.1.4      0.1.3
====================== ========== ========== ==========
inside_partition       setup slow +0.114     +0.394
top_only               setup slow +0.592     +0.773
partition_to_output    setup slow +0.308     +0.328
inside_partition       hold fast  +0.045     +0.091
top_only               hold fast  +0.085     +0.096
top_to_partition       hold fast  +0.089     +0.155
top_input_to_partition hold fast  +0.141     +0.200
====================== ========== ========== ==========

A chip still on the platform's copy can take the 1.2 block, with more slack
at every class than on 0.1.4.

Beside the run
--------------

``make rules-drc-top`` on the run's top GDS, with a wire on each of the 751
reserved tracks, passed: 6,656 ``metal1_pin_Offgrid`` markers on SRAM pins
and none at a reserved wire (run ``rules_drc_top_3dff3fd``, about 48 minutes).

The release runs (``signoff run --release``) on the run's databases, after
``--record``, each with its own output folder:

::

   SIGNOFF PASS vsi_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS vsi_top: 31 passed; not applicable: frozen, rebuilt, faults

These are ``release_vsi_channel_6`` and ``release_vsi_top_5``, with nothing
open.

Not checked
-----------

- The partition bench's three runs take 64.6 s against 40 s, a listed miss.
- ORFS's stage logs outside our hooks and Yosys's logs give the kit's file by
  its path, without a revision line.
- The kit's extra DRC rules were not run, and no test top was routed over the
  delivered LEF.
