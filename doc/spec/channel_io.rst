Channel input, band-pass and configuration
==========================================

Around the Jacobi engine, each partition has an input side and an output
side. Ingest holds the raw beats of a profile in a 64-word row register and
runs the background subtraction only once ``tlast`` has arrived on beat 64, so
a profile that turns out to be malformed changes nothing. The window samples
then replace the raw beats in the same register, where the engine reads them.
On the output side every clean sample is band-passed with its two states from
the state memory, squared, and sent on the energy stream. Both sides share the
state memory ``u_state``, which holds the word
``{background[31:0], bandpass_w1[15:0], bandpass_w2[15:0]}`` of each cell.

===================== =========================================================
unit                  function
===================== =========================================================
``chan_ingest``       profile port, framing, clearing, MTI, row register, status
``chan_state_port``   launch and capture registers of ``u_state``
``chan_bandpass``     biquad per cell, shared multiplier, squaring, energy port
``chan_config``       ``cfg_*`` registers and the copy taken at a profile's first beat
``vsi_reset_sync``    release of ``rst_n`` in the partition (``u_reset_sync``)
===================== =========================================================

The row register and the update datapath of ``chan_ingest`` and the datapath of
``chan_bandpass`` each run on their own ``vsi_clock_gate``, which is open only
while that unit works on a profile. The engine gates its own clocks. Control
flops stay on ``clk``.

Profile ingest
--------------

``prof_tready`` and every other output of the partition come from flops.
``prof_tdata`` goes into a boundary register with no logic in front of it,
and an accepted beat shifts into the tail of the row register one cycle later.
Beat 1 of a profile therefore sits at the head (word 0) after beat 64.

A good profile is 64 beats with ``tlast`` on beat 64 only. At the edge that
accepts its last beat, ``prof_tready`` falls, and it stays low until the
engine has released the row register (``row_release``). Ingest then waits
until the band-pass holds no frame and runs the update over cells 0 to 63, six
cycles a cell (384 cycles). Each step reads the state word, takes the head of
the row register as the amplitude ``x``, writes the new background back and
shifts the window sample into the tail. After cell 63, ingest pulses
``frame_start`` with the frame's ``sweeps`` and ``components``. Every word of
the row register then holds its cell's sample, sign-extended in bits 15 to 0,
and ``row_samples`` gives bits 15 to 0 of words ``4*row_word`` to
``4*row_word + 3``, the lowest word in bits 15 to 0.

The next profile's beats are accepted again from the cycle after
``row_release``, while the engine still sweeps the previous frame. Its update
waits until the previous frame's last energy beat has been taken.

Moving target indication
------------------------

For each cell, with ``bg`` the stored background and shifts taken as
arithmetic (rounding toward minus infinity):

================== =============================================================
quantity           definition
================== =============================================================
``d``              ``x - bg``, 33 bits signed, exact
new ``bg``         ``bg + (d >>> mti_shift)``, 32 bits
window sample      ``d >>> input_shift``, saturated to -4,095 .. 4,095 (Q4.12)
================== =============================================================

The new background always lies between the old one and ``x``, both of which
are 32-bit values, so the update cannot overflow and needs no saturation. It
is taken modulo 2^32 in hardware, which gives the same result. The sample is
saturated symmetrically and uses the difference from the old background.

Band-pass
---------

Each clean sample ``s`` (signed 16 bits, Q4.12) of cell ``c`` goes through a
second-order band-pass in direct form II with ``b1 = 0`` and ``b2 = -b0``. The
coefficients ``b0``, ``a1`` and ``a2`` are signed Q2.14, and ``w1`` and ``w2``
are the cell's states from ``u_state``. ``r(v)`` is ``(v + 8192) >>> 14``,
rounding half up, and ``sat`` clips to -32,768 .. 32,767.

================== =============================================================
quantity           definition
================== =============================================================
``u``              ``s >>> bp_shift``
``w0``             ``sat(u - r(a1*w1 + a2*w2))``
``y``              ``sat(r(b0*(w0 - w2)))``
energy             ``y*y``, unsigned 32 bits, at most 2^30
new states         ``w1 = w0``, ``w2 = w1``
================== =============================================================

The products are exact (a 34-bit sum for the feedback). With the reset
coefficients (2482, -27034, 11420) the filter passes 0.15 to 0.6 Hz at 8 Hz.
One two-stage 17 x 16 multiplier serves the four products of a cell in turn,
so a cell takes 17 cycles from the accepted clean sample to its energy in the
output register.

The recursion's gain is about 21 at DC and 14 at 0.3 Hz, so the input shift
keeps the states inside 16 bits. ``model/bandpass_check.py`` sweeps a sine
from 0.15 to 0.6 Hz through this arithmetic at ``bp_shift`` 3:

========== ================ ============ ==================== ===========
amplitude  largest ``|w|``  headroom     saturated frames     output SNR
========== ================ ============ ==================== ===========
4,095      10,228 (0.15 Hz) 3.2 or more  none                 56 to 62 dB
32,767     41,561 (0.3 Hz)  below 1      up to 2,151 of 4,000 4 to 78 dB
========== ================ ============ ==================== ===========

A state that would leave 16 bits is saturated, so it never wraps. At the reset
shift a clean sample up to about 13,000 passes without saturation. A channel
whose clean samples can reach the full 16-bit range needs ``bp_shift`` of 5.

Energy stream
-------------

Energies leave in cell order, one beat per cell, with ``eng_tlast`` on the
64th. ``eng_tdata``, ``eng_tvalid`` and ``eng_tlast`` come from the output
register of ``chan_bandpass``. A beat, once valid, stays until
``eng_tready`` takes it, and the next cell's energy waits in the multiplier
until the register is free. While ``eng_tvalid`` is low, ``eng_tdata`` and
``eng_tlast`` are zero.

State memory use
----------------

``u_state`` has one port and both users write whole words. We avoid any
arbitration by giving the memory to one user at a time:

* ``chan_ingest`` owns it while clearing (64 writes of zero) and during the
  update of a good profile (64 reads and 64 writes).
* ``chan_bandpass`` owns it from ``frame_start`` until the frame's 64th
  energy beat is taken (64 reads and 64 writes).

The update starts only when the band-pass holds no frame, and clearing
happens only after reset or while the channel was disabled, when the band-pass
is idle. So no request ever waits or is lost, and an assertion in
``chan_state_port`` checks that the two never request in the same cycle. The
two users change disjoint fields of a word, so the model may apply a frame's
update before the previous frame's band-pass, as it does. Requests are
registered in ``chan_state_port`` before they reach the macro, and the read
data is captured in a flop with no logic in front of it, three cycles after
the request.

Configuration
-------------

The registers and their reset values are those of the interface note
(Catskill-VSI interface, Partition ports). A write with ``cfg_valid`` takes
effect at the clock edge that samples it. Every value but ``enable`` is copied
when a profile's first beat is accepted, and the frame uses that copy
throughout (the band-pass copies its coefficients again at ``frame_start``,
because the next profile may take a new copy meanwhile). A write in the same
cycle as that first beat counts from the next profile. A ``sweeps`` or
``components`` value of 0 is passed to the engine as 1.

Malformed profiles and discarded beats
--------------------------------------

Ingest counts the beats of a profile from 1. These beats are discarded:

* Beat ``k < 64`` with ``tlast``: the profile is dropped. The next beat is
  beat 1 of a new profile.
* Beat 64 without ``tlast``: the profile is dropped, and every further beat up
  to and including the next one with ``tlast`` is discarded with it. The next
  beat is beat 1 of a new profile.
* After clearing, every beat up to and including the first one with ``tlast``.
* Every beat while the channel is disabled.

Each dropped profile gives one ``sts_dropped`` pulse, one cycle long, in the
cycle after the edge that accepts the beat that shows the fault. Discards
after clearing and while disabled give no pulse. Only raw beats enter the row
register before beat 64, so a dropped profile leaves the state memory, the
engine and the band-pass untouched.

Status
------

``sts_busy`` rises at the edge that accepts the last beat of a good profile
and falls at the edge at which that frame's 64th energy beat is taken, unless
another good profile is held by then. It also falls at the edge that disables
the channel. ``sts_pair_cycles`` is the engine's ``pair_cycles`` delayed by
one register at the boundary.

Reset, clearing and enable
--------------------------

``rst_n`` is released through ``u_reset_sync``, two ``clk`` edges after it
rises. Every control flop clears on assertion, so the partition needs
``rst_n`` low for one ``clk`` cycle only, which the block's minimum length
covers. A ``cfg_*`` write in the two cycles after ``rst_n`` rises meets
the partition still in reset and is lost.

After reset, the partition clears whatever ``enable`` is. Ingest writes zero
into the 64 state words and, 8 cycles into the clear, pulses ``clear_start``
to the engine, which clears its window banks and loads the identity into
``V``. The clear ends when both are done, at most 1,040 cycles after ``rst_n``
rises or after the enabling write. ``prof_tready`` stays low until then.
Since ``enable`` resets to 0, the channel then accepts and discards every
beat.

When ``enable`` rises, the partition clears in the same way, with
``prof_tready`` low from the edge of the write, and then discards beats up to
and including the first ``tlast``. The 8-cycle delay of ``clear_start`` gives
an engine that has just been disabled time to go idle. A rising ``enable``
during a clear does not restart it.

When ``enable`` falls, every frame in the partition is abandoned. From the
edge of the write ``prof_tready`` is high and beats are discarded, the engine
is disabled, and one cycle later the band-pass stops and ``eng_tvalid`` falls
whether or not its beat was taken. This is the one exception to the stream
rule. A frame cut short ends without ``eng_tlast``, so the top must restart
its cell count for the channel when it enables it again. A beat accepted in the
cycle of the write still counts as a profile beat (it may complete or drop a
profile), and is then abandoned with the rest. A falling ``enable`` during a
clear takes effect when the clear ends, and ``prof_tready`` stays low until
then.

Port timing
-----------

The profile ports meet the top's 4.0 ns budget plus the top's ``sg13g2_buf_4``
and the wire from the north strip, taken as 0.5 ns. The other ports are
register to register with the top's register slices and split the period
evenly.

============================================ ======= ======= ==================================
ports                                        input   output  inside the partition
============================================ ======= ======= ==================================
``prof_tdata``                               4.5 ns          boundary register only
``prof_tvalid``, ``prof_tlast``              4.5 ns          framing logic into control flops
``prof_tready``                                      4.5 ns  flop
``eng_tready``                               5.0 ns          output register and band-pass step
``cfg_valid``, ``cfg_addr``, ``cfg_data``    5.0 ns          register decode and ingest mode
``eng_*``, ``sts_*``                                 5.0 ns  flops
============================================ ======= ======= ==================================

Both delays count from the mean clock arrival at the registers. ``scan_in``
is not used in the RTL and ``scan_out`` is tied low until the flow stitches
the four chains.

Model and checks
----------------

``model/channel.py`` follows this section bit for bit at the ports, with the
engine from ``model/engine.py``. It is driven with the accepted beats and the
configuration writes in the order in which they reach the partition, and
returns a frame's 64 energies at its last beat. Frames abandoned by a falling
``enable`` or a reset still appear in the model and must be skipped by the
testbench. ``tests/channel_io/run_channel_io.py`` runs ``vsi_channel`` with
the engine against the model on malformed profiles, configuration changes,
enable changes and resets.
