Top level
=========

The top takes the four energy streams from the partitions, integrates them per
channel and range cell, and back-projects the integrations onto the 32 x 32
image once a frame. It keeps the eight largest pixels, sends the image on the
result stream and holds every register of the block. Everything but the APB
slave runs on ``clk``.

========================= =================================================================
unit                      function
========================= =================================================================
``top_link``              register slices between a partition's energy port and the centre
``top_clear``             clearing of ``u_integ`` and ``u_image`` after a core reset
``top_integrate``         integration, channel clearing on enable, frame alignment
``top_backproject``       table and integration reads, 34-bit pixel sum, image writes
``top_peaks``             insertion sorter of the eight largest pixels
``top_result_stream``     image reads and the result frame
``top_apb``               APB slave and the ``pclk`` side of the handshake
``top_bridge``            ``clk`` side of the handshake
``top_registers``         registers, configuration fan-out, status inputs, counters
========================= =================================================================

Every memory read is captured in a flop beside the macro with no logic in
front of it. Every macro input is driven from a flop, through at most a
two-way or three-way port select.

Energy links
------------

Each partition's energy stream reaches ``top_integrate`` through a chain of
valid/ready register slices, one about every millimetre. A slice has a
registered ready and a spare register, so it passes one beat a cycle and no
combinational path runs along the corridor. We use three slices for the outer
partitions (``u_link0``, ``u_link3``, about 3 mm) and two for the inner ones
(``u_link1``, ``u_link2``, about 1.5 mm).

The configuration outputs are flops in ``top_registers``, one set for each
partition, and the status inputs (``sts_busy``, ``sts_dropped``,
``sts_pair_cycles``) are registered there on arrival. Profile inputs go
straight from the top ports to the partitions.

Integration
-----------

Each energy beat updates one word of ``u_integ`` (256 x 32, address
``ch * 64 + c``, where ``c`` counts the beats of the channel's delivery):

.. code-block:: text

   integ[ch][c] = min(integ[ch][c] - (integ[ch][c] >> INTEG_SHIFT)
                      + (energy >> ENERGY_SHIFT), 2^32 - 1)

The difference never goes below zero, so only the upper bound saturates. With
``INTEG_SHIFT`` 0 the word becomes the shifted energy of the newest frame.

The update is a read-modify-write of six cycles: read, capture, leak shift,
subtraction, addition with saturation, write (the write overlaps the choice
of the next beat). One beat is in flight at a time, so no update can read a
word that another update has not yet written. A frame of four deliveries
takes about 1,600 cycles.

* Channels are served round robin among those with a beat waiting.
* A disabled channel has its beats taken and dropped at the link output, so a
  partition that is being disabled can never hold its link.
* ``ENERGY_SHIFT`` and ``INTEG_SHIFT`` are read at each beat. A write during a
  delivery therefore applies to the rest of that delivery, so a bench must
  write them between deliveries.

Frame alignment
---------------

A delivery is one frame of energies, from its first beat to the beat with
``eng_tlast``. A channel is marked delivered when that last beat is taken.
An image is due when any of these holds:

* at least one channel is marked and every enabled channel is marked
* an enabled, marked channel offers the first beat of another delivery
* the frame timeout has run out after the first delivery, as counted in the
  interface note (Catskill-VSI interface, Frame alignment)

A due image waits until no delivery is partly integrated. Meanwhile the
deliveries in progress continue, and no new delivery starts. Deliveries are
therefore atomic with respect to images. Energy beats are held by
``eng_tready`` while the back-projection runs.

When the image starts, the enabled channels that are not marked are counted
in ``LATE<n>`` and their previous integration is used, all marks clear, the
timeout counter stops, and ``IMAGES`` counts up. The header carries the
enabled channels (a snapshot of ``CONTROL``) and the late ones.

If the previous result frame is still pending or being sent when an image
becomes due, the image is skipped. All marks clear, the timeout counter stops,
``IMAGES_DROPPED`` counts up, and neither ``LATE<n>`` nor ``IMAGES`` changes.

Disabling a channel clears its mark and its beat count. If that leaves every
enabled channel marked, the image starts (the CONTROL write completes it).
When all marks clear this way, the timeout counter stops.

The timeout is measured in cycles of ``clk``, so a bench that relies on the
order of a timeout and another event should keep them at least 16 cycles
apart.

Back-projection
---------------

The range-index table ``u_table`` (512 x 64) holds pixels ``2a`` and
``2a + 1`` in word ``a``:

=========== =========================================================
bits        contents
=========== =========================================================
``[31:0]``  pixel ``2a``: ``{ch3, ch2, ch1, ch0}`` entries
``[63:32]`` pixel ``2a + 1``: ``{ch3, ch2, ch1, ch0}`` entries
=========== =========================================================

An entry is 8 bits: ``[7]`` valid, ``[6]`` ignored and ``[5:0]`` the range
cell. Each pixel is

.. code-block:: text

   sum   = sum over ch of integ[ch][entry[5:0]], for entries with [7] set
           and ch enabled in the header
   pixel = min(sum, 2^32 - 1)

The sum has 34 bits, because four words can reach ``0x3_FFFF_FFFC``, and it
saturates before the image and the sorter see it. Without that, four channels
at ``0x4000_0000`` would wrap to 0 and the strongest pixel would vanish from
the image and the peaks.

The unit steps through the 1,024 pixels and the four channels of each, one
``u_integ`` read a step (4,096 steps). A table word is read every eighth step
and captured, and the macro's output holds it for the eight steps that use
it. An entry that is not used does not read ``u_integ`` and adds zero. The
pipeline is

========= =====================================================================
stage     work
========= =====================================================================
0         step counter, table read issued on every eighth step
1 to 2    table read and capture
3         entry selected, ``u_integ`` address registered
4 to 5    ``u_integ`` read and capture
6         34-bit accumulation over the four channels
7         saturation to 32 bits
8         pixel to the sorter, two pixels a word to ``u_image``
========= =====================================================================

The back-projection takes 4,106 cycles from the image start to its done
pulse. ``STATUS[5]`` is high for that time.

Peaks
-----

``top_peaks`` keeps a list of eight pixels in descending order, cleared at each
image start. A pixel arrives every fourth cycle. In the first cycle every
entry is compared with it, and an empty entry or a smaller value marks a
place below the insertion point. In the second the pixel is inserted at the
first such place and the entries below move down one. The comparison is
strictly greater, and pixels arrive in index order, so among equal values the
lower index ranks first.

Result frame
------------

The result frame follows the interface note (header, 1,024 pixels row-major,
eight index and value pairs, ``res_tlast`` on beat 1040, ``res_tuser`` on the
header). The header's ``frame`` field is the value of ``IMAGES`` before the
image started.

The frame is pending from the image start, and the stream starts after the
back-projection's done pulse. ``u_image`` is read ahead into a four-word
buffer, so with ``res_tready`` held high the frame takes 1,044 cycles from
the header to the last beat. The frame stops being pending when its last beat
is taken. ``STATUS[4]`` shows the pending state, and an image due during it is
skipped as above.

Registers and configuration
---------------------------

The register map is in the interface note. The top keeps shadow copies of the
partition configuration and returns them on reads.

* A write to ``SWEEPS`` through ``BP_SHIFT`` sends one ``cfg_valid`` strobe to
  all four partitions, with ``cfg_addr`` 1 to 8 and the stored value (a zero
  in ``SWEEPS`` or ``COMPONENTS`` is sent and stored as 1).
* A write to ``CONTROL`` sends ``cfg_addr`` 0 to every partition, with bit
  ``n`` as partition ``n``'s data. A partition acts only on a change of its
  bit.
* A ``TABLE_DATA_HI`` write stores ``{HI, LO}`` at ``TABLE_ADDR`` and
  increments ``TABLE_ADDR`` (wrapping at 512). While the back-projection runs,
  and in the cycle that starts it, the write is held with ``pready`` low.
* ``DROPPED<n>`` counts the registered ``sts_dropped`` pulses. ``PAIR_CYCLES<n>``
  and ``STATUS[3:0]`` read the registered ``sts_pair_cycles`` and
  ``sts_busy``.

Clearing
--------

After a core reset ``top_clear`` writes zeros to the 256 words of
``u_integ`` and then the 512 words of ``u_image`` (768 cycles). ``STATUS[6]``
is high meanwhile, energy beats are held and no image starts. The
range-index table is not cleared and keeps its contents through a core
reset. Registers can be accessed during the clearing.

When a ``CONTROL`` bit rises, ``top_integrate`` writes zeros to that
channel's 64 words in ``u_integ`` before it takes another beat or starts an
image. The image memory and the other channels are not touched, because the
image may still be being sent and the other channels keep their history. A
channel whose bit rises while the back-projection runs is cleared when the
back-projection ends, so an image that sums the channel reads its previous
integration.

APB bridge
----------

Every register is in the ``clk`` domain. The APB slave (``top_apb``) starts
an access when ``psel`` is high, loads the address, write data and write flag
into its request registers and raises ``request``. These registers do not
change while ``request`` is high, so they cross as qualified data.

``top_bridge`` synchronizes ``request`` with ``vsi_sync``, copies the fields,
and performs the access in the next cycle unless the register unit holds it.
It stores the read data and the error flag in response registers and raises
``acknowledge`` at the edge that performs the access. The APB side
synchronizes ``acknowledge``, takes the response and drives ``pready`` high
for one cycle, with ``pslverr`` and, for a good read, ``prdata``. It drops
``request``, and the bridge drops ``acknowledge`` when it sees that. A new
access waits until the synchronized ``acknowledge`` is low.

A ``TABLE_DATA_HI`` write is acknowledged two cycles later, once the word is
in ``u_table``. The edge that performs the access stages it
(``table_stage`` in ``top_registers``). The next edge drives the macro's port
(``table_write``) only if the core reset is still released at that edge, and
the macro takes the word at the edge after that. The bridge waits in its
state ``SETTLE`` and raises ``acknowledge`` at that same edge.

A synchronized signal is seen two or three edges of the receiving clock after
it changes. An access whose handshake starts idle therefore ends within
5 ``clk`` plus 6 ``pclk`` cycles of the start of its setup phase. One that
follows another at once can wait up to 4 ``clk`` plus 2 ``pclk`` cycles more
for the previous ``acknowledge`` to fall, which gives the bound in the
interface note (Catskill-VSI interface, APB).

``pslverr`` is set for an address outside the map, for ``paddr[1:0]`` not
zero, and when the core is in reset. The core side drives ``core_active``, a
flop that the core reset clears, and the APB side reads it through
``vsi_sync``. An access that starts while it is low ends at once with
``pslverr``. An access still waiting for ``acknowledge`` ends with
``pslverr`` when ``core_active`` falls.

Request and response registers have no reset. The request registers must
stay stable through an APB reset while the core side may still copy them,
and the response registers must stay stable through a core reset while the
APB side may still sample them.

Resets
------

Core reset alone (``rst_n``)
   Every core flop with a reset clears at once, including ``acknowledge`` and
   ``core_active``. An access that has not yet been acknowledged ends with
   ``pslverr`` once the APB side sees ``core_active`` low, and ``request``
   falls. An access that the core side had already acknowledged may end
   normally, and a register write is then undone by the reset. A
   ``TABLE_DATA_HI`` write whose access ends normally is in the table. One
   whose access ends with ``pslverr`` because of the reset may have been
   stored, and nothing else in the table changes. After release the top
   clears its other memories as above. The table is the only memory whose
   contents outlive a core reset.

APB reset alone (``presetn``)
   ``pready``, ``pslverr``, ``prdata`` and ``request`` clear at once. If the
   bridge had already performed the access, the write takes effect and the
   bridge drops ``acknowledge`` when it sees ``request`` low. If the access
   was still held (a table write during a back-projection), the bridge
   abandons it when ``request`` falls. After release the APB side waits two
   ``pclk`` edges for its synchronizers before it starts an access, so an
   access in the first cycle after the reset gets a few wait states and no
   error.

Both resets together
   As the core reset alone. Both sides of the handshake start idle.

The flops that drive the port of ``u_table`` (``table_write`` and the write
address and data in ``top_registers``, ``table_read`` and the read address in
``top_backproject``) have no asynchronous reset, and the two strobes take the
core reset as data. An asserting core reset therefore changes the macro's
inputs only at a clock edge.

The minimum lengths are the longer of 16 ``clk`` and 5 ``pclk`` cycles for
``rst_n`` (16 ``clk`` cycles while ``pclk`` is stopped) and the longer of 8
``pclk`` and 5 ``clk`` cycles for ``presetn``, 160 ns each at the functional
periods. They follow from the handshake:

* Core reset. ``core_active`` stays low for the reset plus the two-flop
  release, at least 5 ``pclk`` plus 2 ``clk`` cycles, so the APB side always
  sees it. It sees it within three ``pclk`` edges and drops ``request`` at the
  next, so ``request`` is low at most 4 ``pclk`` cycles after the reset is
  asserted. The bridge's own synchronizer is held in reset and samples
  ``request`` again only at the third ``clk`` edge after ``rst_n`` rises, by
  which time ``request`` has been low for at least one ``pclk`` cycle. No
  stale request can therefore be served. While ``pclk`` is stopped no access
  is in progress and ``request`` is already low. At the functional periods
  ``request`` is low within 80 ns and the 16 ``clk`` cycles bind.
* APB reset. ``request`` falls at once. The bridge sees it within three
  ``clk`` edges and by the fourth (40 ns at 100 MHz) has dropped ``acknowledge`` and
  returned to ``IDLE``. A ``TABLE_DATA_HI`` write that the bridge has already
  performed reaches the table whether or not ``acknowledge`` rises.
  ``presetn`` lasts at least 5 ``clk`` cycles, so the APB side's
  synchronizers, which sample ``acknowledge`` only after release, find it
  low. A new request also comes only after release, so the bridge has seen
  the old one low and cannot serve the old access's fields in its place.

Verification
------------

The bit-accurate model of the top is ``model/top.py``. It is driven by events
(register accesses, whole deliveries, timeouts and the pending state of the
result stream) in the order in which the hardware takes them, and returns the
result frames that each event starts.

``tests/top/run.sh`` builds a unit bench of ``vsi_top`` in which test doubles
of the partitions pass each profile beat through as an energy beat, so that
the bench drives energies directly. We ran these cases, all with BENCH PASS:

======================= ==========================================================================================
run                     contents
======================= ==========================================================================================
``sum_saturation``      pixel 5 summing four channels at ``0x4000_0000`` and then at ``0xFFFF_FFFF`` (both saturate), two partial pixels
``alignment``           all delivered, timeout with one late channel, a second delivery, a skipped image with the stream held, re-enable clearing one channel, disable completing an image, register reads and error addresses
``resets``              accesses while the core is in reset, then APB reset, core reset and both, asserted 0 to 13 ``pclk`` cycles into a write, each at minimum length, with an access in the first cycle after release
``table_reset``         a ``TABLE_DATA_HI`` write cut by a core reset of minimum length at every quarter ``clk`` cycle from its setup phase to its ``pready`` and between every pair of clock edges, at ``clk``/``pclk`` of 10/20, 17.7/20.2, 10/40 and 20/20 ns, each cut to a word of its own. One image then shows every word: a write that ended normally must be stored, one that ended with ``pslverr`` must show the old or the new word, and no other word may change
``apb_reset``           a read of ``ID`` and a ``FRAME_TIMEOUT`` write cut by an APB reset of minimum length at every quarter cycle of the faster clock from the setup phase to one ``clk`` cycle past the longest access and between every pair of clock edges, at ``clk``/``pclk`` of 10/20, 150/20, 200/20, 300/20 and 500/20 ns. A read of ``MTI_SHIFT`` in the first cycle after release must end without ``pslverr`` within 9 ``clk`` plus 11 ``pclk`` cycles and return ``MTI_SHIFT``, and ``FRAME_TIMEOUT`` must then hold the old or the new value. The script also runs 200/20 ns with ``presetn`` held 8 ``pclk`` cycles only, which must fail
======================= ==========================================================================================

The result frames are compared beat by beat with the model. The unit bench
leaves out the held table write, which ``vsi_top_tb +test=workload`` covers
with the real partitions. ``vsi_top_tb +test=reset`` applies each reset in
every other cycle of a read, not in every cycle.
