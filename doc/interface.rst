Catskill-VSI interface
======================

Catskill-VSI is the processing core of a through-wall vital-sign radar. It
takes one 64-cell range profile per frame from each of four receive channels,
removes static clutter, measures breathing-band energy per range cell and
back-projects the four channels onto a 32 x 32 floor image, which it sends with
its eight strongest peaks. This note gives what is seen at the ports and in the
registers of the block (``vsi_top``) and of its hardened channel partition
(``vsi_channel``). The processing itself is in the specification.

Clocks and resets
-----------------

=========== ======== ========================================================
port        period   use
=========== ======== ========================================================
``clk``     10 ns    core clock, everything but the APB slave
``pclk``    20 ns    APB clock, asynchronous to ``clk``
``rst_n``   --       core reset, active low, asserted asynchronously
``presetn`` --       APB reset, active low, asserted asynchronously
=========== ======== ========================================================

Each reset is released through a two-flop synchronizer in its own domain, and
each partition synchronizes ``rst_n`` itself. In scan mode the synchronizers
are bypassed.

``rst_n`` must be held low for 16 ``clk`` cycles or 5 ``pclk`` cycles,
whichever is longer, and for 16 ``clk`` cycles while ``pclk`` is stopped.
``presetn`` must be held low for 8 ``pclk`` cycles or 5 ``clk`` cycles,
whichever is longer. These lengths let the bridge handshake return to idle
in the other domain before the reset ends (Catskill-VSI specification, Top
level, Resets).

Core reset alone (``rst_n``)
   Every core register returns to its reset value, counters clear and any
   frame, image or result in progress is abandoned. After release the top
   clears the integration and image memories (768 cycles) and each partition
   clears its window banks and state memory and loads the identity into the
   rotation memory, which ends at most 1,040 cycles after ``rst_n`` rises.
   ``prof*_tready`` stays low during reset and until the partition's clearing
   is done, ``res_tvalid`` stays low during reset, and the first profile beat
   is accepted only once clearing ends.
   After the clearing a partition discards beats up to and including the first
   ``tlast``, so it starts on a frame boundary. An APB access that reaches the
   core side while the core is in reset ends with ``pslverr`` high.

APB reset alone (``presetn``)
   ``pready`` and ``pslverr`` are low during reset. An access in progress is
   abandoned. If the core side had already performed the access, a write
   takes effect, and the core side drops its acknowledge once it sees the
   request fall, so the handshake returns to idle before the reset ends. A
   ``TABLE_DATA_HI`` write still held by a running back-projection is
   abandoned instead. The core side and all register contents are not
   affected.

Both resets together
   As core reset alone. The handshake starts idle on both sides.

Top-level ports
---------------

Every input is timed as driven by ``sg13g2_buf_4`` and every output loads
10 fF. Port budgets count from the mean clock arrival at the registers.

=================== ===== ====== ========== ===================================
port                dir   width  clock      use
=================== ===== ====== ========== ===================================
``prof<n>_tdata``   in    32     ``clk``    channel ``n`` profile beat
``prof<n>_tvalid``  in    1      ``clk``    beat valid
``prof<n>_tlast``   in    1      ``clk``    last beat of a profile
``prof<n>_tready``  out   1      ``clk``    beat accepted
``res_tdata``       out   32     ``clk``    result beat
``res_tvalid``      out   1      ``clk``    result beat valid
``res_tlast``       out   1      ``clk``    last beat of a result frame
``res_tuser``       out   1      ``clk``    high on the header beat
``res_tready``      in    1      ``clk``    result beat taken
``paddr``           in    12     ``pclk``   APB byte address
``psel``            in    1      ``pclk``   APB select
``penable``         in    1      ``pclk``   APB access phase
``pwrite``          in    1      ``pclk``   APB write
``pwdata``          in    32     ``pclk``   APB write data
``prdata``          out   32     ``pclk``   APB read data
``pready``          out   1      ``pclk``   APB ready
``pslverr``         out   1      ``pclk``   APB error
``clk``             in    1      --         core clock
``rst_n``           in    1      --         core reset
``pclk``            in    1      --         APB clock
``presetn``         in    1      --         APB reset
``scan_en``         in    1      both       scan shift enable
``scan_mode``       in    1      both       scan test mode
``scan_in``         in    20     both       chain inputs
``scan_out``        out   20     both       chain outputs
=================== ===== ====== ========== ===================================

``n`` is 0 to 3. Chains 0 to 2 are the top's ``clk`` flops, chain 3 its
``pclk`` flops, and chains 4 to 19 the partitions' (four each, in instance
order). In functional use ``scan_en`` and ``scan_mode`` are held low.

Every output is driven from a flop. While a stream's ``tvalid`` is low its
``tdata``, ``tlast`` and ``tuser`` are zero, and ``prdata`` is zero except
while ``pready`` is high at the end of a successful read.

Profile streams
~~~~~~~~~~~~~~~

Each profile stream is AXI4-Stream without ``tkeep``: a beat transfers when
``tvalid`` and ``tready`` are both high at a rising edge of ``clk``. A profile
is 64 beats, one signed 32-bit amplitude per range cell in cell order, with
``tlast`` on beat 64. A profile whose ``tlast`` comes on another beat is
dropped and counted in ``DROPPED<n>``, and the partition then discards beats up
to and including the next ``tlast``. A dropped profile leaves no trace in the
channel's state. A disabled channel accepts every beat and discards it,
except while it clears. While a channel is busy with a frame, ``tready`` is low
until it can take the next profile.

Result stream
~~~~~~~~~~~~~

One result frame is 1,041 beats:

========== ===================== ===============================================
beat       ``res_tdata``         meaning
========== ===================== ===============================================
0          header                ``res_tuser`` high, see below
1 to 1024  pixel ``k - 1``       unsigned 32-bit pixel, row-major (``y * 32 + x``)
1025 + 2i  ``{22'b0, index}``    pixel index of peak ``i``, ``i`` = 0 to 7
1026 + 2i  value                 pixel value of peak ``i``
========== ===================== ===============================================

``res_tlast`` is high on beat 1040 only. The header is
``{frame[15:0], 4'b0, late[3:0], 4'b0, enabled[3:0]}``, where ``frame`` counts
images from 0 after core reset (wrapping), ``late`` marks the channels whose
previous integration was used and ``enabled`` the channels that were summed.
Peak 0 is the largest pixel. Among equal values the lower pixel index ranks
first. ``res_tvalid``, once high, stays high with stable data until the beat
is taken.

APB
~~~

APB3 with wait states and ``pslverr``. Every register is 32 bits in the
``clk`` domain, so every access takes a request and acknowledge handshake
across the clocks and ``pready`` is low until it completes. An access ends at
most 9 ``clk`` plus 8 ``pclk`` cycles after its setup phase begins, and a
``TABLE_DATA_HI`` write at most 11 ``clk`` plus 8 ``pclk`` cycles, a write held
by a back-projection excepted. An access that begins in the first 3 ``pclk``
cycles after ``presetn`` rises can take up to 3 ``pclk`` cycles more.

``pslverr`` is high with ``pready`` when the address is not in the map,
``paddr[1:0]`` is not zero, or the core is in reset. A failed write changes
nothing, except that a ``TABLE_DATA_HI`` write cut by a core reset may have
been stored. A failed read returns zero. Writes to read-only registers are
ignored without error.

Registers
---------

Fields not listed read as zero and ignore writes. Reset values apply after
``rst_n``.

========= ==================== ==== ========== ===================================
address   name                 type reset      fields
========= ==================== ==== ========== ===================================
0x000     ``ID``               RO   0x56534931 block identifier
0x004     ``CONTROL``          RW   0x0        ``[3:0]`` channel enable
0x008     ``STATUS``           RO   0x0        ``[3:0]`` channel busy, ``[4]`` result frame pending or in progress, ``[5]`` back-projection running, ``[6]`` clearing after reset
0x00C     ``SWEEPS``           RW   4          ``[3:0]`` Jacobi sweeps a frame, 1 to 15
0x010     ``COMPONENTS``       RW   1          ``[1:0]`` leading components removed, 1 to 3
0x014     ``MTI_SHIFT``        RW   6          ``[3:0]`` background update shift
0x018     ``INPUT_SHIFT``      RW   8          ``[4:0]`` shift of the background difference
0x01C     ``BP_B0``            RW   2482       ``[15:0]`` band-pass ``b0``, signed Q2.14
0x020     ``BP_A1``            RW   -27034     ``[15:0]`` band-pass ``a1``, signed Q2.14
0x024     ``BP_A2``            RW   11420      ``[15:0]`` band-pass ``a2``, signed Q2.14
0x028     ``BP_SHIFT``         RW   3          ``[3:0]`` band-pass input shift
0x02C     ``ENERGY_SHIFT``     RW   8          ``[4:0]`` energy shift before integration
0x030     ``INTEG_SHIFT``      RW   3          ``[4:0]`` integration leak shift
0x034     ``FRAME_TIMEOUT``    RW   6250000    ``[23:0]`` frame timeout in ``clk`` cycles (see Frame alignment)
0x040     ``TABLE_ADDR``       RW   0x0        ``[8:0]`` range-index table word address
0x044     ``TABLE_DATA_LO``    RW   0x0        pixel ``2a``: ``{ch3, ch2, ch1, ch0}`` entries
0x048     ``TABLE_DATA_HI``    RW   0x0        pixel ``2a + 1``; a write stores ``{HI, LO}`` at ``TABLE_ADDR`` and increments it
0x080+4n  ``DROPPED<n>``       RO   0x0        ``[15:0]`` profiles dropped by channel ``n``, saturating
0x090+4n  ``LATE<n>``          RO   0x0        ``[15:0]`` images that used channel ``n``'s previous frame, saturating
0x0A0     ``IMAGES_DROPPED``   RO   0x0        ``[15:0]`` images skipped because the stream was held, saturating
0x0A4     ``IMAGES``           RO   0x0        ``[15:0]`` images started, wrapping
0x0B0+4n  ``PAIR_CYCLES<n>``   RO   0x0        ``[9:0]`` longest interval between pair starts in channel ``n``'s last frame
========= ==================== ==== ========== ===================================

A write of 0 to ``SWEEPS`` or ``COMPONENTS`` is stored as 1. A range-index
entry is 8 bits: ``[7]`` valid and ``[5:0]`` range cell. ``TABLE_DATA_LO``
and ``TABLE_DATA_HI`` read back the last values written.

Channel configuration written over APB is sent to the partitions at once and
takes effect at each partition's next frame. ``CONTROL`` enables and disables
channels. A channel that is enabled clears its window, state and rotation
memories, which ends at most 1,040 cycles after the write, and the top clears
that channel's 64 integration words, so its history starts afresh. The image
memory and the other channels' integration are not touched. A channel that is
disabled finishes nothing. Its frame in progress is abandoned, and once any
clear has ended its profiles are accepted and discarded.

Where requests meet
~~~~~~~~~~~~~~~~~~~

* A ``TABLE_DATA_HI`` write while the back-projection reads the table is held,
  with ``pready`` low, until the back-projection ends, and then written.
* A channel that starts a second delivery before the image of its first has
  started forces that image to start first. Its energy beats are held by
  ``eng_tready`` until the back-projection ends.
* Energy beats that arrive while the back-projection runs are held by
  ``eng_tready`` until it ends.
* When a new image is due while the previous result frame is still being
  sent, the new image is skipped and counted in ``IMAGES_DROPPED``.
* A configuration write during a frame takes effect at the next frame.

Frame alignment
~~~~~~~~~~~~~~~

The top starts an image when every enabled channel has delivered one frame of
energies since the last image, when an enabled channel starts a second
delivery, or when the frame timeout runs out, whichever is first. The timeout
runs out ``FRAME_TIMEOUT + 1`` cycles of ``clk`` after the cycle in which the
top takes the last energy beat of the first delivery since the last image or
skipped image. A write to ``FRAME_TIMEOUT`` applies to a timeout already
running. An enabled channel that has not delivered by then is counted in
``LATE<n>``, its previous integration is used, and all delivery marks clear.
So one dropped profile costs one late count, and the next image is aligned
again.

Partition ports
---------------

``vsi_channel`` is hardened once and placed four times. Its links to the top
are register to register, except the profile stream, which passes from the top
port through the top's input buffer.

=================== ===== ====== ===============================================
port                dir   width  use
=================== ===== ====== ===============================================
``prof_tdata``      in    32     profile beat, as at the top
``prof_tvalid``     in    1
``prof_tlast``      in    1
``prof_tready``     out   1
``eng_tdata``       out   32     energy of one range cell, unsigned
``eng_tvalid``      out   1
``eng_tlast``       out   1      high on the 64th energy of a frame
``eng_tready``      in    1
``cfg_valid``       in    1      configuration write strobe, one cycle
``cfg_addr``        in    4      configuration register
``cfg_data``        in    16     configuration value
``sts_busy``        out   1      high from the accepted last beat of a good profile to its last energy beat
``sts_dropped``     out   1      one-cycle pulse per dropped profile
``sts_pair_cycles`` out   10     longest interval between pair starts in the last frame
``clk``             in    1
``rst_n``           in    1
``scan_en``         in    1
``scan_mode``       in    1
``scan_in``         in    4
``scan_out``        out   4
=================== ===== ====== ===============================================

Partition configuration registers, written with ``cfg_valid``:

======== =============== ======= ==============================================
address  name            reset   meaning
======== =============== ======= ==============================================
0        ``enable``      0       ``[0]`` channel enabled
1        ``sweeps``      4       ``[3:0]``, 0 is taken as 1
2        ``components``  1       ``[1:0]``, 0 is taken as 1
3        ``mti_shift``   6       ``[3:0]``
4        ``input_shift`` 8       ``[4:0]``
5        ``bp_b0``       2482    ``[15:0]`` signed Q2.14
6        ``bp_a1``       -27034  ``[15:0]`` signed Q2.14
7        ``bp_a2``       11420   ``[15:0]`` signed Q2.14
8        ``bp_shift``    3       ``[3:0]``
======== =============== ======= ==============================================

Other addresses are ignored. Every value but ``enable`` is sampled at the
start of a frame. The energy stream follows the same AXI4-Stream rules as the
profile stream: 64 beats a frame in cell order, ``eng_tlast`` on the last.
