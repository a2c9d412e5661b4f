Surviving mutants at three lanes
================================

The sign-off command's default mutant draw was run on the three-lane RTL of
63bf454 at both levels, with the bench and coverage, outside the closure
run::

   signoff run signoff/vsi_channel.toml -j 4 --only lock,design,bench,mutants,coverage --out build/signoff/mut_ch
   signoff run signoff/vsi_top.toml -j 4 --only lock,design,bench,mutants,coverage --out build/signoff/mut_top

Both pass. The partition caught 29 of 30 mutants and 19 of 20 control
mutants, the top 100% and 17 of 20. The command set aside partition 12 and 13
and top 14, 18 and 28 by its own rule, and proved partition 4, 25, 28, 101
and 105 equivalent itself. Five mutants survived, at the same places as the
survivors of the four-lane draw (``runs/mutants_1.rst``):

=========== =========== ============================================= ======================================
mutant      level       place and change                              answer
=========== =========== ============================================= ======================================
9           partition   ``vsi_sram_1024x64``, ``write`` stuck at 0    equivalent, proved (``tests/mutants/p8``,
                        in ``~write``, so the macro writes through    mutant 8 of the four-lane draw)
110         partition   ``chan_bandpass``, ``clean_ready`` without    equivalent, proved (``p110``, unchanged)
                        ``!range_cell[6]``
92          top         ``u_chan1`` sequencer, hold of ``measured``   equivalent, proved (``p92``, adapted)
                        inverted
99          top         ``u_chan2`` project, ``norms_seen[5]``        equivalent, proved (``p99``, unchanged)
                        inverted at the adder
106         top         ``top_integrate``, ``own_enable`` default 1   equivalent, proved (``p106``, unchanged)
=========== =========== ============================================= ======================================

No survivor is a real fault, so no case was added. Coverage in the same runs
is 99.2% of lines and 98.1% of branches in the partition and 99.7% and 98.4%
at the top.

Proofs on the three-lane RTL
----------------------------

Every proof under ``tests/mutants`` was run again with ``sby -f`` from its
own folder, on the RTL of be77225, the release's RTL (the newest window entry
through the late operands came after the draw above). A proof must pass and
its bad twin, the same check on a deliberately wrong input, must fail:

===================== ========================== ==========================
proof                 verdict                    bad twin
===================== ========================== ==========================
``p8``                PASS, 31 s                 FAIL, 9 s
``p31``               PASS, 2 s                  FAIL, 23 s
``p92``               PASS (k-induction), 1 s    FAIL, 257 s
``p92_wait``          PASS, 142 s                FAIL, 398 s
``p99``               PASS, 400 s                FAIL, 1 s
``p99bmc``            PASS to depth 12, 84 s     (none)
``p106``              PASS, 3 s                  FAIL, 395 s
``p110``              PASS (k-induction), 8 s    FAIL, 9 s
===================== ========================== ==========================

Three proofs had to change with the lanes:

- ``p8`` checks that no lane ever uses a word that a write of ``u_rotation``
  left in its capture flop. Its monitor read the removed ``lane_op_t``
  fields. It now marks the three operand stages too and takes each lane's
  operands from ``lane_plan``, one cycle ahead for the late operands, as
  ``chan_lanes`` does. A write-back of ``V`` lands in the capture of slots 2
  and 3 of a rotation, whose stages the slot table never reads. A scratch
  variant that marks one cycle early fails at the first write-back of ``V``,
  so the monitor is tight on the write timing.
- ``p92`` follows the pair interval through a dot of 64 cycles and a
  rotation of 192. Pairs start 0, 64 and then 257 cycles apart, the RTL takes
  the 64 at the second start and the mutant only the 257 at the third, so
  both report 257. Three lemmas were added (the step is always a dot, a wait
  or a rotation, a dot's cycle is below 4 and a rotation's at most 5).
- The bad twins of ``p92`` and ``p92_wait`` stopped at steps 1,100 and 1,045,
  before the first pair of a frame, so they passed where they must fail. This
  was so at four lanes too. The row rotation now takes 2,048 cycles and the
  first pair starts at step 2,066, so the twins run to 2,140 and 2,070 steps
  and now fail.

``p99_bad``, ``p8_bad`` and ``p92_wait_bad`` run without SymbiYosys's AIGER
trace step, which crashed on the unnamed inputs that ``memory_map -formal``
makes for the lane accumulators and the project buffer. Their logs give the
failing frame but no trace.

The folder names keep the numbers of the four-lane draw. Partition mutant 9
of this draw is answered by ``p8``.
