Three multiplier lanes, release 1.1
===================================

Release 1.1 takes the partition's Jacobi engine from four multiplier lanes to
three (``vsi_pkg::LANES`` = 3), the usable lane count nearest the planned
size. The function, ports, registers, ``FIGURE`` lines, clocks, modes,
memories, scan chains, constraints and yield rules are those of 1.0. This
record follows the change from the RTL to the signed-off layout.

Slot tables as built
--------------------

The engine section of the specification gives the tables. In short:

- A lane takes row ``l`` of a capture word directly only when ``l`` is its
  own lane number. Row 3, and any row that waits, reaches a lane through two
  16-bit late operands a lane, loaded one cycle ahead from the capture word,
  three 64-bit operand stages, the row register or the newest window entry.
  ``vsi_pkg::lane_plan`` decodes each lane's product from the operation's
  pattern and slot.
- A rotation takes 6 cycles a word pair. Rows 0 to 2 of the new ``p`` are
  rounded in slot 1 and row 3 in slot 3, row 0 of the new ``q`` in slot 4
  into the 16-bit held row and the rest in slot 5. Every word returns exactly
  8 cycles after its read (``WRITE_BACK_DELAY`` 8).
- Dot products take 4 cycles a word pair, row 3's three products in the
  fourth. Row rotation, norms and projection take two operations a word.

From the partition bench (``vsi_channel_tb``, three runs) and the engine's
unit bench:

=============================== ============== ============== ==============
figure                          budget         three lanes    four lanes
=============================== ============== ============== ==============
``pair_cycles``                 266            257            177
``pair_cycles * lanes``         800            771            708
one sweep                       --             518,112        356,832
frame overhead                  --             560,884        391,396
four sweeps and overhead        12,500,000     2,633,332      1,818,724
=============================== ============== ============== ==============

Write-slot and port assertions
------------------------------

The write-slot assertion of ``chan_engine`` now checks every row of the
result register: its tag must be the written word's, every row must have
been loaded at most 3 cycles before and one row at most one cycle before.
``tests/engine/faults.sh`` plants nine slot faults in copies of the RTL and
requires each to fire its own assertion in the engine's unit bench. It runs
in CI as the step ``slot_faults``
(``make -C tests/engine BUILD=... CASES=... faults``)::

   fault write_slot_held: fired chan_engine.sv:296 at 32395 ns (cycle 3240), held row released in slot 4, one slot early
   fault write_slot_held_late: fired chan_engine.sv:296 at 32395 ns (cycle 3240), held row released in slot 0 of the next word, one slot late
   fault write_slot_row3: fired chan_engine.sv:296 at 32385 ns (cycle 3239), row 3 of the new p rounded by lane 0 in slot 4, not 3
   fault write_back_early: fired chan_engine.sv:296 at 32385 ns (cycle 3239), WRITE_BACK_DELAY 7
   fault write_back_late: fired chan_engine.sv:296 at 32395 ns (cycle 3240), WRITE_BACK_DELAY 9
   fault bank_port: fired chan_window.sv:47 at 32415 ns (cycle 3242), WRITE_BACK_DELAY 12
   fault rotation_port: fired chan_rotation_memory.sv:35 at 33325 ns (cycle 3333), V write enable one cycle early
   fault rotation_port_delay: fired chan_rotation_memory.sv:35 at 33325 ns (cycle 3333), WRITE_BACK_DELAY 7, write-slot assertion removed
   fault switch_drain: fired chan_rotation_memory.sv:35 at 5212145 ns (cycle 521215), SWITCH drain of 2 cycles instead of 8

The ``switch_drain`` fault fires at the switch to Gram-Schmidt. A bank write
meets a bank read of its own bank only at a write-back of 11 to 13 cycles,
because the rotation's word pairs alternate between the banks, so the bank
fault uses 12. No fault was found that shows only at a round boundary: the
slot schedule is the same at every pair. Two trial edits of the round order
that let a pair read a column still being rotated failed the bench's data
check with no assertion, so no assertion covers that case. These weaknesses
stay listed:

- A write-back of 9 cycles is caught only by the write-slot assertion, and
  one of 10 without it only at the switch to Gram-Schmidt.
- A switch of 4 to 7 cycles passes the whole bench, so 4 of its 8 cycles are
  margin that nothing checks.

Cases
-----

Only lane-timing constants of ``tests/gen_cases.py`` changed (``git diff
3bbf7b6 -- tests/gen_cases.py``):

============================ ================= ================= =====================================
constant                     1.0               1.1               why
============================ ================= ================= =====================================
``PAIR_INTERVAL``            177               257               the partition's ``pair_cycles``
``PAIR_READ_DELAY``          335,826           497,155           alignment read before channel 0's
                                                                 sweep ends
``LATE_DELAY``               timeout + 2,300   timeout + 3,275   a delivery of 64 energies takes
                                                                 2,872 cycles, not 1,897
workload watchdog            32,000,000        48,000,000        39.4 M cycles at three lanes
full-scale, random-row and   3,000,000         4,500,000         4.32 M cycles (4 frames)
configuration watchdogs
back-pressure watchdog       5,000,000         7,500,000         5.40 M cycles (5 frames)
============================ ================= ================= =====================================

The alignment read ends 57 cycles before ``PAIR_CYCLES0`` changes, at both
lane counts (cycle 538,229 against 538,286 at three lanes, 375,925 against
375,982 at four), measured with a monitor bound into a scratch copy of the
top bench. ``LATE_DELAY`` was not among the constants that the change's plan
named. Without it the late profile's energies reached the top 500 cycles
before the time-out's image, and the top ``alignment`` run failed five checks
(channel 1 not counted late). With it they arrive 462 cycles after the image
starts, as at four lanes. The full-scale, random-row, configuration and
back-pressure cases run only in ``tests/run_bench.sh``, and they pass there.

Size
----

The partition flow's synthesis of the three-lane RTL (be77225) gives 38,931
cells, 30,836 without the ABC buffers and 592,465 um2 of padded cells, against
41,650, 33,051 and 607,026 um2 at four lanes. ``scripts/engine_size.tcl``
(one Yosys run of ``chan_engine`` with its hierarchy kept) puts the lanes at
10,522 cells against 12,429, and the engine at 17,940 against 19,742
(specification, Multiplier lanes). The plan's bound for the saving was at
most about 29,750 um2 of lane cells less about 10,500 um2 added. The padded
cells fell by 14,561 um2.

Placement
---------

Placed timing is judged by ``flow/vsi_channel/timing.tcl`` at the slow
corner with scan flops, clock gates, 5% derates and uncertainty, with ideal
clocks and estimated wires, and reports each group of lane flops.

================================ ============== ============== ==============
figure                           63bf454,       d2b7322,       66701b9,
                                 density 0.55   density 0.60   overflow 0.2
================================ ============== ============== ==============
worst setup, ns                  -0.350         +0.305         +0.391
into partial products            -0.350         +0.305         +0.391
into accumulators                +1.861         +1.610         +1.482
into late operands               +4.038         +4.244         +4.272
into operand stages              +5.222         +5.739         +6.159
into the result register         --             --             +0.474
into lane sums                   +1.055         +0.716         +0.528
placed wirelength, um            2,582,722      1,635,681      1,593,650
global-route overflow            at 30 rounds   none           none
================================ ============== ============== ==============

The operand stages and late operands are far from critical, so the row
selection at their inputs costs no time (design review S3). The worst lane
paths run from a bank word's capture flop into the partial products of the
lane that takes that row directly, as at four lanes.

The three placements differ in how global placement ended. The partition's
east region holds every cell at about 54% of its area, because the macro
column with its channels and bands is blocked. Toward the default 10%
overflow the last 100 iterations spread the cells over the whole region and
the wirelength grew by 6% every ten iterations. At 63bf454 (density 0.55)
this gave 2.58e6 um of wire, 78 slew misses at placement and global-route
overflow after 30 rounds, on both sides of the macro column's east edge and in
the south band. At density 0.60 one placement stopped early by chance (the
placer reverted to a snapshot when it diverged) and gave 1.64e6 um, but the
next netlist (be77225) converged and gave 2.06e6 um, -0.718 ns and 5,016
global-route overflow. Trials of the three causes on be77225 at placement:

============================== ============== ============== ==============
trial                          wire, um       setup, ns      slew misses
============================== ============== ============== ==============
stop at 20% overflow           1,593,650      +0.391         20
density 0.70                   1,904,213      +0.002         75
no routability mode            1,950,779      -0.066         72
============================== ============== ============== ==============

The flow now stops global placement at 20% overflow (``GLOBAL_PLACEMENT_ARGS``
in ``flow/vsi_channel/config.mk``). Detailed placement removes the rest of the
overlap, moving cells by 2.9 um on average. The first clock tree on that
placement then failed the placement check: the step that moves trunk cells
off the Metal4 straps put a clock load inside a macro's hard keep-out, where a
row begins. It now keeps out of the hard keep-outs (``flow/common/trunks.tcl``).

The first full build (d2b7322, a clean clone with ``make signoff``) missed
setup at sign-off by 0.125 ns. Every failing path ran from ``newest_row``
through the selection of the newest window entry into the ``y`` tree of the
lanes, while the worst path from a bank word had +0.127 ns. The newest entry
now comes through the late ``y`` operands, with its bank word read one
operation ahead, and the ``y`` tree lost that term (be77225). That build and
the next (be77225, stopped after its global route overflowed) have no sign-off
record.

Outline
-------

The outline is derived again at 52% by the flow's outline step from the
final netlist (specification, Partition floorplan and budgets): core
1659.84 um by 1398.60 um, die 1680.00 um by 1421.70 um (2,388,456 um2), and
a top of 7813.44 um by 1576.26 um (12,316,013 um2, 4.96:1) with 20.16 um
channels. Both dies are goals of the project's sign-off configurations, under
the specification's ceilings.

Sign-off
--------

One ``make signoff SIGNOFF_FLAGS=--record`` ran from a fresh clone of
66701b9, with the locked limits beside it and an empty ``build/``, from
15:49 without a stop. Both levels were rebuilt to GDS (partition in about
50 minutes, top ECO done at about 17:25)::

   SIGNOFF PASS vsi_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL vsi_top (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, faults, record
     fail capacitance/func/slow_1p08V_125C: 1 pins over; worst output2798/X 300 fF (at most 300)
     fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst output2798/X 300 fF (at most 300)

``output2798`` is the ``sg13g2_buf_1`` that drives the output ``res_tdata[3]``.
Its load is 300.008 fF against the cell's 300 fF limit. The top's ECO buffers
nets over a slew or capacitance limit with a 20% margin, so this net was well
under the limit in the ECO's own view; why its final wire came out longer
was not traced. It stays open in ``signoff/pending``.

========================================= ======================== ========================
figure                                    ``signoff_vsi_channel_6``  ``signoff_vsi_top_6``
========================================= ======================== ========================
setup, slow, with OCV                     +0.129 ns                +0.299 ns
hold, fast                                +0.041 ns                +0.016 ns
die                                       2,388,456 um2            12,316,013 um2
cells after synthesis                     38,927                   17,778
placed cells                              43,314                   23,797
power at typical                          39.51 mW                 184.6 mW
static IR drop                            0.129%                   0.121%
clock slew at typical                     114 ps                   116 ps
lines and branches                        99.2% and 98.1%          99.7% and 98.4%
mutants caught, all and control           29 of 30, 19 of 20       96.7%, 17 of 20
bench runs                                63 s (against 40 s)      46 s
========================================= ======================== ========================

- The partition's worst setup path runs from ``bank0_word[3]`` into lane 0's
  partial product, its own row. At four lanes it was +0.090 ns.
- Survivors of the draw: partition 8 and 110, top 92, 99 and 106, all
  answered by the proofs of ``runs/mutants_2.rst``, which pass on this RTL.
- The partition bench's three runs took 63 s of processor time on the
  loaded machine, against the 40 s that the sign-off command asks for. This
  stays a listed miss.

Own checks
----------

``make handoff`` and ``make own-checks`` ran at the end of the same run. The
run took 163 minutes in all and ended with exit status 2, because of the
top's sign-off and two own checks:

================================= ========== ===============================================================
check                             verdict    result
================================= ========== ===============================================================
scan shift (``make scan-shift``)  PASS       partition chains of 1,331 and 1,332 flops, top chains 16 to 19
flat timing                       FAIL       hold, fast, both modes: -0.067 ns on 6 endpoints,
                                             ``prof2_tvalid`` to ``u_chan2/u_ingest.beat_valid``;
                                             setup +0.129 ns, every other class met
rule check and planted faults     PASS       both layouts and both abstracts; every planted fault reported
reserved-track DRC                PASS       no marker at a reserved wire
clock and SRAM-input reports      ran        ``build/reports``
view check (``make timing-model``) FAIL       12 arcs: ``res_tready`` setup up to 0.035 ns optimistic
antenna check                     PASS       303 pins match the database; the planted fault is caught
================================= ========== ===============================================================

The flat hold miss sits on a profile input of partition 2, which the top's
own run times through the partition's Liberty view (+0.016 ns there). The
view check's miss is on one input of the top. Neither was traced in this
session.

Not done
--------

- The top is not signed off, so its release run was not made. The
  partition's release run on the same databases, in the same clone, passes
  with nothing open::

     signoff run signoff/vsi_channel.toml --release -j 4 --out build/signoff/release_vsi_channel
     SIGNOFF PASS vsi_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
- The first two full builds (d2b7322 and be77225) were stopped and have no
  records beyond the figures above.

