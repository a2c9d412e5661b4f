=============
Design review
=============

The implementation plan was reviewed against the statement of work before any
design work. Each finding was shown with a failing case and has been fixed in
the plan, and the specification carries the fix. A second review of the fixed
plan found five more cases (S1 to S5), and all five held. Later changes to the
architecture get the same review and are added here. The first of them is the
sizing after the first synthesis (C1), reviewed against the statement of work
and the specification alone.

A serious finding blocks the step that first builds the part concerned. The
status gives where the fix and its test stand, with the run record in
``runs/`` that shows it:

* **planned** means that the test or run does not exist yet.
* **in place** means that it exists but has not yet run on everything that it
  must cover.
* **passing** gives the run that passed.
* **open** means that a run or a measurement misses, or that the fix is not
  carried out as stated.
* **answered** means that the finding asked how something is done, and the
  named run shows it.

The bench runs named below are the runs of each level's design description,
three for ``vsi_channel_tb`` (``workload``, ``reset``, ``enable``) and four
for ``vsi_top_tb`` (``workload``, ``apb``, ``reset``, ``alignment``). The
partition's full-scale, random-row, malformed-profile, configuration and
back-pressure cases run as frames of its workload. The whole sign-off runs
``signoff_vsi_channel_5`` and ``signoff_vsi_top_5`` of the closure run end
``SIGNOFF PASS`` at both levels (``runs/signoff_5.rst``), so every bench run
passes there on the RTL and on the synthesized and final netlists.

Some cases are shown only by the Python model or by a unit bench. Those runs
have no record in ``runs/``, and their results are given in the specification
section named in the status.

Summary
=======

======= ============================================== ================= ==========================================================
finding case                                           severity          status
======= ============================================== ================= ==========================================================
R1      rotated words miss their write slot            serious           passing at three lanes (``signoff_vsi_channel_6``,
                                                                         planted faults), sizing rule moved to C1
R2      window overflows on the warm-start product     serious           passing (``workload``, ``runs/signoff_5.rst``)
R3      row rotation has nowhere to keep the new row   serious           passing (``workload``, ``runs/signoff_5.rst``)
R4      core reset leaves stale and unknown memories   serious           passing (``reset``, ``runs/signoff_5.rst``, four-state
                                                                         check ``runs/function_1.rst``)
R5      rotation matrix drifts from orthogonal         serious           passing in the model (Jacobi engine), no run record
R6      pixel sum overflows                            serious           passing (top ``workload``, ``runs/signoff_5.rst``)
R7      reading of the padding rule                    serious until     passing on both final layouts (``runs/signoff_5.rst``)
                                                       stated
R8      band-pass state has no headroom                minor             passing in the model (channel input section), no run
                                                                         record
R9      outline not derived from its parts             minor             passing (``runs/vsi_channel_aspect.rst``), size change
                                                                         moved to C1
R10     SRAM input hold large at the slow corner       minor             passing (``runs/signoff_5.rst``)
R11     hand-off abstract closes the reserved tracks   serious           passing on both abstracts (``runs/signoff_5.rst``),
                                                                         a chip routed over the LEF (``runs/views_2.rst``)
R12     via landings beside reserved tracks            serious           passing on both final layouts (``runs/signoff_5.rst``),
                                                                         DRC with reserved wires run on the partition only
R13     column-pair budget held as a mean              minor             passing (``pair_cycles`` 257, ``signoff_vsi_channel_6``)
S1      rotated ``q`` word misses its slot             serious           passing (assertions, ``runs/signoff_5.rst``)
S2      enabling one channel erased the others         serious           passing (top ``alignment``, ``runs/signoff_5.rst``)
S3      dropped profile left a channel out of step     serious           passing (top ``alignment``, ``runs/signoff_5.rst``)
S4      window entries wrap from +8 to -8              serious           passing (``workload``, ``runs/signoff_5.rst``)
S5      malformed profile changed the background       minor             passing (``workload``, ``runs/signoff_5.rst``)
C1.1    sizing rule would pick 3 lanes                 minor             passing, release 1.1 has three lanes
                                                                         (``runs/three_lanes_1.rst``)
C1.2    write-back margin at 4 lanes cannot be used    minor             passing (port assertions, ``runs/signoff_5.rst``)
C1.3    three-lane saving given as a net figure        minor             passing (14,561 um2 of padded cells less,
                                                                         ``runs/three_lanes_1.rst``)
C1.4    cell counts not on the statement's basis       minor             passing (``runs/vsi_channel_aspect.rst``,
                                                                         ``runs/signoff_5.rst``)
C1.5    north strip is 5 rows, not 20 um               minor             passing (``runs/signoff_5.rst``)
C1.6    IR shares in mV of 1.2 V                       minor             passing (``runs/signoff_5.rst``)
C1.7    partition current in the top's IR analysis     serious as        answered (``signoff_vsi_top_5``, ``runs/signoff_5.rst``)
                                                       raised
C1.8    die-area goals said to admit no growth         minor             passing (both goals met, ``runs/signoff_5.rst``)
======= ============================================== ================= ==========================================================

The mutant checks pass at both levels. Every survivor of the default draw is
now either caught or proved equivalent (``runs/mutants_1.rst``). Top 34 is
caught by the top workload. Partition 8 and 110 and top 31, 92, 99 and 106 are
proved equivalent by formal runs whose scripts are in ``tests/mutants``.

First review
============

R1. Rotated words miss their write slot
---------------------------------------

.. list-table::
   :widths: 18 82

   * - Case
     - A word pair (four rows of columns ``p`` and ``q``) needs 16 products,
       so 16/``LANES`` issue cycles, and each new word needs both old words.
       With a transport stage each way, at four lanes the new ``p`` word
       reaches its data-in flop one cycle after its write slot and the new
       ``q`` word two cycles after. Three and six lanes are worse. With every
       port in blocks of 8 reads and 8 writes the lanes get two word pairs per
       16 cycles, and a column pair takes about 256 cycles against 200.
   * - Severity
     - serious
   * - Fix
     - The slot pattern follows the lane rate. At four lanes each bank reads
       and writes one word pair every 8 cycles, the banks 4 cycles apart, and
       ``V`` one word pair every 4 cycles. The rotation datapath sits at the
       channels, the new ``p`` word's products issue first and the dot
       products read every cycle. A ``LANES`` value whose slot table does not
       close is not used. S1 tightens this further.
   * - Covered by
     - The slot table of every port in the specification's engine section.
       The RTL write-slot assertion in ``chan_engine`` and the read-write
       assertions of the port modules, active in every ``vsi_channel_tb`` run
       and at round boundaries. ``FIGURE pair_cycles`` from
       ``vsi_channel_tb +test=workload``.
   * - Status
     - Passing at four lanes. The slot table is in the engine section, and
       every write-back lands 6 cycles after its read. The write-slot
       assertions are active in every partition run, all four runs pass in
       ``signoff_vsi_channel_5``, and the workload gives ``pair_cycles`` 177
       (``runs/signoff_5.rst``, ``runs/signoff.csv``). The engine section
       (Jacobi engine, Verification) gives the assertions firing on a copy of
       the RTL with the write-back delayed to 7 or 8 cycles, and that run has
       no record.

       The sizing rule is now part of C1.

R2. The window overflows on the warm-start product
--------------------------------------------------

.. list-table::
   :widths: 18 82

   * - Case
     - An entry of ``a V`` reaches the row's 2-norm, 8 times a sample. A
       constant full-scale profile (the first frames after enable, with the
       background still 0) saturates Q1.15, or Q4.12 with 16-bit samples, and
       ``B = A V`` is then false for 64 frames.
   * - Severity
     - serious
   * - Fix
     - Window samples are Q4.12 and ingest saturates new samples below 1.0
       (plus or minus 4,095), which leaves three guard bits.
   * - Covered by
     - The model with a constant full-scale profile on every cell from reset
       for 100 frames, ``B`` against ``A V`` each frame. The engine unit
       bench on three constant full-scale frames, every macro word against
       the model. The full-scale frames of ``vsi_channel_tb +test=workload``,
       energies against the model.
   * - Status
     - Passing in the full-scale frames of the partition workload, which passes
       in ``signoff_vsi_channel_5`` (``runs/signoff_5.rst``).
       ``+test=full_scale`` is not in the sign-off list, and its frames run in
       the workload. The model case (``python3 -m model.engine_check``) and the
       engine unit bench on three constant full-scale frames, bit exact, are
       given in the engine section (Jacobi engine, Accuracy and Verification)
       and have no run record.

R3. The row rotation has nowhere to keep the new row
----------------------------------------------------

.. list-table::
   :widths: 18 82

   * - Case
     - Every entry of ``a V`` needs all of ``a``, and every memory is full, so
       writing ``b[0]`` into the row destroys ``a[0]`` before ``b[1]`` is
       formed.
   * - Severity
     - serious
   * - Fix
     - A 64-entry row register in ``chan_ingest``, counted in the cell
       estimate. S5 widens it to the raw 32-bit beats.
   * - Covered by
     - The random-row frames of ``vsi_channel_tb +test=workload``, after
       frames that have turned ``V`` from the identity, the new row against
       the model's ``a V``.
   * - Status
     - Passing in the six random-row frames that end the partition workload,
       after radar frames that have turned ``V`` from the identity. The
       workload passes in ``signoff_vsi_channel_5`` (``runs/signoff_5.rst``).
       The bench sees only energies, which follow from the new row. The model's
       random rows and the engine unit bench on random frames, every macro word
       bit exact, are given in the engine section (Jacobi engine, Accuracy and
       Verification) and have no run record.

R4. A core reset leaves stale and unknown memories
--------------------------------------------------

.. list-table::
   :widths: 18 82

   * - Case
     - After a 16-cycle ``rst_n`` pulse ``V`` is the identity but the window
       still holds ``A V_old``, so a wall held in one column spreads over all
       of them and passes for up to 64 frames. A profile accepted in the first
       cycles after release reads ``V`` before its reset writes end. In a
       four-state run the unwritten banks make every ``alpha``, ``beta``,
       ``gamma`` and energy unknown.
   * - Severity
     - serious
   * - Fix
     - After a core reset and on channel enable the partition clears its banks
       and state memory and loads the identity into ``V``. After a core reset
       the top clears the integration and image memories (S2 narrows this for
       an enable). ``prof_tready`` stays low until the clearing ends, then
       ingest discards beats up to the first ``tlast``. The CORDIC returns
       ``cos = 1`` and ``sin = 0`` for ``alpha = beta`` and ``gamma = 0``.
   * - Covered by
     - ``vsi_channel_tb +test=reset``, a minimum-length core reset during a
       profile and during a sweep with the first beat offered in the first
       cycle after release, against a model that starts empty. The four-state
       simulation with X-filled SRAM models.
   * - Status
     - Passing. ``vsi_channel_tb +test=reset`` passes in
       ``signoff_vsi_channel_5`` (``runs/signoff_5.rst``). The four-state check
       (``tests/xcheck/run.sh``) on ``vsi_top`` and one ``vsi_channel`` found
       no unknown control output in 5,998 cycles at c8938e3
       (``runs/function_1.rst``) and passed again in the CI run of
       ``runs/ci_3.rst``. The reset run resets after every beat of a profile
       but at seven points of a sweep, not in every cycle of it. The model's
       idle-window case and the engine's four-state run are given in the engine
       section (Jacobi engine, Verification) and have no run record.

R5. The rotation matrix drifts from orthogonal
----------------------------------------------

.. list-table::
   :widths: 18 82

   * - Case
     - Each column of ``V`` is rotated about 7.3 M times an hour and never
       renormalized. Where ``c`` rounds to exactly 1.0 in Q1.14 but ``s`` does
       not round to 0, both columns grow, always in the same direction. The
       review's model of the implementation plan's steps (``V``, ``c`` and
       ``s`` in Q1.14, clutter of 0.3 on four cells, breathing of 0.2 on one,
       noise of 0.02) reached a largest diagonal of ``V^T V`` of 1.34 after 400
       frames, still rising, with 0.03 of error in rebuilt samples. The column
       would reach the Q1.14 limit in about 7 minutes.
   * - Severity
     - serious
   * - Fix
     - Modified Gram-Schmidt on ``V`` once a frame through the lanes,
       normalization included, with the same column operations on ``B``
       (about 0.1 M cycles at four lanes).
   * - Covered by
     - A bit-exact model run of 30,000 frames, with and without the step,
       reporting the largest entry of ``V^T V - I`` and the error of rebuilt
       samples against a floating-point SVD. The specification then states the
       bound.
   * - Status
     - Passing in the model, with no run record. The engine section (Jacobi
       engine, Accuracy) gives both 30,000-frame runs of ``python3 -m
       model.drift``. With Gram-Schmidt the largest entry of ``V^T V - I`` is
       0.000477, against the stated bound of 0.001, and without it the entry
       reaches 159.4. The same section (Verification) gives the RTL bit exact
       to the model, Gram-Schmidt included, in the engine unit bench, which has
       no run record either.

R6. The pixel sum overflows
---------------------------

.. list-table::
   :widths: 18 82

   * - Case
     - Four channels at 0x4000_0000 sum to 0x1_0000_0000, which is stored as 0,
       so the strongest pixel drops out of the image and the peaks.
   * - Severity
     - serious
   * - Fix
     - The sum is 34 bits wide and is saturated to 32 bits before the image
       and the sorter.
   * - Covered by
     - ``vsi_top_tb +test=workload``, in which pixel 517 sums four channels at
       0x4000_0000. The ``sum_saturation`` case of the top unit bench
       (``tests/top/run.sh``), with all four channels at 0x4000_0000 and at
       0xFFFF_FFFF.
   * - Status
     - Passing. ``vsi_top_tb +test=workload``, in which pixel 517 reads
       0xFFFF_FFFF and is peak 0, passes in ``signoff_vsi_top_5``
       (``runs/signoff_5.rst``). All four channels at 0xFFFF_FFFF run only in
       the ``sum_saturation`` case of the top unit bench with pass-through
       partitions. The top section (Top level, Verification) gives it as
       passing, and it has no run record.

R7. Reading of the padding rule
-------------------------------

.. list-table::
   :widths: 18 82

   * - Case
     - Counted with the supply pins, 61 of the library's 84 masters have five
       or more pins. Counted as signal pins, 19 have. A check that counts LEF
       pins would fail on ``nand2``, ``xor2``, ``mux2`` and more. Both counts
       were confirmed against the installed LEF.
   * - Severity
     - serious until stated
   * - Fix
     - We count signal pins, because the rule names flops separately, which
       would be redundant if supply pins counted. The two flops with four
       signal pins are padded as flops. The rule script and the check find
       the masters by query.
   * - Covered by
     - The rule check on the placed and the final partition, listing the
       padded masters and any instance without padding.
   * - Status
     - Passing on the final layouts. On the ``eco`` databases of the closure
       run no padded instance lacks a free site on either side, at either
       level (``runs/signoff_5.rst``). The 21 padded masters (19 by signal
       pins and two four-pin flops) are those of the placed partition
       (``runs/vsi_channel_place_4.rst``).

R8. The band-pass state has no headroom
---------------------------------------

.. list-table::
   :widths: 18 82

   * - Case
     - With ``a1`` = -1.650 and ``a2`` = 0.697 the recursive state's gain is
       about 21 at DC and 14 at 0.3 Hz, so a breathing component above about
       0.57 wraps a 16-bit state held in the sample's format.
   * - Severity
     - minor
   * - Fix
     - The input is shifted right by ``BP_SHIFT`` before the recursion, the
       state format is in the number table and the coefficients are Q2.14.
   * - Covered by
     - A model sweep of a full-scale sine from 0.15 to 0.6 Hz through the
       fixed-point biquad, with no wrap and the output SNR reported.
   * - Status
     - Passing in the model, with no run record. The channel input section
       (Channel input, band-pass and configuration) gives the sweep of
       ``model/bandpass_check.py``, with no saturated frame and an output SNR
       of 56 to 62 dB at an amplitude of 4,095 with the reset ``bp_shift`` of
       3. At full 16-bit amplitude the state saturates instead of wrapping.

R9. The outline was not derived from its parts
----------------------------------------------

.. list-table::
   :widths: 18 82

   * - Case
     - 4 x 1.5 mm + 0.9 mm + 2 x 20 um gives 6.94 mm by 1.31 mm before core
       margins. The macros take 2.81 mm2, so 52% leaves about 24 um2 a cell,
       padding included, and the implementation plan had not shown that it
       fits.
   * - Severity
     - minor
   * - Fix
     - The outline is derived from the macro column, channels, strip,
       corridor and core margins at 52%, with the padded cell area of the
       first synthesis.
   * - Covered by
     - The CI floorplan check (utilization, outline, pin sides) on the first
       placed database.
   * - Status
     - Passing. The derivation is in the specification (Partition floorplan and
       budgets, Top floorplan). The floorplan checks pass on the placed
       partition and the placed top of e1b11eb, with a die of 7894.08 um by
       1576.26 um, or 5.01:1 (``runs/vsi_channel_aspect.rst``).

       The outline rests on the synthesized partition of 33,051 cells, not the
       statement of work's estimate of 17,000, and its core height is derived
       from the top's 5:1. The die areas of the databases judged in
       ``runs/signoff_5.rst`` (2,417,117 um2 and 12,443,123 um2,
       ``runs/signoff.csv``) lie within the ``die_area_um2`` goals, which pass
       in both sign-off runs of the closure run. That change of size and
       outline is C1.

R10. SRAM input hold is large at the slow corner
------------------------------------------------

.. list-table::
   :widths: 18 82

   * - Case
     - The 1024-word macro's slow Liberty asks 0.52 to 1.05 ns of hold on
       ``A_DIN`` and up to 0.85 ns on ``A_ADDR``, against about 0.3 ns
       clock-to-output of a flop at the pins. About 430 driven inputs a
       partition then need about 0.8 ns of delay cells each (about 650 cells),
       which neither the cell estimate nor the channels allowed for. On the
       read side the pin-to-flop wire has about 1.55 ns, not 1.9 ns, once the
       scan flop's setup and the macro clock branch's derate are counted. That
       still closes.
   * - Severity
     - minor
   * - Fix
     - Whole-word writes with the bit mask tied high (the new row by
       read-modify-write), rows for delay cells in the channels, and the cells
       in the estimate.
   * - Covered by
     - Partition hold at the slow and fast corners after clock tree synthesis,
       and the cell count before and after hold repair.
   * - Status
     - Passing. With the clock tree built and after the two-pass ECO, partition
       hold is met at the slow and fast corners in ``signoff_vsi_channel_5``,
       worst +0.042 ns (``runs/signoff_5.rst``).

       Whole-word writes leave 302 driven SRAM inputs, where the implementation
       plan expected about 430. In the final partition of the closure run 776
       cells sit in front of them, 529 of them delay cells
       (``signoff_vsi_channel_5``, ``runs/signoff_5.rst``), against about 650
       in the implementation plan. No record gives the whole cell count before
       and after hold repair.

R11. The hand-off abstract closes every reserved track
------------------------------------------------------

.. list-table::
   :widths: 18 82

   * - Case
     - The stock abstract writer turns each used layer into one obstruction
       over the whole block, so the LEF of ``vsi_top`` covers all of the
       roughly 620 Metal5 tracks kept for the chip's nets. A check that reads
       only the DEF or GDS still passes.
   * - Severity
     - serious
   * - Fix
     - Our abstract step writes the Metal5 obstruction as strips between the
       reserved tracks, and the rule check reads the delivered LEF too.
   * - Covered by
     - The rule check on the delivered LEF (no Metal5 obstruction or pin
       within the clearance of y = k x 2.1 um). A detailed route over that LEF
       with a net on every reserved track, expecting no router marker.
   * - Status
     - Passing on both abstracts. In the closure run the rule check finds no
       Metal5 shape within the clearance in the partition's abstract or in the
       top's, and its planted-fault run reports every planted fault
       (``runs/signoff_5.rst``). The planted faults include a Metal5 polygon in
       the partition's abstract. The partition's abstract of 7801a79 has 2,708
       Metal5 strips (``runs/rules_check_3.rst``).

       From 1.2.1 ``make chip-trial`` routes a chip over the top's
       delivered LEF with a net on every one of the 751 reserved tracks, and
       detailed routing ends with no violation (``runs/views_2.rst``, finding
       V3). The partition's LEF is routed over by the top's own flow.

R12. Via landings beside reserved tracks break spacing
------------------------------------------------------

.. list-table::
   :widths: 18 82

   * - Case
     - Rails sit 9 tracks apart, so successive rails land 0, 4, 3, 2 and 1
       tracks from a reserved track. A 0.62 um TopVia1 landing centred one
       track (0.42 um) from a reserved track leaves about 0.01 um to a 0.2 um
       wire there, against 0.21 um. The implementation plan jogged only the
       rails on the track, and a check of overlap alone passes the others.
   * - Severity
     - serious
   * - Fix
     - The rule is a clearance (0.21 um, 0.24 um beside wide shapes). As
       built, every Metal5 strap is 1.26 um wide and centred between reserved
       tracks, and no rail has a via stack of its own to Metal5. Metal4 straps
       join every rail and serve as the jog, so every landing on Metal5 lies
       inside a strap.
   * - Covered by
     - The rule check measuring clearance on the final partition and top. The
       kit's DRC on a copy of the GDS with a minimum-width wire drawn on every
       reserved track.
   * - Status
     - Passing on the final layouts. In the closure run the rule check finds no
       Metal5 shape within the clearance at either level. The kit's DRC on
       the final GDS, with a 0.2 um wire on each reserved track (678 in the
       partition, 751 at the top), gives no marker at a reserved wire at
       either level (``runs/signoff_5.rst``), so it covers the via landings of
       both. The same DRC reports ``M5.b`` for a planted Metal5 stub
       (``runs/rules_check_3.rst``).

       The runs leave out the front-end, density, antenna and extra decks,
       which the added wires cannot change (``runs/rules_check_1.rst``).

R13. The column-pair budget was held as a mean
----------------------------------------------

.. list-table::
   :widths: 18 82

   * - Case
     - ``pair_cycles`` taken as sweep cycles over 2,016 hides a pair at a round
       boundary that waits for the previous pair's write-back, its own dot
       products and the CORDIC. That pair takes about 226 cycles against 200,
       while the mean rises by under 2 cycles.
   * - Severity
     - minor
   * - Fix
     - Each round starts with pairs that avoid the previous round's last two
       columns, and ``FIGURE pair_cycles`` is the longest interval between the
       starts of consecutive pairs over a sweep.
   * - Covered by
     - ``vsi_channel_tb +test=workload``, held by the sign-off goal
       ``pair_cycles * lanes <= 800``.
   * - Status
     - Passing. The workload gives ``pair_cycles`` 177 at four lanes, 708
       against 800, and the sign-off goal passes in ``signoff_vsi_channel_5``
       (``runs/signoff_5.rst``, ``runs/signoff.csv``). The engine section
       (Jacobi engine, Cycle budgets) gives 177 for every pair of every sweep
       in the engine unit bench, which has no run record.

Second review
=============

S1. At four lanes the rotated q word misses its write slot
----------------------------------------------------------

.. list-table::
   :widths: 18 82

   * - Case
     - The port of ``V`` moves one word pair every 4 cycles (read, read,
       write, write). With ``p`` read at edge 0 and ``q`` at edge 1, products
       issued in cycles 2 to 5 and a data-in flop after the rounding, the new
       ``q`` word can be written at edge 10 at the earliest. That is nine
       cycles after its read, so the 8-cycle write-back cannot close.
   * - Severity
     - serious
   * - Fix
     - ``c*p`` issues as soon as ``p`` is captured, then ``s*q``, ``s*p`` and
       ``c*q``. The rounding register is the data-in flop, with no transport
       stage. The new ``q`` word is then written at edge 7.
   * - Covered by
     - The engine's slot table in the specification and the RTL write-slot
       assertion.
   * - Status
     - Passing. In the slot table each word is written back 6 cycles after its
       read. The assertions of ``chan_engine`` and the port modules are active
       in every partition run, and all four runs pass in
       ``signoff_vsi_channel_5`` (``runs/signoff_5.rst``). The engine section
       (Jacobi engine, Verification) gives them holding in the engine unit
       bench and firing on a copy of the RTL with a 7- or 8-cycle write-back.
       Those runs have no record.

S2. Enabling one channel erased the others
------------------------------------------

.. list-table::
   :widths: 18 82

   * - Case
     - Enabling one channel cleared the integration memory and the image
       memory, so the other channels lost their integration and the image
       being sent was overwritten.
   * - Severity
     - serious
   * - Fix
     - On enable only that channel's 64 integration words clear. Both
       memories clear only after a core reset.
   * - Covered by
     - ``vsi_top_tb +test=alignment``, in which channel 1 is disabled and
       enabled again while an image is sent and channel 0 keeps running.
   * - Status
     - Passing. ``vsi_top_tb +test=alignment``, in which channel 1 is disabled
       and enabled while an image is sent, passes in ``signoff_vsi_top_5``
       (``runs/signoff_5.rst``). The result frame being sent and the next image
       match the model, which clears only channel 1's integration words.

S3. One dropped profile left a channel out of step
--------------------------------------------------

.. list-table::
   :widths: 18 82

   * - Case
     - An image waited for every enabled channel's frame ``n`` or for one
       channel's frame ``n+1``. After one dropped profile the channel's
       deliveries were counted one frame behind the others for good, and every
       later image used its previous integration.
   * - Severity
     - serious
   * - Fix
     - An image starts when every enabled channel has delivered, when one
       starts a second delivery, or ``FRAME_TIMEOUT`` cycles after the first
       delivery. A missing channel is counted late and all delivery marks
       clear.
   * - Covered by
     - ``vsi_top_tb +test=alignment``, in which channel 1 sends a profile of
       40 beats that is dropped.
   * - Status
     - Passing. In ``vsi_top_tb +test=alignment`` the image after channel 1's
       dropped profile starts at the timeout with one ``LATE1`` count
       (``runs/coverage_1.rst``), and the following result frames match the
       model. The run passes in ``signoff_vsi_top_5`` (``runs/signoff_5.rst``).

S4. Window entries wrap from +8 to -8
-------------------------------------

.. list-table::
   :widths: 18 82

   * - Case
     - The ideal leading entry of ``a V`` for a full-scale row is 32,760, and
       rounding can give 32,768, which wraps to -8.0 in Q4.12.
   * - Severity
     - serious
   * - Fix
     - Every write of ``B`` and every clean sample is saturated to signed 16
       bits.
   * - Covered by
     - The full-scale frames of ``vsi_channel_tb +test=workload`` and the
       model's full-scale case.
   * - Status
     - Passing in the full-scale frames of the partition workload, which passes
       in ``signoff_vsi_channel_5`` (``runs/signoff_5.rst``). The model's
       full-scale case (``python3 -m model.engine_check``) and the engine unit
       bench on constant full-scale frames are given in the engine section
       (Jacobi engine, Accuracy and Verification) and have no run record.

S5. A malformed profile changed the background
----------------------------------------------

.. list-table::
   :widths: 18 82

   * - Case
     - Ingest updated each cell's background as its beat arrived, so a
       profile that was later dropped for its ``tlast`` had already changed
       the background.
   * - Severity
     - minor
   * - Fix
     - The raw 32-bit beats are held in the row register, and the background
       update runs only after ``tlast`` on beat 64. The row register grows
       from 832 to 2,048 flops, which the cell estimate must carry.
   * - Covered by
     - ``vsi_channel_tb +test=malformed``.
   * - Status
     - Passing. The malformed profiles run inside ``vsi_channel_tb +test=workload``, which passes in
       ``signoff_vsi_channel_5`` (``runs/signoff_5.rst``). Profiles with
       ``tlast`` on beats 21, 1, 63 and 70 and without it are dropped and
       counted, and the following frames match a model whose background they
       did not change. The 2,048-flop row register is in the synthesized counts
       (``runs/sizing_1.rst``).

Sizing review
=============

C1. Sizing after the first synthesis
------------------------------------

Synthesis put the partition at about twice its estimate, 33,051 cells without
buffers at the frozen RTL 09a57c3 against 17,000 (``runs/sizing_1.rst``), and
the top at 16,341 against 12,000 (``runs/vsi_top_synth_1.rst``). The
measured counts are now the sizes of record. To keep the block near 5:1 the
partition was made taller, with a die of 1700.16 um by 1421.70 um, and the top
came to 7894.08 um by 1576.26 um, or 5.01:1 (``runs/vsi_channel_aspect.rst``).
``LANES`` stays 4.

The review of the sizing change found eight cases, C1.1 to C1.8, and one of
them was serious as raised. These cases held:

* Area and utilization. The macros and padded cells fill 51.99% of the
  1680.00 um by 1398.60 um core (specification, Partition floorplan and
  budgets, ``runs/vsi_channel_aspect.rst``).
* Outline. The top is 5.01:1, and the plain channels of 20.16 um stay within
  the 30 um limit (``runs/vsi_channel_aspect.rst``).
* Cell ceilings. The size check passes at both levels, with 41,650 and 17,778
  synthesized cells against 51,000 and 36,000 (``runs/signoff_5.rst``,
  ``runs/signoff.csv``).
* Pair budgets. Of the lane counts from 3 to 6, four lanes give 177 x 4 = 708
  (``runs/signoff.csv``) and three lanes 257 x 3 = 771 by derivation, both
  within 800. Five lanes miss the budget and six do not close.
* Frame budget. Four sweeps and the overhead take 1,818,724 of 12,500,000
  cycles (``runs/signoff.csv``).
* Slot tables. They close at 6 cycles at four lanes and at exactly 8 at three
  (specification, Jacobi engine).
* Energy links. The register slices in the corridor keep the links register
  to register with half the period on each side, the taller and narrower block
  shortens the corridor, and the top meets setup in ``signoff_vsi_top_5``
  (``runs/signoff_5.rst``).

C1.1. The sizing rule would pick three lanes
--------------------------------------------

.. list-table::
   :widths: 18 82

   * - Case
     - The specification took, among the lane counts whose slot table closes,
       the one that brings the partition nearest 17,000 cells. That is 3
       lanes (about 30,076 cells against 33,051), yet ``LANES`` is 4. The
       statement of work allows 3 to 6 with 4 planned, so the requirement is
       met, but the specification broke its own rule. Three lanes would save
       at most about 2,975 cells, about 57,000 um2 of core at 52% and an
       assumed 10 um2 a cell, or 2.4%, and would not force a new core height
       or outline.
   * - Severity
     - minor
   * - Fix
     - The rule now keeps the planned value unless another usable value
       needs less area and changes the outline. A three-lane partition
       fits the present outline at about 50.7%, inside the floorplan check's
       band, so the core height of 1398.60 um and the top's 5.01:1 stay. The
       three-lane derivative stays open as area recovery, with the 2.4%
       figure (specification, Hierarchy and levels, Multiplier lanes).
   * - Covered by
     - ``FIGURE lanes`` and the goal ``pair_cycles * lanes <= 800`` in every
       partition sign-off run. The derivative's own synthesis, when it is run.
   * - Status
     - Passing. ``signoff_vsi_channel_5`` runs at 4 lanes with
       ``pair_lane_cycles`` 708 (``runs/signoff_5.rst``,
       ``runs/signoff.csv``). The 10 um2 a cell is an assumption with no
       record, and no synthesis at three lanes has been run.

C1.2. The write-back margin at four lanes cannot be used
--------------------------------------------------------

.. list-table::
   :widths: 18 82

   * - Case
     - The specification kept 4 lanes partly for 2 cycles of write-back
       margin. The port of ``V`` is fully booked (read, read, write, write
       every 4 cycles), and the banks read at 0, 1, 8 and 9 and write at 6
       and 7, so any later write-back lands on a write or a read slot. The
       engine section itself gives the port assertions firing with a
       write-back of 7 or 8 cycles.
   * - Severity
     - minor
   * - Fix
     - The margin argument is gone from the specification and the engine
       section, which now states that no later write-back fits. ``LANES``
       stays 4 because it is the planned value, its RTL and slot schedule
       exist and pass, and three lanes would not change the outline.
   * - Covered by
     - The write-slot assertion of ``chan_engine`` and the read-write
       assertions of the port modules in every ``vsi_channel_tb`` run.
   * - Status
     - Passing. All four partition runs pass with the assertions active in
       ``signoff_vsi_channel_5`` (``runs/signoff_5.rst``). The run with the
       write-back delayed to 7 or 8 cycles is given in the engine section
       (Jacobi engine, Verification) and has no record.

C1.3. The three-lane saving was given as a net figure
-----------------------------------------------------

.. list-table::
   :widths: 18 82

   * - Case
     - About 3,000 cells is only what one lane fewer removes. At three lanes
       the ``p`` word is still needed 3 cycles after its capture and ``q`` 4
       cycles after, beyond the two captures that the lane pipeline keeps.
       Three lanes need at least two more 64-bit operand stages (128 flops),
       a row-select multiplexer on every lane operand and assembly of the
       result word from three lanes.
   * - Severity
     - minor
   * - Fix
     - The saving is called an upper bound, and the additions are listed as
       part of the derivative (specification, Hierarchy and levels,
       Multiplier lanes, and Jacobi engine, Other lane counts).
   * - Covered by
     - A synthesis of the three-lane partition with those additions, as part
       of the derivative.
   * - Status
     - Planned. The specification carries the fix, and no synthesis at three
       lanes has been run.

C1.4. The cell counts were not on the statement's basis
-------------------------------------------------------

.. list-table::
   :widths: 18 82

   * - Case
     - The statement of work counts cells as placed, about 80,000 for the
       block, while the specification compared synthesized counts. As placed
       the partition has 44,233 cells (2.6 x 17,000), the top 21,680
       (1.8 x 12,000) and the block 4 x 44,233 + 21,680 = 198,612
       (2.5 x 80,000).
   * - Severity
     - minor
   * - Fix
     - The specification states both bases and gives the placed counts and
       the block total beside the synthesized ones (Hierarchy and levels,
       Size of each level).
   * - Covered by
     - The placed runs ``vsi_channel_place_5`` and ``vsi_top_place_7``, and
       the sign-off size check.
   * - Status
     - Passing. Both placed counts are in ``runs/vsi_channel_aspect.rst``
       (and ``runs/runs.csv``), and the size check passes at both levels
       (``runs/signoff_5.rst``). The final databases hold 44,563 instances a
       partition and 23,764 at the top without fillers.

C1.5. The north strip is 5 rows, not 20 um
------------------------------------------

.. list-table::
   :widths: 18 82

   * - Case
     - The top floorplan gave the north strip as at least 20 um, rounded up to
       whole rows. The partitions' top edge at 113.40 + 1421.70 = 1535.10 um
       cuts row 401 (1534.68 um to 1538.46 um), so the strip holds 5 whole
       rows (18.90 um).
   * - Severity
     - minor
   * - Fix
     - The top floorplan states 5 rows (18.90 um), and that the buffers and
       hold delay cells of the profile inputs are placed and routed there.
       A sixth row would put the die at about 12,473,000 um2, over the locked
       goal of 12,450,000 um2, so none is added.
   * - Covered by
     - The whole sign-off run of the routed top.
   * - Status
     - Passing. ``signoff_vsi_top_5`` passes on the closure run's routed top
       (``runs/signoff_5.rst``). The placement of the profile inputs' cells in
       the five rows was last checked on the routed top of 7801a79 and has no
       record.

C1.6. The IR shares were stated in mV of 1.2 V
----------------------------------------------

.. list-table::
   :widths: 18 82

   * - Case
     - The power grid section gave the shares as 24 mV and 12 mV of 1.2 V,
       while setup is signed off at 1.08 V, which leaves open what the shares
       are measured against.
   * - Severity
     - minor
   * - Fix
     - The shares are stated as percentages of the nominal 1.2 V that the
       sign-off IR analysis uses. The measured drops lie far inside them at
       either voltage (specification, Power grid).
   * - Covered by
     - The ``ir`` checks of the whole sign-off runs.
   * - Status
     - Passing. The worst drop is 0.142% at the partition
       (``signoff_vsi_channel_5``) and 0.152% at the top
       (``signoff_vsi_top_5``), against 2.0% and 1.0% (``runs/signoff_5.rst``).

C1.7. The partitions' current in the top's IR analysis
------------------------------------------------------

.. list-table::
   :widths: 18 82

   * - Case
     - Nothing in the specification said how the partitions' current enters
       the top's IR analysis. If the top were analysed with its own cells
       only, its 1.0% share would be judged without most of the block's
       current.
   * - Severity
     - serious as raised
   * - Fix
     - The power grid section now states it. The top's analysis loads each
       partition instance with its own run's power, 41.82 mW, at its supply
       pins, and feeds the top's grid with ideal supplies at its TopMetal2
       pin shapes. The top's result therefore includes the partitions'
       current, 194.2 mW for the block (``signoff_vsi_top_5``).
   * - Covered by
     - The ``ir`` and ``power`` checks of ``signoff_vsi_top_5``.
   * - Status
     - Answered by ``signoff_vsi_top_5`` (``runs/signoff_5.rst``), which
       counts each partition with the 41.82 mW of ``signoff_vsi_channel_5``
       and gives 0.152% on VSS and 0.123% on VDD with that current. The way
       the loads and supplies are set up was read from that run's IR
       scripts, which the record does not list.

C1.8. The die-area goals were said to admit no growth
-----------------------------------------------------

.. list-table::
   :widths: 18 82

   * - Case
     - The specification said that the outline cannot grow without failing
       its ``die_area_um2`` goal. The partition goal of 2,420,000 um2 admits
       a die about 2 um wider than today's 2,417,117 um2, and the top goal of
       12,450,000 um2 admits a top about 4.4 um wider than 12,443,123 um2.
   * - Severity
     - minor
   * - Fix
     - The specification states the slack, and that a partition more than
       two sites wider fails the top's goal first (Floorplan). The goals are
       locked limits and are not changed.
   * - Covered by
     - The ``die_area_um2`` goals of both levels' locked limits.
   * - Status
     - Passing. Both goals are met in ``signoff_vsi_channel_5`` and
       ``signoff_vsi_top_5`` (``runs/signoff_5.rst``).

Three-lane change
=================

Release 1.1 takes the partition from four multiplier lanes to three
(Hierarchy and levels, Multiplier lanes). Its review read the three-lane slot
table, the benches and the budgets against the statement of work and the
specification, and found six cases. This review numbers them S1 to S6 on its
own, apart from the S findings of the first review above.

======= ============================================== ========== ==========================================================
finding case                                           severity   status
======= ============================================== ========== ==========================================================
S1      one result register cannot serve three lanes   serious    passing (held row, write-slot assertion, planted faults,
                                                                  ``workload`` in ``signoff_vsi_channel_6``)
S2      the cases carry four-lane timing               serious    passing (both benches at three lanes, ``signoff_vsi_channel_6``, ``signoff_vsi_top_6``)
S3      a row select lengthens the worst path          serious    passing (placed and signed-off timing, ``signoff_vsi_channel_6``)
S4      the dot products are not unchanged             minor      passing (port assertions, planted faults)
S5      tie-cell sharing moves no die area             minor      taken out of the change, no test
S6      the east region's loss was overstated          minor      passing (outline derived again, ``signoff_vsi_channel_6``)
======= ============================================== ========== ==========================================================

S1. One result register cannot serve the three-lane table
---------------------------------------------------------

.. list-table::
   :widths: 18 82

   * - Case
     - With three products a cycle in the order ``c*p``, ``s*q``, ``s*p``,
       ``c*q``, the rounds of ``c*q0`` to ``c*q2`` load the result register
       at the end of cycle 7, so the write of the new ``p`` in cycle 8 stores
       three rows of the new ``q``.
   * - Severity
     - serious
   * - Fix
     - A 16-bit held row in ``chan_lanes``. Row 0 of the new ``q`` is
       rounded in cycle 6 into the held row, the other three rows in cycle 7,
       and the held row joins them at the end of cycle 8. Rows 0 to 2 of the
       new ``p`` are rounded in cycle 3 and row 3 in cycle 5 (the slot table
       is in the engine section).
   * - Covered by
     - The write-slot assertion of ``chan_engine``, now per row of the result
       register with the held row's tag, in every partition run. The planted
       faults ``write_slot_held``, ``write_slot_held_late`` and
       ``write_slot_row3`` of ``tests/engine/faults.sh`` (CI step
       ``slot_faults``). The partition ``workload``.
   * - Status
     - Passing. Each planted fault fires the assertion at the first rotation
       (cycle 3,239 or 3,240 of the unit bench's random case), and the
       partition's three runs pass with the assertion live (``signoff_vsi_channel_6``).

S2. The benches' cases carry four-lane timing
---------------------------------------------

.. list-table::
   :widths: 18 82

   * - Case
     - The top reads ``PAIR_CYCLES`` against 177, the alignment read is timed
       to land just before channel 0's sweep ends at four lanes, and the
       partition workload needs about 39 M cycles against a 32 M watchdog.
   * - Severity
     - serious
   * - Fix
     - Only the lane-timing constants of ``tests/gen_cases.py`` change:
       ``PAIR_INTERVAL`` 257, ``PAIR_READ_DELAY`` 497,155 (was 335,826), the
       watchdogs of the partition cases that now run longer, and
       ``LATE_DELAY`` (``ALIGN_TIMEOUT`` + 3,275, was + 2,300). The last one
       was not in the change's plan. A delivery of 64 energies takes 2,872
       cycles at three lanes against 1,897 at four, because the projection
       runs at half its rate, so a late profile's energies reached the top
       before the time-out's image and channel 1 was no longer late. Every
       frame and every check stays.
   * - Covered by
     - Both benches, locked, with the new cases. The alignment read measured
       against channel 0's update of ``sts_pair_cycles``.
   * - Status
     - Passing (``signoff_vsi_channel_6``, ``signoff_vsi_top_6``). The alignment read ends 57 cycles before
       ``PAIR_CYCLES0`` changes at three lanes (cycle 538,229 against
       538,286), as at four lanes (375,925 against 375,982), and channel 1's
       first late energy arrives 462 cycles after the time-out's image starts
       at both lane counts.

S3. A row select lengthens the worst path
-----------------------------------------

.. list-table::
   :widths: 18 82

   * - Case
     - A row select on every lane operand widens the ``x`` tree from 4 terms
       to at least 12, one more gate level on the 1.0 worst path.
   * - Severity
     - serious
   * - Fix
     - A lane takes a capture word directly only for its own row. Every other
       row reaches it through its late operands, 16-bit flops loaded one
       cycle ahead from any row of the capture word or of three operand
       stages, so the row selection sits before a flop. The operand trees
       keep 4 terms for ``x`` and 7 for ``y``.
   * - Covered by
     - Placed timing of the partition at the slow corner with scan flops,
       clock gates, 5% derates and uncertainty, reported for each group of
       lane flops (``flow/vsi_channel/timing.tcl``), and the sign-off run.
   * - Status
     - Passing. At placement the operand stages have +6.159 ns and the late
       operands +4.272 ns, and the worst lane path is +0.391 ns. The first
       full build (d2b7322) took the newest window entry straight into every
       lane's ``y`` tree, and its partition missed setup at sign-off by
       0.125 ns from ``newest_row`` into lane 2's partial product, while the
       worst path from a bank word had +0.127 ns. The newest entry now reaches the lanes
       through their late ``y`` operands, read one operation ahead, and the
       ``y`` tree lost that term. Signed off at +0.129 ns (``signoff_vsi_channel_6``).

S4. The dot products are not unchanged
--------------------------------------

.. list-table::
   :widths: 18 82

   * - Case
     - Twelve products a word pair take 4 cycles at three lanes, not 3.
   * - Severity
     - minor
   * - Fix
     - Each bank reads ``p`` and ``q`` in cycles 0 and 1 of every 4, and the
       fourth cycle takes row 3's three products in the three lanes (engine
       section). The last ``p`` write of a rotation falls between two reads.
   * - Covered by
     - The port modules' read-write assertions in every partition run, and
       the planted faults ``bank_port``, ``rotation_port``,
       ``rotation_port_delay`` and ``switch_drain`` of
       ``tests/engine/faults.sh``.
   * - Status
     - Passing. Each planted fault fires its own port's assertion, the
       ``switch_drain`` fault (a 2-cycle switch) at the switch to
       Gram-Schmidt (cycle 521,215).

S5. Tie-cell sharing moves no die area
--------------------------------------

.. list-table::
   :widths: 18 82

   * - Case
     - The outline counts the synthesized netlist without tie cells, so
       sharing them removes placed cells and no die area.
   * - Severity
     - minor
   * - Fix
     - Taken out of the change.
   * - Covered by
     - None.
   * - Status
     - Closed without a test.

S6. The east region's loss was overstated
-----------------------------------------

.. list-table::
   :widths: 18 82

   * - Case
     - The lanes save at most about 29,750 um2 of cells, less about
       10,500 um2 added, so the core narrows by at most about 28 um.
   * - Severity
     - minor
   * - Fix
     - The outline is derived from the synthesized netlist.
   * - Covered by
     - The derivation in the specification (Partition floorplan and
       budgets), the floorplan check of CI and the die-area goals.
   * - Status
     - Passing. The padded cells fell by 14,561 um2 and the core by 20.16 um
       to 1659.84 um, and both die-area goals of the project's configurations
       are met (``signoff_vsi_channel_6``, ``signoff_vsi_top_6``).

Library change
==============

Release 1.2 times the standard cells with the kit's own Liberty, revision
0.1.4, in every stage, script, view and sign-off corner, where releases 1.0 to
1.1 read the flow platform's copy, revision 0.1.3 (specification, Standard
cells and hold margins). Its review read the plan, the flow and scripts and
both revisions, and found five cases, L1 to L5. The runs named here are in
``runs/library_1.rst``.

======= ============================================== ========== ==========================================================
finding case                                           severity   status
======= ============================================== ========== ==========================================================
L1      the change is in pin capacitance               serious    passing (``signoff_vsi_channel_10``, ``signoff_vsi_top_10``)
L2      many steps name the platform's copy            serious    passing (``git grep``, the logs of the run)
L3      partition views collapse the capacitance range minor      passing (ranges in the views, flat timing on 0.1.4)
L4      sign-off times the SRAMs with the platform's   minor      passing (kit views in both configurations)
        copies
L5      views cannot say which revision they hold for  minor      passing (revision in each view's comment)
======= ============================================== ========== ==========================================================

L1. The change is in pin capacitance, which synthesis cannot see
----------------------------------------------------------------

.. list-table::
   :widths: 18 82

   * - Case
     - The delay and check tables of the two revisions differ in about ten
       cells by at most 15 ps, while 0.1.4 gives about 200 input pins a
       capacitance range. The timer loads setup paths with the maximum and
       hold paths with the minimum, so a database closed on 0.1.3 misses on
       0.1.4.
   * - Severity
     - serious
   * - Fix
     - Setup is closed where the timer sees the range (placement, clock tree,
       repair and the two ECO passes), with the RTL path class as the
       fallback. Hold is repaired against the minimum loads, and the margins
       are derived again (specification, Timing closure).
   * - Covered by
     - Flat timing and sign-off of 1c5029f's databases on 0.1.4, partition
       synthesis on both revisions, and the sign-off run of the change.
   * - Status
     - Passing. On 0.1.4 the 1.1 databases miss setup inside the partitions
       by 0.213 ns (the same path reads +0.157 ns on 0.1.3, its data path
       0.376 ns longer on 30 fF more of pin load) and fast hold by
       0.007 ns. Synthesis on 0.1.4 does not map the same netlist (38,924
       cells against 38,927, 2,464 um2 less, mostly in buffer sizes), so
       ABC reads more of the library than the single capacitance. The flow
       closes both levels without an RTL change (``signoff_vsi_channel_10``
       +0.114 ns and +0.029 ns, ``signoff_vsi_top_10`` +0.358 ns and
       +0.073 ns), and the margins are derived again in the specification
       (Standard cells and hold margins).

L2. Many steps name the platform's copy, and logs cannot tell the revisions apart
----------------------------------------------------------------------------------

.. list-table::
   :widths: 18 82

   * - Case
     - The top's ``LIB_FILES``, the placed-timing gate, the clock report, the
       view writer, the flat block, the view check, the CI floorplan check,
       the rule fault test and flat timing read 0.1.3 by path, and both
       revisions carry the same library name.
   * - Severity
     - serious
   * - Fix
     - ``STDCELL_LIB_DIR`` in ``flow/library.mk`` names the folder for both
       flows and every script. ``SLOW_LIB_FILES``, ``FAST_LIB_FILES``,
       ``TYP_LIB_FILES`` and the top's ``LIB_FILES`` are set from it, and
       every script that reads a Liberty prints the file and its revision
       (``scripts/stdcell_liberty.tcl``). The flow's hooks print the stage's
       files in the same way.
   * - Covered by
     - ``git grep`` for the platform's standard-cell Liberty, and the
       revision lines of the logs of ``make signoff`` and of CI.
   * - Status
     - Passing. No project file names the platform's copy, and none of the
       151 logs of the sign-off run that read a standard-cell Liberty names
       it. Every own script's log and the placement and clock-tree stages
       print revision 0.1.4, and so do the partition flow and top synthesis
       steps of CI. ORFS's routing, fill, report and ECO stage logs name the
       kit's file by its path only.

L3. Partition views collapse the capacitance range
--------------------------------------------------

.. list-table::
   :widths: 18 82

   * - Case
     - The partition's views give one capacitance a pin, so the top times
       its drivers into each partition with one load where the flat block
       has a range.
   * - Severity
     - minor
   * - Fix
     - Each view gives every input the rise and fall capacitance range of
       its net (``scripts/timing_view.tcl``), which the top's timer reads.
       Clock-to-output arcs whose earliest and latest paths differ by more
       than the derates keep the latest figure at slow and typical and the
       earliest at fast, and the view states the difference.
   * - Covered by
     - Flat timing on 0.1.4 at the partition inputs against the top's own
       timing through the views, and the view check of the top.
   * - Status
     - Passing. On the top's worst hold path into a partition
       (``u_registers/cfg_data[9]`` into ``u_chan0``) the top's sign-off
       through the views reads +0.073 ns and flat timing on 0.1.4 +0.089 ns,
       so the views are 16 ps pessimistic there, where 1.1's read 0.03 ns
       optimistic at ``prof2_tvalid`` (``signoff_vsi_top_10``,
       ``runs/library_1.rst``).

L4. Sign-off times the partition's SRAMs with the platform's copies
-------------------------------------------------------------------

.. list-table::
   :widths: 18 82

   * - Case
     - The platform's 64x64, 512x64 and 1024x64 views give the data output's
       ``max_capacitance`` as a string, so sign-off never held the outputs
       to 64 fF.
   * - Severity
     - minor
   * - Fix
     - Both sign-off configurations list the three corners with the kit's
       standard-cell Liberty and name the kit's SRAM views in each
       ``[[macro]]``.
   * - Covered by
     - The capacitance report of each sign-off run at slow.
   * - Status
     - Passing. The worst SRAM output load at slow is 10.2 fF of 64 fF in
       the partition (``u_state.u_macro/A_DOUT[50]``, ``signoff_vsi_channel_10``)
       and 55.0 fF at the top (``u_image/u_macro/A_DOUT[4]``,
       ``signoff_vsi_top_10``).

L5. Views cannot say which revision they hold for
-------------------------------------------------

.. list-table::
   :widths: 18 82

   * - Case
     - View and library names are the same for 1.1 and 1.2.
   * - Severity
     - minor
   * - Fix
     - Each view's ``comment`` names the standard-cell Liberty file and its
       revision. The view writer fails without it.
   * - Covered by
     - A grep of the views that ``make handoff`` writes.
   * - Status
     - Passing. The three partition views and six top views that
       ``make handoff`` wrote in the run of 3dff3fd read ``revision 0.1.4``.

Hand-off views
==============

Release 1.2.1 changes only the hand-off views of ``vsi_top``, both levels'
hand-off LEF and the integration notes (integration notes, Hand-off views and
Chip routing over the block). Its review read the plan, the view writer and
its check, the antenna scripts, the abstract step, the integration notes, the
flow platform's track file and the installed timer's and antenna checker's
behaviour, and found five cases, V1 to V5. The runs named here are in
``runs/views_2.rst``.

======= ============================================== ========== ==========================================================
finding case                                           severity   status
======= ============================================== ========== ==========================================================
V1      the views hold for one input and clock edge    serious    passing (``make timing-model``, boundaries)
V2      the trial could pass on a track grid no stock  serious    passing (``make chip-trial``, 751 tracks counted)
        chip uses
V3      the planted closed track need not fail         serious    passing (``make chip-trial``, ``track_375`` named)
V4      no chip tool reads partial antenna areas       serious    passing (``make antenna-proof``)
V5      a plain read of a pair keeps one side          serious    passing (``make timing-model``, three reads)
======= ============================================== ========== ==========================================================

V1. The views hold for one input and clock edge only
----------------------------------------------------

.. list-table::
   :widths: 18 82

   * - Case
     - The 1.2 views were measured with ``sg13g2_buf_4`` on every input and on
       ``clk``. A slower clock edge from the chip's tree delays every register
       behind the block's tree, and a faster data edge from the abutting
       block, the hold case, lies below any table that starts at the SDC's
       edge.
   * - Severity
     - serious
   * - Fix
     - Check arcs over data and clock transitions, clock-to-output arcs over
       clock transition and load, clock-tree figures over clock transition,
       all timed on the flat block. The data axis is 0.005, 0.1 and 0.5 ns
       (the SDC's driver gives 0.0096 to 0.051 ns), the clock axis 0.05 and
       0.35 ns, the range that the integration notes ask of the chip's tree.
       Each table is moved the pessimistic way only, until it reads no better
       than the block at the SDC's own edges.
   * - Covered by
     - ``make timing-model`` at the fastest data edge with the slowest clock
       edge and at the slowest data edge with the fastest clock edge, in every
       read, mode and corner.
   * - Status
     - Passing. In the run of 3a2440e every figure of the pair reads at
       least 1 ps less slack than the flat block at both boundaries, in both
       modes at every corner, and at most 48 ps less (``scan_in[2]`` setup at
       slow). The 1.2 views, reshaped to the same axes with their scalar
       values, read up to 0.221 ns optimistic at the slow data edge with the
       fast clock edge in a probe on the same databases.

V2. The chip trial can pass on a track grid that no stock chip uses
-------------------------------------------------------------------

.. list-table::
   :widths: 18 82

   * - Case
     - The flow platform's track file puts Metal5 at 0.48 um, where only 94
       of the 751 reserved tracks meet a router track, and a trial built on
       the project's own track file would pass anyway.
   * - Severity
     - serious
   * - Fix
     - The integration notes give the chip's track lines and the origin's
       grid exactly (Chip routing over the block). The trial reads both from
       that text and first counts the reserved tracks that meet a Metal5
       track.
   * - Covered by
     - ``make chip-trial``, which stops unless the count is 751.
   * - Status
     - Passing. The trial of the run of 3a2440e counts 751 of 751
       reserved tracks on the chip's Metal5 tracks. With the platform's
       0.48 um pitch the count gave 94 in a probe.

V3. The planted closed track need not fail, and the trial can pass with nothing tested
--------------------------------------------------------------------------------------

.. list-table::
   :widths: 18 82

   * - Case
     - With a subset of tracks the closed one may carry no net, a net can
       detour round the block or move to another track, and the check over
       the block also passes when no net crosses. The global router's Metal5
       adjustment can round a reserved track's capacity down.
   * - Severity
     - serious
   * - Fix
     - One net on every reserved track, between die pins at its height on the
       west and east edges. Net by net, one Metal5 segment at that height
       across the block, and 751 such nets. Metal5 adjustment zero. The
       planted copy closes a track that carries a net, and the failure must
       name it.
   * - Covered by
     - ``make chip-trial`` and its planted fault, among the own checks of
       ``make signoff``.
   * - Status
     - Passing. In the run of 3a2440e, 751 nets cross the block on their
       tracks, 303 of 303 block pins are connected and detailed routing ends
       with no violation. With track 375 closed the trial fails and names
       ``track_375`` (and ``track_374`` and ``track_376``, which the router
       also took round the block). The trial needs OpenROAD's CUGR router,
       since the default router sends every reserved-track net round the
       block, and the block's origin is kept off the multiples of 2.1 um in
       y, where every 24th track falls on a gcell edge.

V4. No chip tool on this machine reads partial antenna areas
------------------------------------------------------------

.. list-table::
   :widths: 18 82

   * - Case
     - OpenROAD's antenna checker takes only the gate and diffusion areas of a
       macro pin, so a chip check gives the 1.2 result while a comparison of
       the LEF with the database passes. Under the cumulative rule a pin that
       fans out to several gates also needs the block's own ratio.
   * - Severity
     - serious
   * - Fix
     - ``ANTENNAPARTIALMETALAREA`` and ``ANTENNAPARTIALCUTAREA`` on every
       signal pin of both levels, ``ANTENNAMAXAREACAR`` per layer on every
       input pin, from the routed databases. The figures are proven with the
       kit's antenna deck on a merged chip layout, and the integration notes
       say which checkers use them.
   * - Covered by
     - ``make antenna-check`` (figures against the databases, two plants)
       and ``make antenna-proof`` (a wire at 80% and one at 125% of what the
       figures allow).
   * - Status
     - Passing. In the run of 3a2440e the figures match the databases
       (2,880 on 303 top pins, 1,239 on 115 partition pins), both plants are
       rejected by name, and the kit's deck flags the 364.42 um wire at
       ``scan_mode`` (ratio 247.19, 246.33 by the figures) and not the
       116.52 um wire at ``pwrite``. The proof runs on a layout of its own,
       tests Metal2 only and no via.

V5. A plain read of a view pair keeps one side without an error
---------------------------------------------------------------

.. list-table::
   :widths: 18 82

   * - Case
     - A chip on the flow's stock scripts reads every Liberty file without
       ``-min`` or ``-max``, and the timer keeps the last file read for both
       sides. With the early view read last, setup at slow on the outputs
       reads optimistic by the spread between the sides.
   * - Severity
     - serious
   * - Fix
     - Each corner keeps its 1.2-named view with the side that binds there,
       and the other side ships as an added file read with ``-min`` (slow,
       typical) or ``-max`` (fast). The integration notes give the reads and
       the ORFS hook, ``vsi_top_read_views.tcl``.
   * - Covered by
     - ``make timing-model``: the pair in both read orders (1 ps bar) and the
       single file (only the stated side optimistic, by no more than its
       comment's figure). ``make view-pairs`` compares the files of each
       pair, and a read through the hook in both orders was compared with a
       plain read.
   * - Status
     - Passing. In the run of 3a2440e the pair reads agree in both
       orders, and the 1.2-named files alone read their stated side at most
       0.1409, 0.1165 and 0.1166 ns optimistic at slow, typical and fast,
       against 0.1493, 0.1220 and 0.1166 ns in their comments. Both plants
       are rejected by port name. Through the hook the slow pair gives
       ``prdata[31]`` 3.082 ns early and 3.121 ns late, and a plain read of
       both files 3.082 ns on both sides.

Minor: the files of a pair differ only in the clock-to-output delay and
transition tables and the comment (``make view-pairs``, and the view check
compares them too). The added file's transition tables come from the slews of
its own side's paths. The second planted fault moves only ``cell_rise`` and
``cell_fall`` of one output.
