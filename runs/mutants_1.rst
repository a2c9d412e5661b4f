Surviving mutants and the partition bench time
==============================================

The whole sign-off runs on the two-pass ECO databases left seven mutants of
the sign-off command's default draw alive: partition 8 and 110, and top 31,
34, 92, 99 and 106. We answered each with a test or with a proof run, and cut
the run time of the partition bench. Nothing under ``rtl/`` changed, so the
draws are the same as in those runs. The changes are in the partition bench,
the case generator and its cases, and the partition's list of runs.

Survivors
---------

=========== =========== ============================================= ======================================
mutant      level       place and change                              answer
=========== =========== ============================================= ======================================
8           partition   ``vsi_sram_1024x64``, ``A_REN`` high during   equivalent, proved
                        writes, so the macro writes through
110         partition   ``chan_bandpass``, ``clean_ready`` without    equivalent, proved (second round)
                        ``!range_cell[6]``
31          top         ``u_chan1`` sequencer, ``step == WAIT`` with  equivalent, proved
                        ``step[1]`` stuck at 0 (``head_p``)
92          top         ``u_chan1`` sequencer, hold of ``measured``   equivalent, proved (second round)
                        inverted
34          top         ``u_chan2`` project, bit 19 of ``norm0``      caught by the top ``workload`` run
                        lost on a store
99          top         ``u_chan2`` project, ``norms_seen[5]``        equivalent, proved
                        inverted at the adder
106         top         ``top_integrate``, ``own_enable`` default 1   equivalent, proved
=========== =========== ============================================= ======================================

Top 34 is a real fault. With one component, a column after the leading one
whose norm is less than 2^19 below it is taken as leading when bit 19 of the
leading norm is set. No run had such a near tie in channel 2. In the top
``workload`` run channel 2 now takes five mutually orthogonal full-scale rows
(rows of the 64 x 64 Hadamard matrix with random signs). Every sample
saturates, so the window rows have equal norms at right angles and the
columns after a sweep differ in norm only in their low bits. The generator
keeps drawing until a frame has such a near tie and the fourth frame still
gives 0x4000_0000 at some cell. Channel 3's rows change too, since the
channels share one random stream. The run length is unchanged. Replayed by its
number on the mutant bench of the sign-off run, the mutant now fails::

   BENCH ERROR cycle 3031861 pclk cycle 1515930: result frame 2 beat 4 is 504e3796 last 0 user 0,
   expected 5051357e last 0 user 0

Proofs
------

Each proof is a SymbiYosys run (``abc pdr``) on the RTL as read by
``read_slang``, from a start of zeros with every reset and input free and
``scan_en`` and ``scan_mode`` held low. Where a macro is inside, its read data
is a free input and the clock gate cell is modelled as its latch
(``multiclock on``). A mutant that changes a unit's ports is checked by a
small monitor, bound into the RTL, that marks the values the mutant changes
and asserts that nothing uses them. Every monitor was also run once with a
deliberate error and failed. The scripts are kept under
``build/mutant_proofs/`` and are not committed.

* Partition 8. With ``A_REN`` high on a write, the macro's output register
  takes the written word, where the RTL keeps the last read word. The monitor
  on ``chan_engine`` marks the capture flop after a write and follows the mark
  through ``previous_word`` and ``delayed_word``. It asserts that no lane
  product that an accumulator or the rounding takes has a marked operand
  (a marked ``x`` is allowed only with every ``y`` choice off). The write
  slots of ``V`` fall on cycles 2 and 3 of a rotation word and on cycle 2 of
  a Gram-Schmidt dot word, and those issue slots read only the delayed words::

     SBY 16:16:11 [p8] engine_0: Property proved.  Time =   216.63 sec
     SBY 16:16:11 [p8] DONE (PASS, rc=0)

  With reads marked as well, the monitor fails at step 11.
* Top 31. The mutated compare differs from ``step == WAIT`` only for the code
  3, which ``step`` never takes. Proved on ``chan_sequencer`` with every input
  free (``assert (step != 2'b11)``, PASS in under a second). The same check of
  code 2 fails at step 1139.
* Top 99. The count runs 0, 33, 2, 35 and so on, but equals 64 at the 64th
  norm and at no other count below 128, and nothing else reads it. A miter of
  ``chan_project`` against its mutated copy, with every input free, compares
  all outputs::

     SBY 16:07:09 [p99] engine_0: Status returned by engine: PASS
     SBY 16:07:09 [p99] summary: Elapsed process time [H:MM:SS (secs)]: 0:00:39 (39)

  The same miter with bit 19 of ``norm0`` lost (top 34) fails.
* Top 106. The extra reads of ``u_integ`` change only the macro's output
  register. The monitor on ``top_integrate`` marks that register after a read
  that only the mutant makes and asserts that neither the ``SHIFT`` state nor
  the back-projection, two cycles after its own read, takes a marked word.
  Proved on ``vsi_top`` with the partitions as free stubs::

     SBY 16:22:09 [p106] DONE (PASS, rc=0)

  Counting every own read as extra, the monitor fails at step 2032.

Not proved in the first round (both proved in the second round below):

* Partition 110. ``range_cell`` is 64 only from the load of the 64th energy
  until ``frame_active`` falls, and the project has then handed over all 64
  samples. Its next samples need a ``frame_start``, which waits for
  ``frame_active`` to fall. The invariant ``!(clean_valid && frame_active &&
  enable && step == 0 && range_cell[6])`` was run on the whole partition
  (365 flops after reduction). PDR was still undecided after 30 minutes, and
  a gate-level abstraction of 44 flops gave a trace that does not hold on the
  full model.
* Top 92. With the hold inverted, ``measured`` follows the parity of
  ``interval``, so only odd intervals are compared. Pair starts are 48 cycles
  apart once per frame and 177 cycles apart after that, so the reported
  longest interval is 177 either way. A copy of the interval registers with
  the mutation, checked against ``pair_cycles`` on ``chan_engine``, was still
  undecided after 38 minutes of PDR. A proof needs the pair schedule as an
  invariant.

Second round: partition 110 and top 92
--------------------------------------

The two open proofs were run again with a model that k-induction can take.
``formalff -declockgate`` turns every flop behind a clock gate into a flop on
``clk`` with the gate's enable, with ``clk`` held low so that the gate's
latch passes its enable straight through. Every flop starts from any value
with reset in the first cycle, every port is free and SRAM read data stays a
free input.

* Partition 110 (``p110.sby``). Every use of ``clean_ready`` is qualified by
  ``clean_valid``, so the invariant above is the whole claim. It is proved on
  ``vsi_channel`` by k-induction at depth 3 with 31 lemmas in
  ``frame_check.sv``, each asserted and so proved in the same run. The key
  lemma is a sample account: in the projection phases, four times the sample
  groups that reached the project equals the band-pass's handshakes plus
  ``clean_valid`` plus ``buffered_count``.
* Top 92, in two halves. On ``chan_engine`` with free inputs
  (``p92_wait.sby``, PDR) a sweep's WAIT with pairs still to come always finds
  ``coefficient_ready`` high (the first WAIT has 2 cycles in hand). On
  ``chan_sequencer`` (``p92.sby``) that same file is read as an assumption
  (``chformal -assert2assume``), and 11 lemmas give the pair schedule: 0, 48,
  then 177 cycles between pair starts. A copy of the mutated registers then
  reports the same longest interval as ``pair_cycles``.

Each planted error is a changed lemma in the same run, because the main
properties are reached only hundreds of thousands of cycles after reset.

==================== =================== ================= =====
run                  engine              result            time
==================== =================== ================= =====
``p110.sby``         smtbmc yices, prove PASS, k-induction 8 s
``p110_bad.sby``     smtbmc yices, bmc   FAIL at step 11   8 s
``p92_wait.sby``     abc pdr             PASS              72 s
``p92_wait_bad.sby`` smtbmc yices, bmc   FAIL at step 1042 371 s
``p92.sby``          smtbmc yices, prove PASS, k-induction 1 s
``p92_bad.sby``      smtbmc yices, bmc   FAIL at step 1091 64 s
==================== =================== ================= =====

::

   SBY 22:52:30 [/tmp/v110] summary: successful proof by k-induction.
   SBY 22:52:30 [/tmp/v110] DONE (PASS, rc=0)
   SBY 22:52:31 [/tmp/v92] summary: successful proof by k-induction.
   SBY 22:53:24 [/tmp/v92w] DONE (PASS, rc=0)
   SBY 22:53:33 [/tmp/v110b] DONE (FAIL, rc=2)

Every survivor of the default draw at both levels is now caught or proved
equivalent.

Bench time
----------

The partition's runs took 58 s together in the first bench check below, over
the 40 s budget. Most of it is the ``workload`` run, whose 36 frames are
needed because the window reaches row 35, the last sample of the first word
of ``u_bank1``, only in the 36th frame after a clear. Each frame costs at
least one sweep and the re-orthonormalization (about 748,000 cycles), and
every frame already runs one sweep except the one that measures the sweep.
Fewer sweeps therefore gain nothing, and the figures are measured as before.

The time was cut in three ways:

* The bench's waits (profile beat accepted, drain, ``sts_busy``,
  ``prof_tready``, energy beat) sleep on an event from the monitor instead of
  polling every cycle, which saves about a fifth of a frame's run time. A
  wait on an output now ends one cycle later than before.
* The ``malformed`` run is gone from the list. Its five malformed profiles and
  the discarded profile after the missing ``tlast`` now run in the
  ``workload`` between the fourth full-scale frame and the radar frames. The
  energies of the workload are unchanged.
* The ``reset`` run ends on one frame instead of two. The frame from the empty
  model is taken up to its 63rd energy beat and its last beat is held when the
  core is reset. A held beat keeps its place in ``expect.hex`` (new command
  ``WAIT_TAKEN``). The ``enable`` run abandons the frame after the enable in a
  profile during its sweep, instead of completing it and abandoning the next.

The ``malformed`` case is still generated and passes on its own, as do the
other cases that the list does not run.

================================== ============ ============
run                                before (s)   after (s)
================================== ============ ============
``+test=workload``                 52.3         39.0
``+test=reset`` (random start)     2.4          1.4
``+test=malformed``                2.0          --
``+test=enable``                   3.0          1.7
all runs                           59.6         42.1
================================== ============ ============

The table is from runs side by side on the same machine, the committed bench
and cases against the new ones, two at a time, so each run slowed the other.
The sign-off's bench check (``--only lock,design,bench -j 4``) gave these
totals, and the machine's load moves them by a third:

=============================== ============== ==================================
check                           runs took      machine
=============================== ============== ==================================
before, 4 runs                  58.2 s         load about 1
after, 3 runs                   33.5 s         idle (workload 30.4 s)
after, 3 runs                   45.4 s         load about 4 (workload 41.5 s)
=============================== ============== ==================================

Figures of the workload: ``FIGURE lanes 4``, ``FIGURE pair_cycles 177``,
``FIGURE sweep_cycles 356832``, ``FIGURE frame_overhead_cycles 391396``, the
same as before.

Mutant checks after the change
------------------------------

Both levels' mutant checks were run again on the final benches and cases
(``signoff run ... --only mutants -j 2``):

=============== ======================= ======================= ==================
level           all, before and after   control, before, after  survivors after
=============== ======================= ======================= ==================
``vsi_channel`` 29 of 30, 29 of 30      19 of 20, 19 of 20      8, 110
``vsi_top``     28 of 30, 29 of 30      17 of 20, 17 of 20      31, 92, 99, 106
=============== ======================= ======================= ==================

Every partition mutant caught before is still caught, the bank 1 address bit
(16), the bank 1 enable (10) and lane 3's operand choice (29) by the
``workload`` run. Those the ``malformed`` run caught first are now caught by
the ``reset`` and ``enable`` runs, and mutant 1 by a hang of the ``reset``
run. An earlier try that moved the ``enable`` run's frames into the workload
lost partition 93 and 111, which need the frame on two components from the
cleared state, so the ``enable`` run stays. The checks took 1,851 s and
1,801 s on a loaded machine.

Open
----

* Partition 110 and top 92 have no proof.
* The partition's runs stay close to the budget, and on a loaded machine they
  take longer. The 36 frames of the workload are the floor.
* The top bench's four runs took 45 s in one check and 38 s in another with
  the new ``workload`` case, against the same 40 s budget. Its waits poll
  every cycle as the partition's did.
* The description of the partition runs in the specification (Verification)
  still lists the ``malformed`` run and the two frames of the ``reset`` and
  three of the ``enable`` run.
* Coverage was not run again.
