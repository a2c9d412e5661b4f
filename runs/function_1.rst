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
