Functional checks at the first full RTL
=======================================

We ran the sign-off command's function groups, the four-state check and the
whole CI script on a fresh clone of commit c8938e3, with an empty ``build/``
(``bash .ci/run``, 27 min 55 s wall time on 15 cores).

==================== ================================= ===========================================
level                check                             result
==================== ================================= ===========================================
``vsi_channel``      lock, design                      pass
``vsi_channel``      bench (8 runs then listed)        pass, runs 77 s in all
``vsi_channel``      mutants                           pass, 1,670 s at 5 jobs
``vsi_top``          lock, design                      pass
``vsi_top``          bench (4 runs)                    pass, runs 40 s in all
``vsi_top``          mutants                           pass, 1,141 s at 5 jobs
both                 early runs (sdc, constrained,     pass (SIGNOFF PARTIAL), partition on the
                     exceptions)                       globally placed database, top on its netlist
``vsi_channel``      floorplan check                   pass, utilization 55.5%, 5,238 scan flops
``vsi_top``          four-state check (Icarus)         pass, 5,998 cycles, no unknown control output
==================== ================================= ===========================================

The partition workload printed::

   FIGURE lanes 4
   FIGURE pair_cycles 177
   FIGURE sweep_cycles 356832
   FIGURE frame_overhead_cycles 391396

so ``pair_cycles * lanes`` is 708 (goal at most 800) and four sweeps with the
frame overhead take 1,818,724 cycles (goal at most 12,500,000).

Cause and fix
-------------

* The first top bench run failed in ``+test=apb``: ``BP_A1`` read 0x0000969A
  where the interface note gives -27034 (0x9666). The reset value in
  ``top_registers`` was mistyped, and the fix made the run pass.
* Earlier partition mutant draws caught 24 and then 25 of 30 (bar 26). Bank 1
  of the window holds rows 32 to 63, which a run of a few frames never fills,
  so a stuck address bit of bank 1 survived. The workload now runs 34 frames
  and the bar is met. That run alone takes about 37 s of simulation.

Open
----

* The partition's runs take longer than the 40 s budget of the bench: 77 s
  with the eight runs of c8938e3, and about 45 s with the four runs that are
  listed now, since the 34-frame workload carries the full-scale, random-row,
  configuration and back-pressure cases.
* Partition mutants that survive in the draw of c8938e3, each still to be
  answered with a better test: the rotation memory wrapper's read enable
  (``~write`` stuck, which only changes the read data after a write), a bit of
  the Gram-Schmidt Newton step in ``chan_coefficient``, the operand choice
  ``!op_next.delayed`` of lane 3 in ``chan_lanes``, and the control mutant
  ``!range_cell[6]`` in ``chan_bandpass``.
* Top mutants that survive in the draw of c8938e3 (26 of 30 and 14 of 20 are
  caught, exactly the bars): in the partitions, a leading-component index bit
  and a norm bit in ``chan_project``, a step bit in ``chan_sequencer``, bit 18
  of the energy output in ``chan_bandpass``, the components write in
  ``chan_config``, and the pair-start, pair-measure and rotate-end terms of the
  sequencer, and at the top the clear-channel state of ``top_integrate``. The
  top bench runs one sweep a frame on few frames, so much of the partition
  logic is seen there only through its energies.
* Coverage, gate-level simulation and every later check were not run.

Surviving mutants of the CI draw
--------------------------------

We answered the survivors of the mutant check at fca7155 with case changes
only, so the benches and their runs are unchanged. Each mutant was replayed by
its number (``+signoff_mutant=N``) on the bench binaries of a mutant run at
132aead, which has the same RTL as fca7155. The full mutant check was not
repeated, so the new caught counts against the bars are not measured.

* The partition's ``enable`` case now runs its last frame from the cleared
  state with ``MTI_SHIFT``, ``INPUT_SHIFT`` and ``BP_SHIFT`` at 0 on odd,
  unsaturated amplitudes, and a second frame on three components whose
  samples differ from the stored background by less than 2,000. A background
  that loses its bit 0 in the band-pass write-back then changes the samples.
  The first of the two frames runs on two components.
* The top cases read every ``PAIR_CYCLES<n>`` against 177 once channel ``n``
  has delivered a frame, and 0 before. The ``alignment`` case runs on two
  components and then on three.

=========== =========================================== ============= ==================
mutant      place                                       level         replay result
=========== =========================================== ============= ==================
14          ``chan_state_port`` write-back bit 32       partition     caught, ``enable``
93, 111     ``chan_project`` second leading column      partition     caught, ``enable``
8           ``vsi_sram_1024x64`` read enable on write   partition     survives
29          ``chan_lanes`` lane 3 ``x_choice``          partition     survives, ``enable``
110         ``chan_bandpass`` ``!range_cell[6]``        partition     survives, ``enable``
95          ``chan_sequencer`` pair start               top           caught, ``alignment``
97          ``chan_config`` components write           top           caught, ``alignment``
8, 34, 99   ``chan_project`` leading1, norm0, count     top           survive, ``alignment`` and ``workload``
31, 92, 108 ``chan_sequencer`` step, measured, end      top           survive, ``alignment`` and ``workload``
35          ``chan_bandpass`` ``eng_tdata[18]``         top           survives, ``alignment``
106         ``top_integrate`` clear-channel enable      top           survives, ``alignment`` and ``workload``
=========== =========================================== ============= ==================

Mutant 95 showed as ``read of 0b0 gave 000000b0, expected 000000b1``. The
survivors at the top were replayed only on the runs named in the table, so
the ``apb`` and ``reset`` runs were not tried with them.

The partition's four runs now take 47 s together (about 45 s before, 40 s
budget) and the top's four runs 31 s, both passing ``lock``, ``design`` and
``bench``.

Not answered:

* Mutant 8 of the partition sets the rotation memory's read enable during
  writes, so the macro also updates its read data on a write. The capture
  flop in ``chan_rotation_memory`` takes the macro output every cycle, and
  the lanes use that word only through ``x_choice[2]`` after a read. We expect
  no port to show the mutant, but this was read from the RTL and not proved.
* Mutant 29 ORs bank data into lane 3's operand on delayed operations. The
  ``enable`` frames did not show it, and we did not find a port-level case in
  the time available.
* Mutant 110 needs the band-pass to hold its last energy (``eng_tready`` low)
  while the next frame's clean samples are offered. The bench sets back-pressure
  only by chance per cycle, so this case was not written.
* The workload of the top cannot use more components, because the search for
  the overflow rows of that case did not end in 5 minutes with
  ``COMPONENTS`` at 3. A new top case for three components and a re-enabled
  channel during its clearing would need another run.
