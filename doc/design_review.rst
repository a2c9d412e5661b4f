=============
Design review
=============

The implementation plan was reviewed against the statement of work before any
design work. Each finding was shown with a failing case and has been fixed in
the plan, and the specification carries the fix. A second review of the fixed
plan found five more cases (S1 to S5), and all five held. Later changes to the
architecture get the same review and are added here.

A serious finding blocks the step that first builds the part concerned. The
status gives where the fix and its test stand:

* **planned** means that the test or run does not exist yet.
* **in place** means that it exists but has not yet run on everything that it
  must cover.
* **passing** gives the run that passed.
* **open** means that a run or a measurement misses, or that the fix is not
  carried out as stated.

The bench runs named below are the runs of each level's design description
(eight for ``vsi_channel_tb``, four for ``vsi_top_tb``). All of them pass in
``signoff run signoff/<level>.toml --only lock,design,bench`` at commit
bdeef97.

Summary
=======

======= ============================================== ================= ==========================================================
finding case                                           severity          status
======= ============================================== ================= ==========================================================
R1      rotated words miss their write slot            serious           passing at four lanes, sizing rule open
R2      window overflows on the warm-start product     serious           passing (``full_scale``, ``workload``)
R3      row rotation has nowhere to keep the new row   serious           passing (``random_row``)
R4      core reset leaves stale and unknown memories   serious           passing (``reset``, four-state simulation)
R5      rotation matrix drifts from orthogonal         serious           passing (30,000-frame model runs)
R6      pixel sum overflows                            serious           passing (top ``workload``, unit bench)
R7      reading of the padding rule                    serious until     passing on the placed partition
                                                       stated
R8      band-pass state has no headroom                minor             passing (model sweep)
R9      outline not derived from its parts             minor             floorplan check passing, size and aspect ratio open
R10     SRAM input hold large at the slow corner       minor             planned (needs the clock tree)
R11     hand-off abstract closes the reserved tracks   serious           in place (partition abstract)
R12     via landings beside reserved tracks            serious           in place (placed partition and top)
R13     column-pair budget held as a mean              minor             passing (``pair_cycles`` 177)
S1      rotated ``q`` word misses its slot             serious           passing (assertions)
S2      enabling one channel erased the others         serious           passing (top ``alignment``)
S3      dropped profile left a channel out of step     serious           passing (top ``alignment``)
S4      window entries wrap from +8 to -8              serious           passing (``full_scale``)
S5      malformed profile changed the background       minor             passing (``malformed``)
======= ============================================== ================= ==========================================================

The synthesis changed the sizing of the plan, and that change has not been
reviewed yet. The partition has about twice its planned cells, ``LANES`` stays
at 4 where the plan's rule would pick 3, and the partition was made taller to keep
the block at 5.01:1 (R1 and R9 give the figures).

The partition's mutant check passes since the workload runs 34 frames and
fills ``u_bank1``, but four mutants survive and still need better tests: the
rotation memory wrapper's read enable, a Gram-Schmidt Newton bit, a lane's
operand choice and a band-pass control term (``runs/function_1.rst``).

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
     - Passing at four lanes. The slot table is in the engine section, every
       write-back lands 6 cycles after its read, and the assertions fire on a
       copy of the RTL with the write-back delayed to 7 or 8 cycles. All eight
       partition runs pass with them active, and the workload gives
       ``pair_cycles`` 177.

       Open: the sizing rule. Three lanes close the table at exactly
       8 cycles, five close it but miss the pair budget, and six do not close.
       The rule of bringing the partition nearest 17,000 cells would pick
       three, since the lanes are about 11,900 of the engine's 19,264 cells.
       We kept four, for which the RTL is built, and no synthesis at three
       lanes has been run.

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
       the model. ``vsi_channel_tb +test=full_scale`` and the full-scale
       frames of ``+test=workload``, energies against the model.
   * - Status
     - Passing: the model case (``python3 -m model.engine_check``), the
       engine unit bench (bit exact) and both partition runs.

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
     - ``vsi_channel_tb +test=random_row``, a random row after frames that
       have turned ``V`` from the identity, the new row against the model's
       ``a V``.
   * - Status
     - Passing: the model's random rows (``python3 -m model.engine_check``),
       the engine unit bench on random frames, every macro word bit exact,
       and ``vsi_channel_tb +test=random_row``. The bench sees only energies,
       which follow from the new row.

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
     - Passing: the idle-window case in the model, ``vsi_channel_tb
       +test=reset``, the engine's four-state run, and ``tests/xcheck/run.sh``
       on ``vsi_top`` and one ``vsi_channel`` at commit bdeef97 (5,998 cycles,
       no unknown control output). The reset run resets after every beat of a
       profile but at seven points of a sweep, not in every cycle of it.

R5. The rotation matrix drifts from orthogonal
----------------------------------------------

.. list-table::
   :widths: 18 82

   * - Case
     - Each column of ``V`` is rotated about 7.3 M times an hour and never
       renormalized. Where ``c`` rounds to exactly 1.0 in Q1.14 but ``s`` does
       not round to 0, both columns grow, always in the same direction. The
       review's model of the plan's steps (``V``, ``c`` and ``s`` in Q1.14,
       clutter of 0.3 on four cells, breathing of 0.2 on one, noise of 0.02)
       reached a largest diagonal of ``V^T V`` of 1.34 after 400 frames, still
       rising, with 0.03 of error in rebuilt samples. The column would reach
       the Q1.14 limit in about 7 minutes.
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
     - Passing. Both 30,000-frame runs of ``python3 -m model.drift`` have
       finished. With Gram-Schmidt the largest entry of ``V^T V - I`` is
       0.000477 and the engine section states a bound of 0.001. Without it the
       entry reaches 159.4. The RTL matches the model bit for bit, including
       Gram-Schmidt, in the engine unit bench.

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
     - Passing in both. The workload checks that pixel 517 reads 0xFFFF_FFFF
       and is peak 0. The 0xFFFF_FFFF case runs only with the pass-through
       partitions of the unit bench.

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
     - Passing on the placed partition: 21 masters (19 by signal pins and two
       four-pin flops), 6,137 instances, each with its free sites
       (``runs/vsi_channel_place_4.rst``), and no unpadded cell in the placed
       top (``runs/vsi_top_place_1.rst``). The final partition does not exist
       yet.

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
     - Passing. ``model/bandpass_check.py`` finds no saturated frame and an
       output SNR of 56 to 62 dB at an amplitude of 4,095 with the reset
       ``bp_shift`` of 3. At full 16-bit amplitude the state saturates
       instead of wrapping, which the channel section states.

R9. The outline was not derived from its parts
----------------------------------------------

.. list-table::
   :widths: 18 82

   * - Case
     - 4 x 1.5 mm + 0.9 mm + 2 x 20 um gives 6.94 mm by 1.31 mm before core
       margins. The macros take 2.81 mm2, so 52% leaves about 24 um2 a cell,
       padding included, and the plan had not shown that it fits.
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
     - Derivation in the specification (Partition floorplan and budgets, Top
       floorplan). The floorplan check passes on the placed partition
       (``runs/vsi_channel_checks.rst``) and the placed top
       (``runs/vsi_top_place_1.rst``).

       Open: the synthesized partition has 33,051 cells without buffers at
       RTL 09a57c3, not 17,000, so its core height is derived from the
       top's 5:1. The partition die is 1700.16 um by 1421.70 um and the top
       7894.08 um by 1576.26 um, 5.01:1 (``runs/vsi_channel_aspect.rst``).
       This change of size and outline has not had a review of its own.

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
     - Bit mask tied high in the SRAM wrappers and channels sized for the
       delay cells. Planned: the clock tree has not been built, so hold is
       known only with ideal clocks (-0.615 ns in
       ``runs/vsi_channel_place_4.rst``, at the SRAM inputs).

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
     - In place for the partition. In its routed abstract none of the 2,708
       Metal5 strips lies within the clearance and no pin is on Metal5
       (``runs/rules_check_1.rst``). Planned: the top's abstract and the
       detailed route over it.

R12. Via landings beside reserved tracks break spacing
------------------------------------------------------

.. list-table::
   :widths: 18 82

   * - Case
     - Rails sit 9 tracks apart, so successive rails land 0, 4, 3, 2 and 1
       tracks from a reserved track. A 0.62 um TopVia1 landing centred one
       track (0.42 um) from a reserved track leaves about 0.01 um to a 0.2 um
       wire there, against 0.21 um. The plan jogged only the rails on the
       track, and a check of overlap alone passes the others.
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
     - In place. No grid shape lies within the clearance on the placed
       partition and the placed top (``runs/vsi_channel_place_4.rst``,
       ``runs/vsi_top_grid_phase.rst``). The via landings are not measured by
       a check of their own. Planned: the check on the final layouts and the
       kit's DRC with wires on the reserved tracks.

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
       against 800, and the engine unit bench sees 177 for every pair of every
       sweep. The sizing rule of R1 is open.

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
       read. The assertions of ``chan_engine`` and the port modules fire on a
       copy of the RTL with a 7- or 8-cycle write-back, and they hold in the
       engine unit bench and in every partition run.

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
     - Passing. The result frame being sent and the next image match the
       model, which clears only channel 1's integration words.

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
     - Passing. The image starts at the timeout with one ``LATE1`` count and
       one ``DROPPED1`` count, and the next image is aligned again.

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
     - ``vsi_channel_tb +test=full_scale`` and the model's full-scale case.
   * - Status
     - Passing in the model (``python3 -m model.engine_check``), in the
       engine unit bench on constant full-scale frames and in
       ``vsi_channel_tb +test=full_scale``.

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
     - Passing. Profiles with ``tlast`` on beats 21, 1, 63 and 70 and without
       it are dropped and counted, and the following frames match a model
       whose background they did not change. The 2,048-flop row register is
       in the synthesized counts.
