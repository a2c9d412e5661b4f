try:
    from .engine import Engine
except ImportError:
    from engine import Engine

CELLS = 64
SAMPLE_LIMIT = 4095

# CONFIGURATION ADDRESSES
ENABLE = 0
SWEEPS = 1
COMPONENTS = 2
MTI_SHIFT = 3
INPUT_SHIFT = 4
BP_B0 = 5
BP_A1 = 6
BP_A2 = 7
BP_SHIFT = 8

CONFIG_FIELDS = {
    ENABLE: ("enable", 1, 0),
    SWEEPS: ("sweeps", 4, 4),
    COMPONENTS: ("components", 2, 1),
    MTI_SHIFT: ("mti_shift", 4, 6),
    INPUT_SHIFT: ("input_shift", 5, 8),
    BP_B0: ("bp_b0", 16, 2482),
    BP_A1: ("bp_a1", 16, -27034),
    BP_A2: ("bp_a2", 16, 11420),
    BP_SHIFT: ("bp_shift", 4, 3),
}

SIGNED_FIELDS = ("bp_b0", "bp_a1", "bp_a2")

# FRAMING MODES
DISABLED = "disabled"
SYNC = "sync"
FILL = "fill"


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, limit):
    return max(-limit, min(limit, value))


def saturate16(value):
    return max(-32768, min(32767, value))


def bandpass_step(sample, w1, w2, b0, a1, a2, shift):
    """One direct form II step: returns (energy, new w1, new w2)."""
    scaled = sample >> shift
    feedback = (a1 * w1 + a2 * w2 + 8192) >> 14
    w0 = saturate16(scaled - feedback)
    output = saturate16((b0 * (w0 - w2) + 8192) >> 14)
    return output * output, w0, w1


def mti_step(amplitude, background, mti_shift, input_shift):
    """Background subtraction of one cell: returns (window sample, new background)."""
    difference = amplitude - background
    new_background = background + (difference >> mti_shift)
    sample = saturate(difference >> input_shift, SAMPLE_LIMIT)
    return sample, new_background


class Channel:
    """One vsi_channel partition, bit-accurate at its ports.

    The model is driven with the beats that the partition accepts
    (prof_tvalid and prof_tready both high) and with the configuration writes,
    in the order in which they reach the partition. It does not model cycles.

    Beats that are discarded, so that they change nothing but the framing:

    * After reset the channel is disabled (enable resets to 0), and a disabled
      channel discards every beat it accepts.
    * When enable rises, the partition clears its memories (prof_tready is low
      meanwhile, so no beat is accepted) and then discards every beat up to and
      including the first one with tlast. The next beat is beat 1 of a profile.
    * A profile whose tlast comes on beat k < 64 is dropped on beat k. The next
      beat is beat 1 of a new profile.
    * A profile whose beat 64 has no tlast is dropped on beat 64, and every
      further beat up to and including the next one with tlast is discarded with
      it. The next beat is beat 1 of a new profile.

    Each dropped profile adds one to ``dropped`` (one sts_dropped pulse). The
    discards after an enable are not counted.

    Every configuration value but enable is taken from the registers as they
    stand when a profile's beat 1 is accepted. A write that arrives in the
    same cycle as that beat counts for the next profile, so it must be
    written after push_beat of beat 1.

    push_beat returns the 64 energies of a good profile at its last beat. The
    partition delivers them later on eng_*. A falling enable abandons the frame in
    progress, so energies that the model returned for a frame that was still in
    the partition at that time never appear on eng_* and must be dropped by the
    testbench.
    """

    def __init__(self):
        self.config = {name: reset for name, _, reset in CONFIG_FIELDS.values()}
        self.engine = Engine()
        self.dropped = 0
        self.frames = 0
        self.mode = DISABLED
        self.beats = []
        self.frame_config = dict(self.config)
        self._clear()

    def _clear(self):
        self.engine.clear()
        self.background = [0] * CELLS
        self.w1 = [0] * CELLS
        self.w2 = [0] * CELLS

    def write_config(self, addr, data):
        if addr not in CONFIG_FIELDS:
            return
        name, bits, _ = CONFIG_FIELDS[addr]
        value = data & ((1 << bits) - 1)
        if name in SIGNED_FIELDS:
            value = to_signed(value, bits)
        if name == "enable" and value != self.config["enable"]:
            if value:
                self._clear()
                self.mode = SYNC
            else:
                self.mode = DISABLED
            self.beats = []
        self.config[name] = value

    def push_beat(self, data, last):
        data = to_signed(data, 32)
        last = bool(last)

        if self.mode == DISABLED:
            return None

        if self.mode == SYNC:
            if last:
                self.mode = FILL
                self.beats = []
            return None

        if not self.beats:
            self.frame_config = dict(self.config)
        self.beats.append(data)

        if len(self.beats) < CELLS:
            if last:
                self.dropped += 1
                self.beats = []
            return None

        amplitudes = self.beats
        self.beats = []
        if not last:
            self.dropped += 1
            self.mode = SYNC
            return None
        return self._frame(amplitudes)

    def _frame(self, amplitudes):
        config = self.frame_config
        row = []
        for cell, amplitude in enumerate(amplitudes):
            sample, self.background[cell] = mti_step(
                amplitude, self.background[cell], config["mti_shift"], config["input_shift"])
            row.append(sample)

        sweeps = max(1, config["sweeps"])
        components = max(1, config["components"])
        clean = self.engine.frame(row, sweeps, components)

        energies = []
        for cell, sample in enumerate(clean):
            energy, self.w1[cell], self.w2[cell] = bandpass_step(
                sample, self.w1[cell], self.w2[cell],
                config["bp_b0"], config["bp_a1"], config["bp_a2"], config["bp_shift"])
            energies.append(energy)
        self.frames += 1
        return energies

    def state_word(self, cell):
        """The 64-bit word of u_state for a cell."""
        return ((self.background[cell] & 0xFFFFFFFF) << 32) \
            | ((self.w1[cell] & 0xFFFF) << 16) | (self.w2[cell] & 0xFFFF)
