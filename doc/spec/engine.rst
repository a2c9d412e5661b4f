Jacobi engine
=============

The engine (``chan_engine``) keeps the 64 x 64 window ``B = A V`` and the
rotation matrix ``V`` of one channel, and each frame turns the new row into
clean samples. It owns three macros: the window banks ``u_bank0`` and
``u_bank1`` (``vsi_sram_512x64``, in ``chan_window``) and ``u_rotation``
(``vsi_sram_1024x64``, in ``chan_rotation_memory``). Four multiplier lanes do
every product of the frame, fed straight from the capture flops of the
macros. A sequencer issues one memory request and one lane operation per
cycle and never waits on data, except for the rotation coefficients.

=========================== ==============================================================
unit                        function
=========================== ==============================================================
``chan_sequencer``          frame steps, pair order, memory requests, lane operations
``chan_lanes``              four 16 x 16 multipliers in two stages, accumulators, rounding
``chan_coefficient``        input latch of the dot products, Gram-Schmidt coefficients
``chan_cordic``             iterative vectoring and rotation, gain correction
``chan_window``             ``u_bank0``, ``u_bank1``, their launch and capture flops
``chan_rotation_memory``    ``u_rotation``, its launch and capture flops
``chan_project``            choice of leading columns, clean-sample output
=========================== ==============================================================

The datapath runs on its own ``vsi_clock_gate``, open from ``clear_start`` or
``frame_start`` until 15 cycles after the sequencer returns to idle, so the
engine's flops and macros stop between frames. The sequencer and the output
stage stay on ``clk``.

Ports
-----

================ ===== ====== ==================================================================
port             dir   width  use
================ ===== ====== ==================================================================
``clk``          in    1      core clock, ungated
``rst_n``        in    1      synchronized core reset
``scan_en``      in    1      held on the clock gate's test enable and off the macros
``enable``       in    1      channel enabled; low abandons all work within one cycle
``clear_start``  in    1      one-cycle pulse: banks to 0, ``V`` to the identity
``clear_done``   out   1      high from the end of a clear until the next ``clear_start``
``frame_start``  in    1      one-cycle pulse: the row register holds the new row
``sweeps``       in    4      1 to 15, valid with ``frame_start``
``components``   in    2      1 to 3, valid with ``frame_start``
``row_word``     out   4      row register word of 4 samples that the engine reads
``row_samples``  in    64     samples ``4*row_word`` to ``4*row_word+3``, the first in bits 15:0
``row_release``  out   1      one-cycle pulse: the row register is free for the next profile
``clean_valid``  out   1      clean sample valid
``clean_sample`` out   16     clean sample, cells 0 to 63 in order, signed Q4.12
``clean_ready``  in    1      clean sample taken
``busy``         out   1      from the cycle after ``frame_start`` to 2 cycles after the 64th take
``pair_cycles``  out   10     longest interval between pair starts of the last frame's sweeps
================ ===== ====== ==================================================================

``frame_start`` is taken only while the engine is idle. The caller must not
send it before the first ``clear_done``, since the macros hold no defined data
until then. ``row_samples`` may be combinational from ``row_word``, which
comes from a flop and is captured one cycle later.

Memory layout
-------------

A 64-bit word holds four 16-bit entries of one column, the lowest row in bits
15:0. ``B[r][c]`` is row ``r`` (frame slot) and column ``c`` (range cell), and
``V[j][k]`` is row ``j`` and column ``k``.

=============== ============================ ====================================
memory          word address                 entry in bits ``16*l+15 : 16*l``
=============== ============================ ====================================
``u_bank0``     ``{c, h}`` (9 bits)          ``B[4h + l][c]``
``u_bank1``     ``{c, h}`` (9 bits)          ``B[32 + 4h + l][c]``
``u_rotation``  ``{k, g}`` (10 bits)         ``V[4g + l][k]``
=============== ============================ ====================================

Only whole words are written. The new row enters its bank by a read of the
word, a merge of one entry and a write.

Numbers and arithmetic
----------------------

==================== ================================================================
quantity             format
==================== ================================================================
row sample ``a``     signed Q4.12, within plus or minus 4,095
window entry ``B``   signed 16 bits, Q4.12
rotation entry ``V`` signed 16 bits, Q1.14 (1.0 is 16,384)
``c``, ``s``         signed 16 bits, Q1.14
products             exact, signed 32 bits
dot products         exact, signed 40 bits (the largest reachable is below 2^37)
clean sample         signed 16 bits, Q4.12
==================== ================================================================

Two operations are used throughout. ``round(x) = floor((x + 8192) / 16384)``
(a shift right by 14 with rounding half up) and ``sat(x)``, which clamps to
plus or minus 32,767. Every word written to a macro and every clean sample is
``sat(round(...))`` of an exact integer sum, so the order of the additions
never matters. All shifts of signed values are arithmetic, rounding toward
minus infinity.

**Row rotation.** With ``t`` the window row of the new sample
(``t`` counts frames since the last clear, modulo 64),
``B[t][c] = sat(round(sum over j of a[j] V[j][c]))`` for every column ``c``.

**Dot products.** For a column pair ``(p, q)`` of the matrix ``M``
(``B`` in the sweeps, ``V`` in Gram-Schmidt),
``alpha = sum M[r][p]^2``, ``beta = sum M[r][q]^2`` and
``gamma = sum M[r][p] M[r][q]``, over all 64 rows.

**CORDIC.** The rotation angle ``theta`` satisfies
``tan(2 theta) = 2 gamma / (beta - alpha)`` with ``|theta| <= pi/4``.

#. ``x = beta - alpha`` and ``y = 2 gamma``. If ``x < 0``, both are negated.
#. ``n`` is the bit length of ``x | |y|`` (0 for zero). Both are scaled to
   16 magnitude bits: shifted left by ``16 - n`` if ``n < 16``, else shifted
   right by ``n - 16``.
#. If the scaled ``y`` is 0, the result is ``c = 16384``, ``s = 0``. An empty
   window, and any pair with ``gamma = 0``, therefore leaves its columns
   unchanged.
#. Vectoring, ``z = 0``, for ``i = 0`` to 15: if ``y >= 0``, then
   ``x, y, z = x + (y >> i), y - (x >> i), z + T[i]``, else
   ``x, y, z = x - (y >> i), y + (x >> i), z - T[i]``, all from the old
   values. ``T[i] = round(atan(2^-i) * 65536)``: 51472, 30386, 16055, 8150,
   4091, 2047, 1024, 512, 256, 128, 64, 32, 16, 8, 4, 2.
#. Rotation: ``z = z >> 1``, ``x = 39797`` (65536 over the CORDIC gain of 16
   steps), ``y = 0``. For ``i = 0`` to 15: if ``z >= 0``, then
   ``x, y, z = x - (y >> i), y + (x >> i), z - T[i]``, else
   ``x, y, z = x + (y >> i), y - (x >> i), z + T[i]``.
#. ``c = min((x + 2) >> 2, 16384)`` and ``s = (y + 2) >> 2``.

The iterations run in 20-bit registers, which none of the values can
overflow. The unit takes 37 cycles from the dot products to ``c`` and ``s``.

**Rotation.** For every row ``r`` of the pair's columns in ``B`` and then in
``V``, ``M[r][p] = sat(round(c M[r][p] - s M[r][q]))`` and
``M[r][q] = sat(round(s M[r][p] + c M[r][q]))``, both from the old values.

**Gram-Schmidt.** Once a frame, after the sweeps, for ``k = 0`` to 63:

#. ``n = sum V[j][k]^2`` (Q2.28) and
   ``w = (3 * 2^28 - n + 2^14) >> 15``, clamped to 0 to 32,767. This is one
   Newton step of ``1/sqrt(n)`` from 1.0, enough because every column is
   renormalized each frame and stays within a few percent of unit length.
#. Column ``k`` of ``V`` and of ``B`` becomes ``sat(round(w M[r][k]))``.
#. For ``m = k + 1`` to 63: ``d = sat(round(sum V[j][k] V[j][m]))``, and
   column ``m`` of ``V`` and of ``B`` becomes
   ``sat(round(16384 M[r][m] - d M[r][k]))``.

These are the rotation formula with ``(c, s) = (w, 0)`` and ``(16384, d)``,
writing back only the first column.

**Leading columns.** ``norm[k] = sum B[r][k]^2`` over all rows. The leading
columns are the ``components`` largest norms, the lower column first among
equal norms.

**Clean samples.** With ``b[k] = B[t][k]`` and ``b[k] = 0`` for the leading
columns, ``clean[j] = sat(round(sum over k of b[k] V[j][k]))`` for
``j = 0`` to 63, sent in order of ``j``.

The Python model ``model/engine.py`` follows these rules and is exact to the
RTL at every macro word and every clean sample.

Frame sequence
--------------

After ``frame_start`` the engine runs these steps without a pause. Cycle
counts are from the unit bench.

============================= ================================================ =============
step                          work                                             cycles
============================= ================================================ =============
row rotation                  64 columns of 16 ``V`` words, merge into ``B``   1,024
drain                         last merge written                               16
sweeps                        ``sweeps`` x 2,016 pairs                         356,832 each
switch                        last ``V`` write-back of the sweeps              8
Gram-Schmidt                  64 normalizations and 2,016 column updates       386,880
column norms                  64 columns of 16 bank words                      1,033
projection                    16 groups of 4 samples, 65 operations each       1,233
============================= ================================================ =============

``row_release`` pulses after the drain, 1,041 cycles after ``frame_start``.
The projection figure is with ``clean_ready`` low one cycle in four.
``busy`` falls two cycles after the 64th clean sample is taken, and ``t``
advances.

Column-pair order
-----------------

A sweep is 63 rounds of 32 disjoint pairs. Round ``r`` (0 to 62) takes
``(r, 63)`` first, then ``((r - i) mod 63, (r + i) mod 63)`` for ``i = 1`` to
31. The last two pairs of round ``r`` use columns ``r + 30`` to ``r + 33``
(modulo 63), and the first two of round ``r + 1`` use ``r``, ``r + 1``,
``r + 2`` and 63. Each round therefore starts with pairs that avoid the
previous round's last two pairs, and this holds across sweeps too, since the
order repeats with period 63. No pair has to wait for a column that is still
being written back.

The sweeps keep one pair dotted ahead: the lanes run ``D(0)``, ``D(1)``,
``R(0)``, ``D(2)``, ``R(1)`` and so on, where ``D`` is a pair's dot products
(48 cycles) and ``R`` its rotation (128 cycles). The CORDIC of pair ``n + 1``
runs during ``R(n)``. ``D(n + 2)`` reads only columns that ``R(n + 1)`` does
not touch, because pairs ``n + 1`` and ``n + 2`` are disjoint inside a round
and at a round boundary by the order above. ``R(n)`` rotates ``B`` first and
``V`` last, so its window writes are 64 cycles old when ``D(n + 2)`` starts.
Between two ``D`` the sequencer spends one cycle waiting for the
coefficients, so consecutive pairs start 177 cycles apart.

Gram-Schmidt runs ``D``, coefficient, ``R`` for each of its 2,080 steps in
turn, with ``D`` on ``V`` and ``R`` writing back only the updated column.
The coefficient takes 10 cycles after the last dot-product read.

Lane pipeline
-------------

The sequencer presents a request in cycle ``n - 1``. The launch flops hold it
in cycle ``n`` (the read cycle), the macro's data is in the capture flop in
cycle ``n + 2``, and the lane operation issues then. A lane operation reads
``x`` from a capture flop or from the word captured two cycles earlier, and
``y`` from the same word, the word captured one cycle earlier, ``c``, ``s``,
the row register, or the newest window entry. The first stage forms two
16 x 8 partial products. The second stage adds them, the base (0, an
accumulator or the first product of a rotation) and the rounding constant in
one carry-save sum, and loads an accumulator or the result register. The
subtraction of a rotation uses a negated copy of ``s``, so the lanes only add.
The operand and accumulator choices are decoded one cycle ahead into flops of
each lane. The result register drives the data input of all three macros,
with no logic in between. One adder sums the four lanes' accumulators, alpha,
beta and gamma in three consecutive cycles after a dot product or a column
sum ends. The clean samples of a group are rounded by one more operation with
its operand masked, which leaves them in the result register.

A word pair is four rows of columns ``p`` and ``q``. Its rotation issues
``c*p``, ``s*q``, ``s*p`` and ``c*q``, one per cycle, one row per lane. The
slot table of a rotation at four lanes, from the read of ``p`` in cycle 0:

===== =============== =============== =========== ===========================
cycle ``u_rotation``  lanes issue     result      notes
===== =============== =============== =========== ===========================
0     read ``p``
1     read ``q``
2                     ``c*p``
3                     ``s*q``
4     read ``p'``     ``s*p``                     next word pair
5     read ``q'``     ``c*q``         new ``p``
6     write ``p``     ``c*p'``        new ``p``
7     write ``q``     ``s*q'``        new ``q``
8     read ``p''``    ``s*p'``        new ``q``
9     read ``q''``    ``c*q'``        new ``p'``
10    write ``p'``    ``c*p''``       new ``p'``
11    write ``q'``    ``s*q''``       new ``q'``
===== =============== =============== =========== ===========================

``V`` therefore reads in cycles 0 and 1 and writes in cycles 2 and 3 of every
4, and each word returns exactly 6 cycles after its own read. The banks use
the same offsets. In the rotation of ``B`` the word pairs alternate between
the banks every 4 cycles, so each bank reads in cycles 0 and 1 and writes in
cycles 6 and 7 of every 8, ``u_bank1`` 4 cycles after ``u_bank0``. The dot
products read ``p`` and ``q`` of one bank in two consecutive cycles and issue
``p*p``, ``q*q`` and ``p*q`` in three, so they read two cycles in three and
never write.

Each write-back is the read request delayed by 6 cycles, and no later delay
fits. The port of ``V`` is busy in every cycle, and each bank reads in cycles
0, 1, 8 and 9 of its pattern and writes in cycles 6 and 7, so a write-back of
7 or 8 cycles lands on another word's write or on a read (Verification gives
the assertions firing on such a copy of the RTL). An assertion in
``chan_engine`` checks in every write cycle that the result register holds the
word of that address and was loaded at most one cycle before, and the port
modules assert that no read meets a write. The sequencer inserts the
8-cycle switch between the sweeps and Gram-Schmidt, because the last
rotation's writes to ``V`` would otherwise meet the first reads of ``V``.

Other lane counts
-----------------

With the same structure (one word pair in the lanes at a time, products in the
order above, a shared result register), the issue span of a word pair is
``ceil(16/LANES)`` cycles:

======= ======= ================ ================= ============================= ==========
lanes   span    new ``p`` ready  new ``q`` ready   writes (``V`` / bank)         closes
======= ======= ================ ================= ============================= ==========
3       6       cycle 6          cycle 9           ``p`` 8, ``q`` 9, period 6    8 cycles
4       4       cycle 5          cycle 7           ``p`` 6, ``q`` 7, period 4    6 cycles
5       4       cycle 5          cycle 7           as four lanes                 6 cycles
6       3       cycle 5          cycle 6           ``q`` lands on a read slot    no
======= ======= ================ ================= ============================= ==========

* At three lanes the rows of a word move between lanes, and the write-back
  closes at exactly 8 cycles. A pair takes 64 + 192 cycles against its budget
  of 266. The ``p`` word is still needed 3 cycles after its capture and ``q``
  4 cycles after, beyond the two captures that the lane pipeline keeps, so
  three lanes need more operand stages and row selection (Hierarchy and
  levels, Multiplier lanes).
* At five lanes the table is the four-lane one with a lane idle, and a pair
  still takes 176 cycles against 160. Packing word pairs into the spare lanes
  would need a different table, and ``V``'s port still moves only one word
  pair every 4 cycles.
* At six lanes the new ``q`` of a bank is ready in cycle 6, the next read of
  that bank, and the shared result register is overwritten in cycle 8. It
  closes only with a data-in register per bank, and the pair then needs
  144 cycles against 133 unless ``V``'s rotation overlaps dot products.

We build four lanes. ``LANES`` sizes the lane array, and the word of four
samples fixes its value in this RTL. A yosys synthesis of ``chan_engine``
alone (Booth multipliers, Kogge-Stone adders, slow-corner cells, before
buffering) gives 19,264 cells, 2,452 of them flops, of which the lanes are
about 11,900. That alone is above the statement of work's estimate of
17,000 cells for the partition, and the outline is derived from the
synthesized count (Partition floorplan and budgets).

Cycle budgets
-------------

================================= =========== =========================================
figure                            budget      measured (unit bench)
================================= =========== =========================================
interval between pair starts      200         177, every pair of every sweep
one sweep                         403,200     356,832
engine steps other than sweeps    --          390,195 with the output stalled 1 cycle in 4
four sweeps and the other steps   12,500,000  1,817,523
fifteen sweeps and the others     12,500,000  5,742,675
================================= =========== =========================================

``pair_cycles`` holds the longest interval between the first dot-product
reads of consecutive pairs over all sweeps of the last frame, saturating at
1,023. It is 0 after reset and is updated when a frame's last rotation ends.

Clearing, reset and enable
--------------------------

``rst_n`` clears every control flop. The datapath flops carry no reset and
the macros keep their contents, so the engine is idle with ``clear_done`` low
until a clear. ``clear_start`` writes the 1,024 words of ``V`` in order, each
with its identity entries, and writes 0 to both banks in the same cycles,
using the 960 cycles whose ``V`` word is all zero. ``clear_done`` rises 1,025
cycles after the pulse, once the last write has landed. A ``clear_start``
during a frame abandons the frame and clears.

When ``enable`` falls, the sequencer returns to idle at the next edge, the
pipelines and the coefficient unit are flushed, and ``busy``, ``clean_valid``
and ``row_release`` fall. Write-backs already in flight may still land, so the
memories are left undefined and a clear must follow before the next frame.

Accuracy
--------

Every rotation rounds ``B`` and ``V`` on their own, so ``B`` drifts from
``A V`` while a row stays in the window. ``python3 -m model.engine_check``
holds these bounds, in LSB of ``B``:

================================================== ======== ==========
case                                               bound    measured
================================================== ======== ==========
newest row of ``B`` against ``a V``, after a frame 64       22.2
whole window against ``A V``                       1,024    495.2
idle window: ``V`` stays the identity exactly      exact    exact
================================================== ======== ==========

The full-scale case is a constant row of 4,095 on every cell for 100 frames
from a clear with one sweep, and the random case 12 frames of uniform rows
with two sweeps.

``model/drift.py`` runs the model for 30,000 frames (about an hour of radar
time) with four sweeps and one component, on a wall of 0.3 on four cells,
breathing of 0.2 at 0.25 Hz on one cell and noise of 0.02 (full scale 1.0).
Every 100th frame it measures the largest entry of ``V^T V - I``, the window
against ``A V`` and the clean row against a floating-point SVD of the same
window. The runs were made with ``python3 -m model.drift --frames 30000``,
with and without ``--without-gram-schmidt``:

====================== ======================== ================ ==========================
run                    largest ``V^T V - I``    window, LSB      clean error, of full scale
====================== ======================== ================ ==========================
with Gram-Schmidt      0.000477                 135.7            0.0061
without Gram-Schmidt   159.4                    1,867.7          2.52
====================== ======================== ================ ==========================

The specified bound on ``V`` is 0.001 for the largest entry of
``V^T V - I``, twice the measured value. Without the step, ``V`` passes 1.0 in
that measure after 300 frames and 12 after 1,000, and the wall then leaks
into the clean row at full scale, so the step is required.

Verification
------------

The unit checks are run by ``make -C tests/engine`` outside CI. Cases and
builds go to a scratch directory, not into the repository.

=========================== ============================================================ ==========================
check                       what it does                                                 result
=========================== ============================================================ ==========================
``model``                   the model checks above                                       pass
``units``                   ``chan_cordic`` against the model's CORDIC, 4,011 vectors    all equal
                            with zero, equal norms, largest and tiny values
``engine`` (Verilator)      ``chan_engine`` against the model: clean samples each        bit exact
                            frame and every word of the three macros after each
                            frame, with ``clean_ready`` low one cycle in four.
                            Cases: three random frames (components 1, 2, 3),
                            three constant full-scale frames, two random frames
                            with 2 and 1 sweeps, two empty frames, and the random
                            case after a frame abandoned in its sweeps and in its
                            output (idle two cycles after ``enable`` falls)
``fourstate`` (Icarus)      one random frame from X-filled SRAM models after reset       bit exact, no X
=========================== ============================================================ ==========================

With the write-back delay set to 7 or 8 cycles in a copy of the RTL, the
port assertions fire at the first rotation, and with those disabled the
data-in assertion of ``chan_engine`` fires, so both are live.
