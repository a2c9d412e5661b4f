Jacobi engine
=============

The engine (``chan_engine``) keeps the 64 x 64 window ``B = A V`` and the
rotation matrix ``V`` of one channel, and each frame turns the new row into
clean samples. It owns three macros: the window banks ``u_bank0`` and
``u_bank1`` (``vsi_sram_512x64``, in ``chan_window``) and ``u_rotation``
(``vsi_sram_1024x64``, in ``chan_rotation_memory``). Three multiplier lanes
do every product of the frame, fed from the capture flops of the macros and
from three operand stages behind them. A sequencer issues one memory request and one lane operation per
cycle and never waits on data, except for the rotation coefficients.

=========================== ==============================================================
unit                        function
=========================== ==============================================================
``chan_sequencer``          frame steps, pair order, memory requests, lane operations
``chan_lanes``              three 16 x 16 multipliers in two stages, accumulators, rounding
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
row rotation                  64 columns of 16 ``V`` words, merge into ``B``   2,048
drain                         last merge written                               16
sweeps                        ``sweeps`` x 2,016 pairs                         518,112 each
switch                        last ``V`` write-back of the sweeps              8
Gram-Schmidt                  64 normalizations and 2,016 column updates       553,280
column norms                  64 columns of 16 bank words                      2,057
projection                    16 groups of 4 samples, 130 operations each      2,264
============================= ================================================ =============

``row_release`` pulses after the drain, 2,065 cycles after ``frame_start``.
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
(64 cycles) and ``R`` its rotation (192 cycles). The CORDIC of pair ``n + 1``
runs during ``R(n)``. ``D(n + 2)`` reads only columns that ``R(n + 1)`` does
not touch, because pairs ``n + 1`` and ``n + 2`` are disjoint inside a round
and at a round boundary by the order above. ``R(n)`` rotates ``B`` first and
``V`` last, so its window writes are about 90 cycles old when ``D(n + 2)``
starts.
Between two ``D`` the sequencer spends one cycle waiting for the
coefficients, so consecutive pairs start 257 cycles apart.

Gram-Schmidt runs ``D``, coefficient, ``R`` for each of its 2,080 steps in
turn, with ``D`` on ``V`` and ``R`` writing back only the updated column.
The coefficient takes 10 cycles after the last dot-product read.

Lane pipeline
-------------

The sequencer presents a request in cycle ``n - 1``. The launch flops hold it
in cycle ``n`` (the read cycle), the macro's data is in the capture flop in
cycle ``n + 2``, and the lane operation issues then. An operation carries a
pattern and a slot within it, and each lane decodes its own product from them
(``lane_plan`` in ``vsi_pkg``), so the rows of a word can move between lanes.

Lane ``l`` takes ``x`` either from row ``l`` of a capture flop or from its late
``x`` operand, and ``y`` from ``x``, its late ``y`` operand, ``c``, ``s``,
``-s`` or the row register. The two late operands of a lane are 16-bit flops
loaded one cycle before their issue from any row of the capture word, of the
three operand stages (the words captured one, two and three cycles earlier)
or of the row register, or from the newest window entry of the bank word in
the capture flop. The row and entry selection therefore sits at the flop
inputs. The ``x`` tree keeps the four terms that it has at four lanes, and
the ``y`` tree has six, one fewer, because the newest window entry no longer
reaches the multipliers directly. The first stage forms two 16 x 8
partial products. The second stage adds them, the base (0 or an accumulator)
and the rounding constant in one carry-save sum, and loads an accumulator or
a row of the result register. The subtraction of a rotation uses a negated
copy of ``s``, so the lanes only add. The accumulator and round choices are
decoded one cycle ahead into flops of each lane.

The result register holds four rows and drives the data input of all three
macros, with no logic in between. Row ``l`` takes the rounds of lane ``l``,
and row 3 the rounds that lane 0 marks as upper. An upper round of lane 1 goes
to a 16-bit held row, which moves to row 0 with lane 1's next round. One adder
sums the three lanes' accumulators, alpha, beta and gamma in three
consecutive cycles after a dot product or a column sum ends.

Steps that take whole words use two operations a word. In slot 0 lanes 0 to 2
take rows 0 to 2 from the capture flop, and in slot 1 lane 0 takes row 3
through its late operands. The row rotation, the column norms and the
projection work this way, so each takes twice its four-lane time. In the
projection every lane takes the newest window entry through its late ``y``
operand, so the sequencer reads the bank word of a column one operation ahead
(in slot 1 of the column before, or while it waits for the group). Lane 0
keeps row 3 in beta, and a group is rounded by two operations with ``y``
masked: rows 1 to 3 first, then row 0, which also emits the group.

A word pair is four rows of columns ``p`` and ``q``. Its dot products take 12
products in 4 cycles, with ``p`` and ``q`` of one bank read in cycles 0 and 1
of every 4:

===== ================== ================== ==================
cycle lane 0             lane 1             lane 2
===== ================== ================== ==================
2     ``p0*p0`` (alpha)  ``p1*p1``          ``p2*p2``
3     ``q0*q0`` (beta)   ``q1*q1``          ``q2*q2``
4     ``p0*q0`` (gamma)  ``p1*q1``          ``p2*q2``
5     ``p3*p3`` (alpha)  ``q3*q3`` (beta)   ``p3*q3`` (gamma)
===== ================== ================== ==================

Its rotation takes 16 products in 6 cycles. The slot table, from the read of
``p`` in cycle 0 (``-s*q`` is written ``s*q``):

===== =============== ================= ================= ============ ====================
cycle ``u_rotation``  lane 0            lane 1            lane 2       result
===== =============== ================= ================= ============ ====================
0     read ``p``
1     read ``q``
2                     ``c*p0``          ``c*p1``          ``c*p2``
3                     ``s*q0``          ``s*q1``          ``s*q2``
4                     ``c*p3``          ``s*p1``          ``s*p2``
5                     ``s*q3``          ``s*p0``                       new ``p``, rows 0-2
6     read ``p'``     ``s*p3``          ``c*q0`` (held)                new ``p``, rows 0-2
7     read ``q'``     ``c*q3``          ``c*q1``          ``c*q2``     new ``p``
8     write ``p``     ``c*p0'``         ``c*p1'``         ``c*p2'``    new ``p``
9     write ``q``     ``s*q0'``         ``s*q1'``         ``s*q2'``    new ``q``
===== =============== ================= ================= ============ ====================

Row 0 of the new ``q`` is rounded in cycle 6 into the held row, since the
result register must keep the new ``p`` through cycle 8, and joins the other
three rows at the end of cycle 8. ``V`` therefore reads in cycles 0 and 1 and
writes in cycles 2 and 3 of every 6, and each word returns exactly 8 cycles
after its own read. In the rotation of ``B`` the word pairs alternate between
the banks every 6 cycles, so each bank reads in cycles 0 and 1 and writes in
cycles 8 and 9 of every 12, ``u_bank1`` 6 cycles after ``u_bank0``. The dot
products read two cycles in four and never write, so the last ``p`` write of
a rotation falls between two reads when the next step reads the same memory.

Each write-back is the read request delayed by 8 cycles, the only delay that
fits. The port of ``V`` is busy four cycles in six, and a write-back of 7 or 9
cycles lands on a read of the next word pair. ``p`` is needed until 4 cycles
after its capture (through the third stage into lane 0's late operand) and
``q`` until 4 cycles after its own. An assertion in ``chan_engine`` checks in
every write cycle that each row of the result register carries the tag of
the word being written, every row was loaded at most 3 cycles before and one
row at most one cycle before. The port modules assert that no read meets a
write. The sequencer inserts the 8-cycle switch between the sweeps and
Gram-Schmidt, because the last rotation's writes to ``V`` would otherwise meet
the first reads of ``V``.

Other lane counts
-----------------

With one word pair in the lanes at a time and products in the order above,
the issue span of a word pair is ``ceil(16/LANES)`` cycles:

======= ======= ================ ================= ============================= ==========
lanes   span    new ``p`` ready  new ``q`` ready   writes (``V`` / bank)         closes
======= ======= ================ ================= ============================= ==========
3       6       cycle 7          cycle 9           ``p`` 8, ``q`` 9, period 6    8 cycles
4       4       cycle 5          cycle 7           ``p`` 6, ``q`` 7, period 4    6 cycles
5       4       cycle 5          cycle 7           as four lanes                 6 cycles
6       3       cycle 5          cycle 6           ``q`` lands on a read slot    no
======= ======= ================ ================= ============================= ==========

* At three lanes the rows of a word move between lanes, the write-back closes
  at exactly 8 cycles, and one result register is not enough. The held row
  above keeps row 0 of the new ``q``. A pair takes 64 + 192 cycles against its
  budget of 266.
* At four lanes (release 1.0) each lane keeps its own row, and a pair takes
  48 + 128 cycles against 200.
* At five lanes the table is the four-lane one with a lane idle, and a pair
  still takes 176 cycles against 160.
* At six lanes the new ``q`` of a bank is ready in cycle 6, the next read of
  that bank, and the shared result register is overwritten in cycle 8. It
  closes only with a data-in register per bank.

We build three lanes, the usable count nearest the planned size (Hierarchy
and levels, Multiplier lanes). ``LANES`` sizes the lane array. The slot tables
above are written for three lanes, and the word of four samples fixes them.

Cycle budgets
-------------

================================= =========== =========================================
figure                            budget      measured (unit bench)
================================= =========== =========================================
interval between pair starts      266         257, every pair of every sweep
one sweep                         536,256     518,112
engine steps other than sweeps    --          559,674 with the output stalled 1 cycle in 4
four sweeps and the other steps   12,500,000  2,632,122 (sum of the two above)
fifteen sweeps and the others     12,500,000  8,331,354 (sum of the two above)
================================= =========== =========================================

The last two figures count the cycles from ``frame_start`` until ``busy``
falls. The pair budget is 800/``LANES`` cycles, rounded down.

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
