"""Bit-accurate model of vsi_top at its ports, given the energies that the
channel partitions deliver.

The model is driven by events in the order in which the hardware sees them.
A delivery is one whole frame of 64 energies from one channel. Which image a
delivery counts for depends on timing, so the caller decides when a frame
timeout expires and whether the previous result frame is still being sent
when the next image is due.

Every event that can start an image returns the result frames it started, as
lists of (tdata, tlast, tuser) beats. The same list is kept in
``last_frames``, and ``last_images`` says for every image that became due
whether it was sent or skipped and why.

The hardware never starts an image while a delivery is partly integrated, so
deliveries are atomic here. Call ``deliver`` in the order in which the last
beats are integrated. A delivery that starts while its channel is already
marked forces an image at its first beat, so any delivery that is in progress
at that moment comes before it. A timeout that expires during a delivery
comes after that delivery.
"""

MASK32 = 0xFFFF_FFFF
CELLS = 64
CHANNELS = 4
PIXELS = 1024
PEAKS = 8
TABLE_WORDS = 512

ID_VALUE = 0x5653_4931

# Register addresses
ID = 0x000
CONTROL = 0x004
STATUS = 0x008
SWEEPS = 0x00C
COMPONENTS = 0x010
MTI_SHIFT = 0x014
INPUT_SHIFT = 0x018
BP_B0 = 0x01C
BP_A1 = 0x020
BP_A2 = 0x024
BP_SHIFT = 0x028
ENERGY_SHIFT = 0x02C
INTEG_SHIFT = 0x030
FRAME_TIMEOUT = 0x034
TABLE_ADDR = 0x040
TABLE_DATA_LO = 0x044
TABLE_DATA_HI = 0x048
DROPPED = 0x080
LATE = 0x090
IMAGES_DROPPED = 0x0A0
IMAGES = 0x0A4
PAIR_CYCLES = 0x0B0

# Partition configuration: register address, cfg address, field mask, reset
# value, and whether a zero is stored as one
PARTITION_CONFIG = {
    SWEEPS: (1, 0xF, 4, True),
    COMPONENTS: (2, 0x3, 1, True),
    MTI_SHIFT: (3, 0xF, 6, False),
    INPUT_SHIFT: (4, 0x1F, 8, False),
    BP_B0: (5, 0xFFFF, 2482, False),
    BP_A1: (6, 0xFFFF, -27034 & 0xFFFF, False),
    BP_A2: (7, 0xFFFF, 11420, False),
    BP_SHIFT: (8, 0xF, 3, False),
}

# Reasons for an image
ALL_DELIVERED = "all"
SECOND_DELIVERY = "second"
TIMEOUT = "timeout"
CONTROL_WRITE = "control"


def saturate16(value):
    return min(value, 0xFFFF)


def table_entry(word, pixel_half, channel):
    """Entry of one channel for pixel 2a + pixel_half of a 64-bit table word."""
    return (word >> (32 * pixel_half + 8 * channel)) & 0xFF


def pack_entries(entries):
    """32-bit half word {ch3, ch2, ch1, ch0} from four 8-bit entries."""
    value = 0
    for channel, entry in enumerate(entries):
        value |= (entry & 0xFF) << (8 * channel)
    return value


class Top:
    """State of vsi_top after a core reset and the clearing that follows it."""

    def __init__(self):
        self.table = [0] * TABLE_WORDS
        self.in_reset = False
        self.core_reset()

    # ------------------------------------------------------------------
    # Resets

    def core_reset(self):
        """Core reset and the clearing after it.

        Every register returns to its reset value and the integration and
        image memories read zero. The range-index table is a memory that the
        reset does not clear, so it keeps its contents.
        """
        self.integ = [0] * (CHANNELS * CELLS)
        self.image = [0] * PIXELS
        self.peaks = []
        self.control = 0
        self.config = {addr: spec[2] for addr, spec in PARTITION_CONFIG.items()}
        self.energy_shift = 8
        self.integ_shift = 3
        self.frame_timeout = 6_250_000
        self.table_addr = 0
        self.table_lo = 0
        self.table_hi = 0
        self.dropped = [0] * CHANNELS
        self.late = [0] * CHANNELS
        self.images_dropped = 0
        self.images = 0
        self.partition_busy = [False] * CHANNELS
        self.pair_cycles = [0] * CHANNELS
        self.marks = 0
        self.busy = False
        self.last_frames = []
        self.last_images = []
        self.cfg_writes = []

    def hold_core_reset(self, held):
        """While held, every APB access ends with pslverr and changes nothing.

        Releasing the hold resets the model, as the core reset does.
        """
        if self.in_reset and not held:
            self.core_reset()
        self.in_reset = held

    # ------------------------------------------------------------------
    # Partition status inputs

    def partition_status(self, channel, busy=None, pair_cycles=None, dropped=0):
        """Status seen from partition ``channel``.

        ``busy`` is its sts_busy level, ``pair_cycles`` its sts_pair_cycles
        value and ``dropped`` the number of sts_dropped pulses it gave.
        """
        if busy is not None:
            self.partition_busy[channel] = bool(busy)
        if pair_cycles is not None:
            self.pair_cycles[channel] = pair_cycles & 0x3FF
        self.dropped[channel] = saturate16(self.dropped[channel] + dropped)

    # ------------------------------------------------------------------
    # APB

    @staticmethod
    def mapped(addr):
        if addr & 3:
            return False
        if addr <= FRAME_TIMEOUT:
            return True
        if addr in (TABLE_ADDR, TABLE_DATA_LO, TABLE_DATA_HI):
            return True
        if DROPPED <= addr < DROPPED + 4 * CHANNELS:
            return True
        if LATE <= addr < LATE + 4 * CHANNELS:
            return True
        if addr in (IMAGES_DROPPED, IMAGES):
            return True
        if PAIR_CYCLES <= addr < PAIR_CYCLES + 4 * CHANNELS:
            return True
        return False

    def apb_read(self, addr):
        """Returns (prdata, pslverr)."""
        self.cfg_writes = []
        addr &= 0xFFF
        if self.in_reset or not self.mapped(addr):
            return 0, True
        return self.register_value(addr), False

    def register_value(self, addr):
        if addr == ID:
            return ID_VALUE
        if addr == CONTROL:
            return self.control
        if addr == STATUS:
            value = 0
            for channel in range(CHANNELS):
                value |= int(self.partition_busy[channel]) << channel
            value |= int(self.busy) << 4
            return value
        if addr in PARTITION_CONFIG:
            return self.config[addr]
        if addr == ENERGY_SHIFT:
            return self.energy_shift
        if addr == INTEG_SHIFT:
            return self.integ_shift
        if addr == FRAME_TIMEOUT:
            return self.frame_timeout
        if addr == TABLE_ADDR:
            return self.table_addr
        if addr == TABLE_DATA_LO:
            return self.table_lo
        if addr == TABLE_DATA_HI:
            return self.table_hi
        if DROPPED <= addr < DROPPED + 16:
            return self.dropped[(addr - DROPPED) >> 2]
        if LATE <= addr < LATE + 16:
            return self.late[(addr - LATE) >> 2]
        if addr == IMAGES_DROPPED:
            return self.images_dropped
        if addr == IMAGES:
            return self.images
        if PAIR_CYCLES <= addr < PAIR_CYCLES + 16:
            return self.pair_cycles[(addr - PAIR_CYCLES) >> 2]
        return 0

    def apb_write(self, addr, data):
        """Returns pslverr.

        ``cfg_writes`` then lists the (partition, cfg_addr, cfg_data) writes
        sent to the partitions, and ``last_frames`` any result frame that the
        write started (a CONTROL write that disables the only channel still
        awaited completes an image).
        """
        self.cfg_writes = []
        self.last_frames = []
        self.last_images = []
        addr &= 0xFFF
        data &= MASK32
        if self.in_reset or not self.mapped(addr):
            return True

        if addr == CONTROL:
            self.write_control(data & 0xF)
        elif addr in PARTITION_CONFIG:
            cfg_addr, mask, _, zero_is_one = PARTITION_CONFIG[addr]
            value = data & mask
            if zero_is_one and value == 0:
                value = 1
            self.config[addr] = value
            self.cfg_writes = [(n, cfg_addr, value) for n in range(CHANNELS)]
        elif addr == ENERGY_SHIFT:
            self.energy_shift = data & 0x1F
        elif addr == INTEG_SHIFT:
            self.integ_shift = data & 0x1F
        elif addr == FRAME_TIMEOUT:
            self.frame_timeout = data & 0xFF_FFFF
        elif addr == TABLE_ADDR:
            self.table_addr = data & 0x1FF
        elif addr == TABLE_DATA_LO:
            self.table_lo = data
        elif addr == TABLE_DATA_HI:
            self.table_hi = data
            self.table[self.table_addr] = (data << 32) | self.table_lo
            self.table_addr = (self.table_addr + 1) & 0x1FF
        return False

    def write_control(self, value):
        rising = value & ~self.control
        self.control = value
        self.cfg_writes = [(n, 0, (value >> n) & 1) for n in range(CHANNELS)]

        # A newly enabled channel starts from an empty history
        for channel in range(CHANNELS):
            if rising >> channel & 1:
                for cell in range(CELLS):
                    self.integ[channel * CELLS + cell] = 0

        # Only enabled channels keep delivery marks
        self.marks &= value
        if self.marks and self.marks == self.control:
            self.last_frames = self.image_due(CONTROL_WRITE)

    def write_table(self, pixel, entries):
        """Stores the four channel entries of one pixel directly.

        A helper for building cases; the hardware is written through
        TABLE_ADDR, TABLE_DATA_LO and TABLE_DATA_HI.
        """
        word = pixel >> 1
        shift = 32 * (pixel & 1)
        half = pack_entries(entries)
        self.table[word] = (self.table[word] & ~(MASK32 << shift)) | (half << shift)

    # ------------------------------------------------------------------
    # Deliveries and images

    def deliver(self, channel, energies):
        """A whole frame of 64 energies from ``channel``.

        Returns the result frames started by this event. A disabled channel's
        energies are discarded. A channel that has already delivered since the
        last image forces that image first, so its new frame counts for the
        next one.
        """
        assert len(energies) == CELLS
        self.last_frames = []
        self.last_images = []
        frames = []
        if not (self.control >> channel) & 1:
            return frames

        if (self.marks >> channel) & 1:
            frames += self.image_due(SECOND_DELIVERY)

        for cell, energy in enumerate(energies):
            self.integrate(channel, cell, energy)
        self.marks |= 1 << channel

        if self.marks == self.control:
            frames += self.image_due(ALL_DELIVERED)
        self.last_frames = frames
        return frames

    def timeout(self):
        """FRAME_TIMEOUT cycles have passed since the first delivery."""
        self.last_frames = []
        self.last_images = []
        if self.marks:
            self.last_frames = self.image_due(TIMEOUT)
        return self.last_frames

    def result_busy(self, busy):
        """Whether the previous result frame is still being sent when the
        next image becomes due. It stays as set until set again."""
        self.busy = bool(busy)

    def integrate(self, channel, cell, energy):
        address = channel * CELLS + cell
        old = self.integ[address]
        new = old - (old >> self.integ_shift) + ((energy & MASK32) >> self.energy_shift)
        self.integ[address] = min(new, MASK32)

    def image_due(self, reason):
        enabled = self.control
        late = enabled & ~self.marks
        self.marks = 0

        if self.busy:
            self.images_dropped = saturate16(self.images_dropped + 1)
            self.last_images.append({"reason": reason, "sent": False})
            return []

        frame_number = self.images
        self.images = (self.images + 1) & 0xFFFF
        for channel in range(CHANNELS):
            if (late >> channel) & 1:
                self.late[channel] = saturate16(self.late[channel] + 1)

        self.image = [self.pixel(p, enabled) for p in range(PIXELS)]
        ranked = sorted(range(PIXELS), key=lambda p: (-self.image[p], p))
        self.peaks = [(p, self.image[p]) for p in ranked[:PEAKS]]

        header = (frame_number << 16) | (late << 8) | enabled
        beats = [(header, 0, 1)]
        beats += [(value, 0, 0) for value in self.image]
        for rank, (index, value) in enumerate(self.peaks):
            beats.append((index, 0, 0))
            beats.append((value, int(rank == PEAKS - 1), 0))

        self.last_images.append({
            "reason": reason,
            "sent": True,
            "frame": frame_number,
            "late": late,
            "enabled": enabled,
        })
        return [beats]

    def pixel(self, pixel, enabled):
        word = self.table[pixel >> 1]
        total = 0
        for channel in range(CHANNELS):
            entry = table_entry(word, pixel & 1, channel)
            if entry & 0x80 and (enabled >> channel) & 1:
                total += self.integ[channel * CELLS + (entry & 0x3F)]
        return min(total, MASK32)
