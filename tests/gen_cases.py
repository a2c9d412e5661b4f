#!/usr/bin/env python3
import math
import random
import shutil
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model.channel import Channel  # noqa: E402
from model import top as top_model  # noqa: E402
from model.top import Top  # noqa: E402

CASES = ROOT / "tests" / "cases"
CELLS = 64
CHANNELS = 4
PIXELS = 1024
RESET_MIN_CLK = 16
RESET_MIN_PCLK = 8
CLEAR_WAIT = 4000                 # longest clearing the bench waits for, in clk cycles
FRAME_WAIT = 3_000_000            # longest frame at two sweeps, with margin
END_MARK = 1 << 63

# CHANNEL BENCH COMMANDS
OP_BEAT = 0x01
OP_IDLE = 0x02
OP_CFG = 0x03
OP_RESET = 0x04
OP_DRAIN = 0x05
OP_READY = 0x06
OP_DROPS = 0x07
OP_WAIT_BUSY = 0x08
OP_WAIT_READY = 0x09
OP_FIGURES = 0x0A
OP_WATCHDOG = 0x0B
OP_WAIT_ENERGY = 0x0C
OP_WAIT_TAKEN = 0x0D

# CHANNEL CONFIGURATION ADDRESSES
CFG_ENABLE = 0
CFG_SWEEPS = 1
CFG_COMPONENTS = 2
CFG_MTI_SHIFT = 3
CFG_INPUT_SHIFT = 4
CFG_BP_B0 = 5
CFG_BP_A1 = 6
CFG_BP_A2 = 7
CFG_BP_SHIFT = 8


def word(opcode, argument=0, value=0):
    return (opcode << 56) | ((argument & 0xFF_FFFF) << 32) | (value & 0xFFFF_FFFF)


def write_hex(path, words, digits=16):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in words))


# PROFILE SHAPES

class Scene:
    """A radar scene: static clutter, one or more breathing targets and noise."""

    def __init__(self, seed, walls=3, targets=1, clutter=1 << 26, breathing=1 << 21, noise=1 << 14):
        self.rng = random.Random(seed)
        self.base = [self.rng.randrange(-(1 << 20), 1 << 20) for _ in range(CELLS)]
        for cell in self.rng.sample(range(CELLS), walls):
            self.base[cell] += self.rng.choice((-1, 1)) * clutter
        self.targets = [(self.rng.randrange(CELLS), self.rng.uniform(0.2, 0.5), self.rng.uniform(0, 2 * math.pi))
                        for _ in range(targets)]
        self.breathing = breathing
        self.noise = noise
        self.frame = 0

    def profile(self):
        values = list(self.base)
        for cell, frequency, phase in self.targets:
            swing = round(self.breathing * math.sin(2 * math.pi * frequency * self.frame / 8 + phase))
            for offset, weight in ((-1, 1), (0, 2), (1, 1)):
                if 0 <= cell + offset < CELLS:
                    values[cell + offset] += swing * weight // 2
        values = [value + round(self.rng.gauss(0, self.noise)) for value in values]
        self.frame += 1
        return [value & 0xFFFF_FFFF for value in values]


def random_row(rng):
    return [rng.getrandbits(32) for _ in range(CELLS)]



# CHANNEL CASES

class ChannelCase:
    """Stimulus and expected energies of one vsi_channel_tb run.

    Every beat is handed to the model in the order in which the bench offers
    it, because the bench holds each beat until it is accepted. The bench
    guarantees the following, and the cases rely on it:

    * A beat that is offered and then withdrawn by a reset is never accepted,
      because the reset is asserted in the same cycle.
    * A frame that is abandoned (reset or falling enable) is the only frame in
      flight, because the case drains every earlier frame first and offers no
      further profile before the abandon.
    """

    def __init__(self, name, watchdog):
        self.name = name
        self.model = Channel()
        self.stim = [word(OP_WATCHDOG, 0, watchdog)]
        self.expected = []
        self.in_flight = []
        self.frames_done = 0

    def command(self, opcode, argument=0, value=0):
        self.stim.append(word(opcode, argument, value))

    def reset(self, length=RESET_MIN_CLK):
        self.command(OP_RESET, 0, length)
        self.abandon()
        self.model = Channel()

    def abandon(self):
        assert len(self.in_flight) <= 1, f"{self.name}: more than one frame in flight at an abandon"
        self.in_flight = []

    def config(self, addr, data):
        if addr == CFG_ENABLE and not data & 1 and self.model.config["enable"]:
            self.abandon()
        self.command(OP_CFG, addr, data & 0xFFFF)
        self.model.write_config(addr, data & 0xFFFF)

    def beat(self, data, last, offer_only=False, timeout=0):
        dropped = self.model.dropped
        energies = self.model.push_beat(data, last)
        due = energies is not None
        drops = self.model.dropped != dropped
        argument = int(bool(last)) | (int(due) << 1) | (int(offer_only) << 2) | (int(drops) << 3) | (timeout << 4)
        self.command(OP_BEAT, argument, data)
        if due:
            self.in_flight.append(energies)
        return energies

    def offer(self, data, last):
        """A beat offered and left pending; the next command decides its fate."""
        self.command(OP_BEAT, int(bool(last)) | (1 << 2), data)

    def profile(self, values, last_at=CELLS - 1):
        for index, value in enumerate(values):
            self.beat(value, index == last_at)

    def idle(self, cycles, keep_offer=False):
        self.command(OP_IDLE, int(keep_offer), cycles)

    def drain(self, timeout=FRAME_WAIT):
        self.command(OP_DRAIN, 0, timeout)
        self.deliver()

    def deliver(self):
        for energies in self.in_flight:
            self.expected += [value | ((cell == CELLS - 1) << 32) for cell, value in enumerate(energies)]
            self.frames_done += 1
        self.in_flight = []

    def wait_ready(self, timeout=CLEAR_WAIT):
        self.command(OP_WAIT_READY, 0, timeout)

    def hold_last_beat(self):
        """Take all but the last energy beat of the one frame in flight and hold the last one. The held beat is
        checked while on offer and keeps its place in the expected beats when a reset cuts it."""
        assert len(self.in_flight) == 1, f"{self.name}: a held beat needs exactly one frame in flight"
        self.command(OP_WAIT_TAKEN, FRAME_WAIT // 1024, len(self.expected) + CELLS - 1)
        self.ready(0)
        self.command(OP_WAIT_ENERGY, 0, FRAME_WAIT)
        energies = self.in_flight.pop()
        self.expected += [value | ((cell == CELLS - 1) << 32) for cell, value in enumerate(energies)]

    def wait_busy(self, cycles):
        self.command(OP_WAIT_BUSY, 0, cycles)

    def drops(self):
        self.idle(8)
        self.command(OP_DROPS, 0, self.model.dropped)

    def ready(self, chance, seed=1):
        self.command(OP_READY, chance, seed)

    def enable(self, sync_values):
        """Enable, wait out the clearing and send the profile that the partition discards."""
        self.config(CFG_ENABLE, 1)
        self.wait_ready()
        self.profile(sync_values)

    def start(self, sync_values, length=RESET_MIN_CLK):
        self.reset(length)
        self.wait_ready()
        self.enable(sync_values)

    def write(self):
        self.deliver()
        folder = CASES / f"channel_{self.name}"
        folder.mkdir(parents=True, exist_ok=True)
        write_hex(folder / "stim.hex", self.stim + [0])
        write_hex(folder / "expect.hex", self.expected + [END_MARK])
        return folder


def malformed_profiles(case, scene):
    """tlast early, on beat 1, on beat 63, late and missing, each dropped and counted."""
    for last_at, length in ((20, 21), (0, 1), (62, 63), (69, 70), (None, 64)):
        values = scene.profile()[:length] if length <= CELLS else scene.profile() + scene.profile()[:length - CELLS]
        case.profile(values, last_at=-1 if last_at is None else last_at)
        case.drops()
    # the profile after a missing tlast is discarded up to its own tlast
    case.profile(scene.profile())
    case.drops()


def channel_workload():
    case = ChannelCase("workload", 48_000_000)
    rng = random.Random(23)
    scene = Scene(11, walls=3, targets=2)
    full = [0x7FFF_FFFF] * CELLS
    case.start(full)
    case.config(CFG_SWEEPS, 1)

    # a constant full-scale profile from the clear; the measured frames are drained one by one
    case.profile(full)
    case.drain()
    single = case.frames_done - 1
    case.config(CFG_SWEEPS, 2)
    case.profile(full)
    case.drain()
    double = case.frames_done - 1
    case.config(CFG_SWEEPS, 0)
    for _ in range(2):
        case.profile(full)
        case.drain()
    malformed_profiles(case, Scene(41))

    # radar frames back to back, with configuration changes and energy back-pressure
    for number in range(26):
        if number == 8:
            case.ready(128, 7)
        elif number == 12:
            case.ready(20, 9)
        elif number == 16:
            case.ready(256)
        if number == 10:
            # written between beat 1 and beat 64 of a profile, taking effect at the next
            values = scene.profile()
            case.profile(values[:10], last_at=-1)
            for addr, data in ((CFG_COMPONENTS, 3), (CFG_MTI_SHIFT, 7), (CFG_INPUT_SHIFT, 9), (CFG_BP_SHIFT, 4)):
                case.config(addr, data)
            case.profile(values[10:], last_at=CELLS - 11)
            continue
        case.profile(scene.profile())
        if number == 4:
            # written during a sweep, taking effect at the next frame
            case.wait_busy(200)
            for addr, data in ((CFG_COMPONENTS, 2), (CFG_MTI_SHIFT, 4), (CFG_INPUT_SHIFT, 6), (CFG_BP_B0, 3101),
                               (CFG_BP_A1, -25001), (CFG_BP_A2, 10501), (CFG_BP_SHIFT, 0), (9, 0x55), (15, 0xFFFF)):
                case.config(addr, data)
        elif number == 18:
            for addr, data in ((CFG_COMPONENTS, 0), (CFG_MTI_SHIFT, 6), (CFG_INPUT_SHIFT, 8), (CFG_BP_B0, 2482),
                               (CFG_BP_A1, -27034), (CFG_BP_A2, 11420), (CFG_BP_SHIFT, 3)):
                case.config(addr, data)

    # random rows, the window now reaching into its second bank, and a band-pass that saturates both ways
    for addr, data in ((CFG_COMPONENTS, 2), (CFG_INPUT_SHIFT, 0), (CFG_BP_B0, 32767), (CFG_BP_A1, -32767),
                       (CFG_BP_A2, 16383), (CFG_BP_SHIFT, 0)):
        case.config(addr, data)
    # six frames: the last one writes row 35, the fourth sample of the first word of u_bank1, and the band-pass
    # state saturates upwards as well
    case.ready(64, 15)
    for _ in range(6):
        case.profile(random_row(rng))
    case.drain()
    case.drops()
    case.command(OP_FIGURES, 0, single | (double << 16))
    return case.write()


def channel_reset():
    case = ChannelCase("reset", 4_000_000)
    rng = random.Random(31)
    scene = Scene(37)

    # reset after each beat of a profile transfer, the next beat offered at once
    for beats in range(CELLS + 1):
        case.start(scene.profile())
        values = scene.profile()
        case.profile(values[:beats], last_at=CELLS - 1)
        case.reset()
        case.beat(rng.getrandbits(32), rng.random() < 0.1)

    # reset while a beat waits in the clearing after an enable
    for delay in (0, 1, 2, 3, 500, 1030):
        case.reset()
        case.wait_ready()
        case.config(CFG_ENABLE, 1)
        case.offer(rng.getrandbits(32), False)
        case.idle(delay, keep_offer=True)
        case.reset()

    # reset at points of a sweep
    for delay in (0, 1, 2, 7, 100, 5_000, 60_000):
        case.start(scene.profile())
        case.config(CFG_SWEEPS, 1)
        case.profile(scene.profile())
        case.wait_busy(delay)
        case.reset()
        case.beat(rng.getrandbits(32), False)

    # a frame from the empty model, whose last energy beat is held when the core is reset
    case.start(scene.profile())
    case.config(CFG_SWEEPS, 1)
    case.profile(scene.profile())
    case.hold_last_beat()
    case.idle(3)
    case.reset()
    case.ready(256)
    return case.write()


def channel_malformed():
    case = ChannelCase("malformed", 3_000_000)
    scene = Scene(41)
    case.start(scene.profile())
    case.config(CFG_SWEEPS, 1)
    case.profile(scene.profile())
    case.drain()

    # tlast early, on beat 1, on beat 63, late and missing
    for last_at, length in ((20, 21), (0, 1), (62, 63), (69, 70), (None, 64)):
        values = scene.profile()[:length] if length <= CELLS else scene.profile() + scene.profile()[:length - CELLS]
        case.profile(values, last_at=-1 if last_at is None else last_at)
        case.drops()
    case.profile(scene.profile())
    case.drops()
    case.profile(scene.profile())
    case.drain()
    case.drops()
    return case.write()


def channel_enable():
    case = ChannelCase("enable", 4_000_000)
    rng = random.Random(43)
    scene = Scene(47)
    case.reset()
    case.wait_ready()

    # beats accepted and discarded while disabled
    case.profile(random_row(rng))
    case.profile(random_row(rng)[:30], last_at=29)

    # enable in the middle of a profile, then disable during the sweep of the next frame
    values = scene.profile()
    case.profile(values[:25], last_at=-1)
    case.config(CFG_ENABLE, 1)
    case.profile(values[25:], last_at=CELLS - 26)
    case.config(CFG_SWEEPS, 1)
    case.profile(scene.profile())
    case.wait_busy(1000)
    case.config(CFG_ENABLE, 0)

    # a profile while disabled, then a disable during a profile
    case.profile(scene.profile())
    case.enable(scene.profile())
    values = scene.profile()
    case.profile(values[:40], last_at=-1)
    case.config(CFG_ENABLE, 0)
    case.profile(values[40:], last_at=CELLS - 41)

    # enable between profiles and run from the cleared state, on odd backgrounds that stay unsaturated
    case.enable(scene.profile())
    for addr, data in ((CFG_MTI_SHIFT, 0), (CFG_INPUT_SHIFT, 0), (CFG_BP_SHIFT, 0), (CFG_COMPONENTS, 2)):
        case.config(addr, data)
    base = [rng.randrange(-3000, 3000) | 1 for _ in range(CELLS)]
    case.profile(base)
    case.config(CFG_COMPONENTS, 3)
    case.profile([value + rng.randrange(-2000, 2000) for value in base])
    case.drain()
    case.drops()
    return case.write()


# TOP BENCH COMMANDS
OP_SEND = 0x10
OP_WAIT_SENT = 0x11
OP_WAIT_RESULTS = 0x12
OP_WAIT_CLK = 0x13
OP_WRITE = 0x14
OP_READ = 0x15
OP_START_WRITE = 0x16
OP_START_READ = 0x17
OP_WAIT_APB = 0x18
OP_RESET_CORE = 0x19
OP_RESET_APB = 0x1A
OP_RESET_BOTH = 0x1B
OP_RES_READY = 0x1C
OP_TOP_WATCHDOG = 0x1D
OP_MASK = 0x1E
OP_ALT = 0x1F
OP_WAIT_PCLK = 0x20
OP_WAIT_TREADY = 0x21
OP_WAIT_BEATS = 0x22
OP_POLL = 0x23

# APB access flags
EXPECT_ERROR = 1 << 12
EITHER = 1 << 13
UNCHECKED = 1 << 14
NONZERO = 1 << 15

T = top_model
RESET_VALUES = {
    T.ID: T.ID_VALUE, T.CONTROL: 0, T.STATUS: 0, T.SWEEPS: 4, T.COMPONENTS: 1, T.MTI_SHIFT: 6, T.INPUT_SHIFT: 8,
    T.BP_B0: 2482, T.BP_A1: -27034 & 0xFFFF, T.BP_A2: 11420, T.BP_SHIFT: 3, T.ENERGY_SHIFT: 8, T.INTEG_SHIFT: 3,
    T.FRAME_TIMEOUT: 6_250_000, T.TABLE_ADDR: 0, T.TABLE_DATA_LO: 0, T.TABLE_DATA_HI: 0,
    **{T.DROPPED + 4 * n: 0 for n in range(CHANNELS)}, **{T.LATE + 4 * n: 0 for n in range(CHANNELS)},
    T.IMAGES_DROPPED: 0, T.IMAGES: 0, **{T.PAIR_CYCLES + 4 * n: 0 for n in range(CHANNELS)},
}
READ_ONLY = [T.ID, T.STATUS, *(T.DROPPED + 4 * n for n in range(CHANNELS)), *(T.LATE + 4 * n for n in range(CHANNELS)),
             T.IMAGES_DROPPED, T.IMAGES, *(T.PAIR_CYCLES + 4 * n for n in range(CHANNELS))]
STATUS_MODELLED = 0x1F            # channel busy and result pending; the other bits are checked where stated
STATUS_CLEARING = 0x40
STATUS_BACKPROJECTION = 0x20
PAIR_INTERVAL = 257               # sts_pair_cycles of every frame, as the partition bench measures it


class TopCase:
    """Stimulus and expected result frames of one vsi_top_tb run.

    The bench controls the timing so that the model sees events in the order
    in which the hardware does:

    * Every profile of a frame is released to its channel at once, so the
      enabled channels deliver within a few cycles of each other. The next
      frame's profiles are released only after the bench has received the
      result frame that the last one caused (or after the forced image, where
      a channel is meant to be late).
    * Registers that the integration or back-projection reads are written
      only between frames.
    * A reset cuts a result frame only after some of its beats have been
      received, and no profile beat is waiting when a core reset starts.
    """

    def __init__(self, name, watchdog):
        self.name = name
        self.top = Top()
        self.channels = [Channel() for _ in range(CHANNELS)]
        self.stim = [word(OP_TOP_WATCHDOG, 0, watchdog)]
        self.beats = [[] for _ in range(CHANNELS)]
        self.results = []
        self.frames = 0
        self.in_flight = [[] for _ in range(CHANNELS)]

    def command(self, opcode, argument=0, value=0):
        self.stim.append(word(opcode, argument, value))

    # resets
    def reset_core(self, length=RESET_MIN_CLK):
        self.command(OP_RESET_CORE, 0, length)
        self.core_model_reset()

    def reset_apb(self, length=RESET_MIN_PCLK):
        self.command(OP_RESET_APB, 0, length)

    def reset_both(self, clk=RESET_MIN_CLK, pclk=RESET_MIN_PCLK):
        self.command(OP_RESET_BOTH, 0, clk | (pclk << 16))
        self.core_model_reset()

    def core_model_reset(self):
        self.top.core_reset()
        self.channels = [Channel() for _ in range(CHANNELS)]
        self.in_flight = [[] for _ in range(CHANNELS)]

    # APB
    def write(self, addr, data, either=False):
        error = self.top.apb_write(addr, data)
        for channel, cfg_addr, cfg_data in self.top.cfg_writes:
            self.channel_config(channel, cfg_addr, cfg_data)
        self.add_results(self.top.last_frames)
        flags = EITHER if either else (EXPECT_ERROR if error else 0)
        self.command(OP_WRITE, (addr & 0xFFF) | flags, data)

    def read(self, addr, mask=None, alt=None, either=False, nonzero=False, unchecked=False, expect=None):
        data, error = self.top.apb_read(addr)
        data = data if expect is None else expect
        flags = EITHER if either else (EXPECT_ERROR if error else 0)
        flags |= (NONZERO if nonzero else 0) | (UNCHECKED if unchecked else 0)
        self.command(OP_READ, (addr & 0xFFF) | flags, data)
        if mask is not None:
            self.command(OP_MASK, 0, mask)
        if alt is not None:
            self.command(OP_ALT, 0, alt)

    def start_write(self, addr, data):
        self.command(OP_START_WRITE, (addr & 0xFFF) | EITHER, data)

    def start_read(self, addr):
        self.command(OP_START_READ, (addr & 0xFFF) | EITHER | UNCHECKED, 0)

    def poll(self, addr, mask, value):
        self.command(OP_POLL, addr & 0xFFF, value)
        self.command(OP_MASK, 0, mask)

    def channel_config(self, channel, addr, data):
        model = self.channels[channel]
        if addr == CFG_ENABLE and not data & 1 and model.config["enable"]:
            assert not self.in_flight[channel], f"{self.name}: channel {channel} disabled with a frame in flight"
        model.write_config(addr, data)

    def program_table(self, entries):
        """entries[pixel] = (ch0, ch1, ch2, ch3) range-index entries."""
        self.write(T.TABLE_ADDR, 0)
        for address in range(PIXELS // 2):
            self.write(T.TABLE_DATA_LO, top_model.pack_entries(entries[2 * address]))
            self.write(T.TABLE_DATA_HI, top_model.pack_entries(entries[2 * address + 1]))

    # streams
    def send(self, channel, values, last_at=CELLS - 1):
        model = self.channels[channel]
        for index, value in enumerate(values):
            last = index == last_at
            dropped = model.dropped
            energies = model.push_beat(value, last)
            self.beats[channel].append((value & 0xFFFF_FFFF) | (int(last) << 32))
            if model.dropped != dropped:
                self.top.partition_status(channel, dropped=model.dropped - dropped)
            if energies is not None:
                self.in_flight[channel].append(energies)
                self.top.partition_status(channel, busy=True)
        self.command(OP_SEND, channel, len(values))

    def wait_sent(self, timeout=FRAME_WAIT):
        self.command(OP_WAIT_SENT, 0, timeout)

    def deliver(self, channels=range(CHANNELS)):
        for channel in channels:
            for energies in self.in_flight[channel]:
                self.top.partition_status(channel, pair_cycles=PAIR_INTERVAL)
                self.add_results(self.top.deliver(channel, energies))
            self.in_flight[channel] = []
            self.top.partition_status(channel, busy=False)

    def add_results(self, frames):
        for beats in frames:
            self.results += [data | (last << 32) | (user << 33) for data, last, user in beats]
            self.frames += 1

    def wait_results(self, timeout=FRAME_WAIT):
        self.command(OP_WAIT_RESULTS, timeout // 1024, self.frames)

    def wait_clk(self, cycles):
        self.command(OP_WAIT_CLK, 0, cycles)

    def ready(self, chance, seed=1):
        self.command(OP_RES_READY, chance, seed)

    def frame(self, profiles, settle=True):
        """One profile per channel, released together; the image follows."""
        for channel, values in profiles.items():
            self.send(channel, values)
        self.wait_sent()
        self.deliver()
        if settle:
            self.wait_results()

    def enable(self, mask, scenes):
        """Write CONTROL and send each newly enabled channel the profile that it discards."""
        rising = mask & ~self.top.control
        self.write(T.CONTROL, mask)
        self.wait_clk(20)
        for channel in range(CHANNELS):
            if rising >> channel & 1:
                self.send(channel, scenes[channel].profile())

    def write_files(self):
        folder = CASES / f"top_{self.name}"
        folder.mkdir(parents=True, exist_ok=True)
        write_hex(folder / "stim.hex", self.stim + [0])
        write_hex(folder / "result.hex", self.results + [END_MARK])
        for channel in range(CHANNELS):
            write_hex(folder / f"prof{channel}.hex", self.beats[channel] or [0])
        return folder


def random_table(rng, valid=0.8):
    table = []
    for _ in range(PIXELS):
        table.append(tuple((0x80 | rng.randrange(CELLS)) if rng.random() < valid else rng.randrange(0x80)
                           for _ in range(CHANNELS)))
    return table


def read_counters(case, enabled):
    for channel in range(CHANNELS):
        case.read(T.DROPPED + 4 * channel)
        case.read(T.LATE + 4 * channel)
        case.read(T.PAIR_CYCLES + 4 * channel)
    case.read(T.IMAGES_DROPPED)
    case.read(T.IMAGES)


def orthogonal_profile(index, sign):
    """Full-scale cells signed as row index of the 64 x 64 Sylvester Hadamard matrix."""
    return [0x7FFF_FFFF if (bin(index & cell).count("1") % 2 == 0) == (sign > 0) else 0x8000_0000
            for cell in range(CELLS)]


def close_norms(engine):
    """A column after the leading one whose norm is less than 2^19 below it."""
    norms = [int(value) for value in np.sum(engine.B * engine.B, axis=0)]
    leading = min(range(CELLS), key=lambda column: (-norms[column], column))
    return any(norms[leading] - norms[column] < 1 << 19 for column in range(leading + 1, CELLS))


def overflow_rows(seed):
    """Four profiles of full-scale cells with random signs per channel, and the cell of each channel whose fourth
    energy is 0x4000_0000 under the band-pass settings of the workload.

    Channel 2 takes mutually orthogonal rows, whose window columns end up with nearly equal norms, so that the
    choice of its leading column turns on the low bits of the norms."""
    rng = random.Random(seed)
    rows = []
    cells = []
    for channel in range(CHANNELS):
        while True:
            if channel == ORTHOGONAL_CHANNEL:
                profiles = [orthogonal_profile(index, rng.choice((1, -1))) for index in rng.sample(range(CELLS), 5)]
            else:
                profiles = [[rng.choice((0x7FFF_FFFF, 0x8000_0000)) for _ in range(CELLS)] for _ in range(5)]
            probe = Channel()
            for addr, data in OVERFLOW_SETTINGS:
                if addr in T.PARTITION_CONFIG:
                    probe.write_config(T.PARTITION_CONFIG[addr][0], data)
            probe.write_config(CFG_ENABLE, 1)
            close = False
            for values in profiles:
                for index, value in enumerate(values):
                    energies = probe.push_beat(value, index == CELLS - 1)
                    if energies is not None:
                        close = close or close_norms(probe.engine)
            if 0x4000_0000 in energies and (close or channel != ORTHOGONAL_CHANNEL):
                rows.append(profiles)
                cells.append(energies.index(0x4000_0000))
                break
    return rows, cells


ORTHOGONAL_CHANNEL = 2
OVERFLOW_SETTINGS = ((T.SWEEPS, 1), (T.INPUT_SHIFT, 0), (T.BP_B0, 32767), (T.BP_A1, -32768 & 0xFFFF),
                     (T.BP_A2, 16384), (T.BP_SHIFT, 0), (T.ENERGY_SHIFT, 6), (T.INTEG_SHIFT, 2))


def top_workload():
    case = TopCase("workload", 6_000_000)
    rng = random.Random(101)
    rows, cells = overflow_rows(103)

    # pixel 517 sums the four cells that reach 0x4000_0000, pixel 0 three of them, pixel 1023 one
    table = random_table(rng)
    table[517] = tuple(0x80 | cell for cell in cells)
    table[0] = (0x80 | cells[0], 0x80 | cells[1], 0x80 | cells[2], 0)
    table[1023] = (0x80 | cells[0], 0, 0, 0)

    case.reset_both()
    case.ready(200, 3)
    case.program_table(table)
    for addr, data in OVERFLOW_SETTINGS:
        case.write(addr, data)
    case.write(T.CONTROL, 0xF)
    case.wait_clk(20)
    for channel in range(CHANNELS):
        case.send(channel, rows[channel][0])

    for number in range(1, 5):
        if number == 4:
            # the newest energy alone, so that the four words are exactly 0x4000_0000
            case.write(T.ENERGY_SHIFT, 0)
            case.write(T.INTEG_SHIFT, 0)
        for channel in range(CHANNELS):
            case.send(channel, rows[channel][number])
        case.wait_sent()
        case.wait_clk(2000)
        case.read(T.STATUS, mask=0x7F)
        if number == 3:
            # this image falls due while the last one is held, and is skipped
            case.poll(T.STATUS, 0x0F, 0)
        case.deliver()
        if number == 2:
            # a table write held by the back-projection, seen two images later
            case.write(T.TABLE_ADDR, 100)
            case.write(T.TABLE_DATA_LO, 0x8182_8384)
            case.poll(T.STATUS, STATUS_BACKPROJECTION, STATUS_BACKPROJECTION)
            case.ready(0)
            case.write(T.TABLE_DATA_HI, 0x0000_00BF)
            case.read(T.TABLE_ADDR)
            case.poll(T.STATUS, 0x10, 0x10)
            case.top.result_busy(True)
            continue
        if number == 3:
            case.wait_clk(6000)
            case.read(T.IMAGES_DROPPED)
            case.read(T.IMAGES)
            case.read(T.STATUS, mask=0x7F)
            case.top.result_busy(False)
            case.ready(200, 9)
        case.wait_results()
        case.read(T.STATUS, mask=0x7F)
    assert case.results[-1041 + 1 + 517] & 0xFFFF_FFFF == 0xFFFF_FFFF
    assert case.results[-1041 + 1026] & 0xFFFF_FFFF == 0xFFFF_FFFF
    read_counters(case, 0xF)
    return case.write_files()


def top_apb():
    case = TopCase("apb", 400_000)
    case.reset_both()

    # reset values, with the clearing seen once
    case.read(T.STATUS, mask=STATUS_CLEARING, expect=STATUS_CLEARING)
    case.wait_clk(3000)
    for addr, value in RESET_VALUES.items():
        case.read(addr)

    # read and write every field
    writable = [T.SWEEPS, T.COMPONENTS, T.MTI_SHIFT, T.INPUT_SHIFT, T.BP_B0, T.BP_A1, T.BP_A2, T.BP_SHIFT,
                T.ENERGY_SHIFT, T.INTEG_SHIFT, T.FRAME_TIMEOUT, T.TABLE_ADDR, T.TABLE_DATA_LO, T.TABLE_DATA_HI]
    for pattern in (0xFFFF_FFFF, 0x5A5A_A5A5, 0xA5A5_5A5A, 0x0000_0000, 0x1234_5678):
        for addr in writable:
            case.write(addr, pattern)
        for addr in writable:
            case.read(addr)

    # read-only registers ignore writes
    for addr in READ_ONLY:
        case.write(addr, 0xFFFF_FFFF)
        case.read(addr)

    # unmapped and misaligned addresses
    for addr in (0x038, 0x03C, 0x04C, 0x07C, 0x0A8, 0x0AC, 0x0C0, 0x0FC, 0x100, 0x400, 0x800, 0xFFC,
                 0x005, 0x006, 0x007, 0x00D, 0x041, 0x0A3):
        case.write(addr, 0xFFFF_FFFF)
        case.read(addr)
    case.read(T.SWEEPS)
    case.read(T.ID)

    # table pointer increments and wraps
    case.write(T.TABLE_ADDR, 0x1FE)
    for index in range(3):
        case.write(T.TABLE_DATA_LO, 0x1111_1111 * (index + 1))
        case.write(T.TABLE_DATA_HI, 0x8080_8080 | index)
        case.read(T.TABLE_ADDR)
    case.read(T.TABLE_DATA_LO)
    case.read(T.TABLE_DATA_HI)

    # channel enables, with every stream accepted while disabled
    for mask in (0x1, 0x6, 0xF, 0x8, 0x0):
        case.write(T.CONTROL, mask)
        case.read(T.CONTROL)
        case.wait_clk(1200)
    case.read(T.STATUS, mask=0x7F)

    # back to back accesses
    for addr in (T.ID, T.SWEEPS, T.ID, T.COMPONENTS):
        case.read(addr)
    return case.write_files()


def top_reset():
    case = TopCase("reset", 3_000_000)
    rng = random.Random(131)
    scenes = [Scene(140 + channel) for channel in range(CHANNELS)]

    # from a random start, both resets together, an access at once
    case.reset_both()
    case.read(T.ID, either=True)
    case.read(T.STATUS, mask=STATUS_CLEARING, expect=STATUS_CLEARING)

    # each reset at its minimum length in each cycle of a bridge handshake
    for kind in ("core", "apb", "both"):
        for delay in range(0, 26):
            value = rng.randrange(1, 1 << 24)
            before = case.top.frame_timeout
            case.start_write(T.FRAME_TIMEOUT, value)
            case.wait_clk(delay)
            if kind == "core":
                case.reset_core()
                case.command(OP_WAIT_APB)
                case.read(T.FRAME_TIMEOUT, either=True)
                case.read(T.FRAME_TIMEOUT)
            elif kind == "apb":
                case.reset_apb()
                case.command(OP_WAIT_APB)
                case.read(T.FRAME_TIMEOUT, expect=before, alt=value)
            else:
                case.reset_both()
                case.command(OP_WAIT_APB)
                case.read(T.FRAME_TIMEOUT, either=True)
            case.write(T.FRAME_TIMEOUT, value)
            case.read(T.FRAME_TIMEOUT)

    # a read cut by each reset in each cycle
    for kind in ("core", "apb", "both"):
        for delay in range(0, 26, 2):
            case.start_read(T.COMPONENTS)
            case.wait_clk(delay)
            if kind == "core":
                case.reset_core()
            elif kind == "apb":
                case.reset_apb()
            else:
                case.reset_both()
            case.command(OP_WAIT_APB)
            case.read(T.ID, either=kind != "apb")
            case.read(T.COMPONENTS)

    # accesses while the core is held in reset fail and change nothing
    case.write(T.SWEEPS, 9)
    case.command(OP_RESET_CORE, 1, 0)
    case.top.hold_core_reset(True)
    case.wait_clk(10)
    case.read(T.ID)
    case.write(T.SWEEPS, 3)
    case.read(T.SWEEPS)
    case.command(OP_RESET_CORE, 2, 0)
    case.top.hold_core_reset(False)
    case.channels = [Channel() for _ in range(CHANNELS)]
    case.read(T.SWEEPS, either=True)
    case.read(T.SWEEPS)

    read_counters(case, 0)
    return case.write_files()


ALIGN_TIMEOUT = 20_000            # FRAME_TIMEOUT of the alignment run
LATE_DELAY = ALIGN_TIMEOUT + 3_275  # a late profile's energies then reach the top about 460 cycles into the
                                  # back-projection that the time-out starts, and wait there for it to end; the
                                  # 3,275 covers a delivery of 64 energies (2,872 cycles at three lanes)
TRANSPARENT = ((T.BP_B0, 16384), (T.BP_A1, 0), (T.BP_A2, 0), (T.BP_SHIFT, 0))
# From the end of the late profile of the alignment run, PAIR_CYCLES0 reads 257 from about 497,210 cycles on, once
# channel 0's sweep has ended (measured). This read ends 57 cycles before that, while the last rotation runs.
PAIR_READ_DELAY = 497_155


def top_alignment():
    case = TopCase("alignment", 4_000_000)
    rng = random.Random(171)
    # channel 0's two frames differ by more noise, so that the energies of its second frame are large
    scenes = [Scene(324, targets=2, noise=1 << 19)] + [Scene(180 + channel, targets=2) for channel in (1, 2, 3)]
    case.reset_both()
    case.ready(256)
    case.program_table(random_table(rng))
    case.write(T.SWEEPS, 1)
    case.write(T.ENERGY_SHIFT, 0)
    case.write(T.FRAME_TIMEOUT, ALIGN_TIMEOUT)
    case.write(T.COMPONENTS, 2)
    # energy = clean sample squared while the states are zero, so the energies show every bit of the engine
    for addr, data in TRANSPARENT:
        case.write(addr, data)
    case.enable(0xF, scenes)

    # channel 1 sends a short profile, the others deliver and the image waits for the time-out; channel 1's good
    # profile comes late, so its energies arrive during the back-projection, are held and count for the next image
    case.ready(30, 19)
    for channel in (0, 2, 3):
        case.send(channel, scenes[channel].profile())
    case.send(1, scenes[1].profile()[:40], last_at=39)
    case.wait_sent()
    case.wait_clk(LATE_DELAY)
    case.send(1, scenes[1].profile())
    case.wait_sent()
    # PAIR_CYCLES0 is still 0 shortly before channel 0's only sweep ends, since the partition updates
    # sts_pair_cycles only when the frame's last rotation ends
    case.wait_clk(PAIR_READ_DELAY)
    case.read(T.PAIR_CYCLES)
    case.deliver([0, 2, 3])
    case.add_results(case.top.timeout())
    case.deliver([1])
    case.command(OP_WAIT_BEATS, FRAME_WAIT // 1024, len(case.results) - 1040)
    for addr in (T.LATE + 4, T.DROPPED + 4, T.LATE, T.IMAGES):
        case.read(addr)
    for channel in range(CHANNELS):
        case.read(T.PAIR_CYCLES + 4 * channel)

    # channel 1 off and on while that image is sent; only its history clears
    case.command(OP_WAIT_BEATS, FRAME_WAIT // 1024, len(case.results) - 700)
    case.write(T.CONTROL, 0xD)
    case.enable(0xF, scenes)
    case.read(T.STATUS, mask=0x10, expect=0x10)
    case.ready(256)
    case.wait_results()

    # channels 1 to 3 on two components, channel 0 late on one, with its energies held by the back-projection of
    # the image that the time-out starts
    case.write(T.COMPONENTS, 2)
    case.ready(180, 5)
    for channel in (1, 2, 3):
        case.send(channel, scenes[channel].profile())
    case.wait_sent()
    case.write(T.COMPONENTS, 1)
    case.wait_clk(LATE_DELAY)
    case.send(0, scenes[0].profile())
    case.wait_sent()
    case.deliver([1, 2, 3])
    case.add_results(case.top.timeout())
    # cell 6 waits in the partition's output register behind the six beats that u_link0 holds, so the energies
    # around it have a high bit set that a held beat could lose
    assert all(case.in_flight[0][0][cell] >> 18 & 1 for cell in (5, 6, 7)), "channel 0's held energies are too small"
    case.deliver([0])
    case.wait_results()
    case.read(T.LATE)

    # disabling the others completes the next image on channel 0 alone; a core reset in the middle of its frame
    case.write(T.CONTROL, 0x1)
    case.command(OP_WAIT_BEATS, FRAME_WAIT // 1024, len(case.results) - 600)
    case.reset_core()
    case.read(T.IMAGES, either=True)
    case.read(T.IMAGES)
    case.read(T.CONTROL)
    case.read(T.LATE + 4)
    case.wait_results()
    case.read(T.PAIR_CYCLES)
    return case.write_files()


def channel_full_scale():
    case = ChannelCase("full_scale", 4_500_000)
    full = [0x7FFF_FFFF] * CELLS
    case.start(full)
    case.config(CFG_SWEEPS, 1)
    for _ in range(4):
        case.profile(full)
        case.drain()
    return case.write()


def channel_random_row():
    case = ChannelCase("random_row", 4_500_000)
    rng = random.Random(23)
    scene = Scene(29, walls=4, targets=2)
    case.start(scene.profile())
    case.config(CFG_SWEEPS, 1)
    case.config(CFG_COMPONENTS, 2)
    for _ in range(3):
        case.profile(scene.profile())
        case.drain()
    case.profile(random_row(rng))
    case.drain()
    return case.write()


def channel_config():
    case = ChannelCase("config", 4_500_000)
    scene = Scene(53, walls=2, targets=2)
    case.start(scene.profile())
    case.config(CFG_SWEEPS, 0)

    # every register written mid-frame, taking effect at the next frame
    case.profile(scene.profile())
    case.wait_busy(200)
    for addr, data in ((CFG_COMPONENTS, 2), (CFG_MTI_SHIFT, 4), (CFG_INPUT_SHIFT, 6), (CFG_BP_B0, 3101),
                       (CFG_BP_A1, -25001), (CFG_BP_A2, 10501), (CFG_BP_SHIFT, 0), (9, 0x55), (15, 0xFFFF)):
        case.config(addr, data)
    case.drain()

    # written between beat 1 and beat 64 of a profile
    values = scene.profile()
    case.profile(values[:10], last_at=-1)
    for addr, data in ((CFG_COMPONENTS, 3), (CFG_MTI_SHIFT, 7), (CFG_INPUT_SHIFT, 9), (CFG_BP_SHIFT, 4)):
        case.config(addr, data)
    case.profile(values[10:], last_at=CELLS - 11)
    case.drain()
    for addr, data in ((CFG_COMPONENTS, 0), (CFG_BP_B0, 2482), (CFG_BP_A1, -27034), (CFG_BP_A2, 11420)):
        case.config(addr, data)
    case.profile(scene.profile())
    case.drain()
    case.profile(scene.profile())
    case.drain()
    return case.write()


def channel_backpressure():
    case = ChannelCase("backpressure", 7_500_000)
    rng = random.Random(59)
    full = [0x7FFF_FFFF, 0x8000_0000]
    case.start([rng.choice(full) for _ in range(CELLS)])

    # a band-pass on the edge of stability, so that its state and output saturate both ways
    for addr, data in ((CFG_SWEEPS, 1), (CFG_INPUT_SHIFT, 0), (CFG_BP_B0, 32767), (CFG_BP_A1, -32767),
                       (CFG_BP_A2, 16383), (CFG_BP_SHIFT, 0)):
        case.config(addr, data)
    for chance, seed in ((128, 7), (20, 9), (240, 13), (64, 15), (200, 17)):
        case.ready(chance, seed)
        case.profile([rng.choice(full) for _ in range(CELLS)])
        case.drain()
    return case.write()


CHANNEL_CASES = [channel_workload, channel_reset, channel_malformed, channel_enable, channel_full_scale, channel_random_row,
                 channel_config, channel_backpressure]


TOP_CASES = [top_workload, top_apb, top_reset, top_alignment]


def main():
    for folder in [*CASES.glob("channel_*"), *CASES.glob("top_*")]:
        shutil.rmtree(folder)
    for build in CHANNEL_CASES + TOP_CASES:
        folder = build()
        lines = {path.name: len(path.read_text().split()) for path in sorted(folder.glob("*.hex"))}
        print(f"{folder.relative_to(ROOT)}: " + ", ".join(f"{name} {count}" for name, count in lines.items()))


if __name__ == "__main__":
    main()
