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
* **in place** means that it exists but has not passed yet.
* **passing** gives the run that passed.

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
       The RTL write-slot assertion, active in every ``vsi_channel_tb`` run and
       at round boundaries. ``FIGURE pair_cycles`` from
       ``vsi_channel_tb +test=workload``.
   * - Status
     - Fix stated in the specification. Slot table, assertion and run
       planned.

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
       for 100 frames, ``B`` against ``A V`` each frame.
       ``vsi_channel_tb +test=full_scale``.
   * - Status
     - Format in the specification. Model case passing
       (``python3 -m model.engine_check``, constant full-scale row). Bench run
       planned.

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
     - Model side passing (``python3 -m model.engine_check``, random rows).
       Bench run planned.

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
     - Fix stated in the interface note and the specification. The CORDIC
       case passing in the model (``python3 -m model.engine_check``, idle
       window). Bench run and four-state simulation planned.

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
     - Step in place in the engine model. The 30,000-frame run is in place
       (``python3 -m model.drift``, and with ``--without-gram-schmidt`` for
       the comparison) but has not been run to the end, so the bound is not
       stated yet.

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
     - ``vsi_top_tb +test=pixel_overflow`` with a case in ``tests/cases/``,
       all four channels at 0x4000_0000 and at 0xFFFF_FFFF on one pixel.
   * - Status
     - Saturation in place in the top-level model. Case and run planned.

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
     - Reading stated in the specification (Yield rules). Rule script and
       check planned.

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
     - Shift in place in the partition model. Sweep planned.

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
     - Derivation planned in the specification's floorplan sections. Check
       planned.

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
     - Bit mask tied high in the SRAM wrappers. Runs planned.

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
     - planned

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
     - The rule is a clearance (0.21 um, 0.24 um beside wide shapes).
       Landings sit only on the two middle free tracks of each group, three
       rails in five jog on Metal4, and straps are at most 1.4 um wide and
       centred.
   * - Covered by
     - The rule check measuring clearance on the final partition and top. The
       kit's DRC on a copy of the GDS with a minimum-width wire drawn on every
       reserved track.
   * - Status
     - Rule stated in the specification (Yield rules). Checks planned.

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
     - Figure defined in the specification. Run planned.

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
     - Fix stated in the specification. Slot table and assertion planned.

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
     - ``vsi_top_tb +test=enable_one``, one channel enabled while the others
       run.
   * - Status
     - Stated in the interface note and in place in the top-level model. Run
       planned.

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
     - ``vsi_top_tb +test=dropped_profile``, one dropped profile.
   * - Status
     - Stated in the interface note (Frame alignment) and in place in the
       top-level model. Run planned.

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
     - Stated in the specification (Number formats). Model case passing
       (``python3 -m model.engine_check``, constant full-scale row). Bench run
       planned.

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
     - Stated in the interface note and in place in the partition model. Run
       planned.
