#!/usr/bin/env python3
"""Writes the testbench cases under tests/cases/ from the reference models.

Run from the repository root as ``python3 tests/gen_cases.py``. Every case is
built from a fixed seed, so the output is the same on every run.
"""

import math
import random
import shutil
import sys
from pathlib import Path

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
        energies = self.model.push_beat(data, last)
        due = energies is not None
        argument = int(bool(last)) | (int(due) << 1) | (int(offer_only) << 2) | (timeout << 4)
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
        write_hex(folder / "expect.hex", self.expected)
        return folder


def channel_workload():
    case = ChannelCase("workload", 5_000_000)
    scene = Scene(11)
    case.start(scene.profile())
    case.config(CFG_SWEEPS, 1)

    # measured frames, each drained before the next
    case.profile(scene.profile())
    case.drain()
    single = case.frames_done - 1
    case.config(CFG_SWEEPS, 2)
    case.profile(scene.profile())
    case.drain()
    double = case.frames_done - 1
    case.config(CFG_SWEEPS, 1)

    # back-to-back frames
    case.profile(scene.profile())
    case.profile(scene.profile())
    case.drain()
    case.command(OP_FIGURES, 0, single | (double << 16))
    return case.write()


def channel_full_scale():
    case = ChannelCase("full_scale", 3_000_000)
    full = [0x7FFF_FFFF] * CELLS
    case.start(full)
    case.config(CFG_SWEEPS, 1)
    for _ in range(4):
        case.profile(full)
        case.drain()
    return case.write()


def channel_random_row():
    case = ChannelCase("random_row", 3_000_000)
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

    # reset while the first energy beat is held
    case.start(scene.profile())
    case.config(CFG_SWEEPS, 1)
    case.ready(0)
    case.profile(scene.profile())
    case.command(OP_WAIT_ENERGY, 0, FRAME_WAIT)
    case.idle(3)
    case.reset()
    case.ready(256)

    # a frame from the empty model
    case.start(scene.profile())
    case.config(CFG_SWEEPS, 1)
    case.profile(scene.profile())
    case.drain()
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
    case = ChannelCase("enable", 3_000_000)
    rng = random.Random(43)
    scene = Scene(47)
    case.reset()
    case.wait_ready()

    # beats accepted and discarded while disabled
    case.profile(random_row(rng))
    case.profile(random_row(rng)[:30], last_at=29)

    # enable in the middle of a profile
    values = scene.profile()
    case.profile(values[:25], last_at=-1)
    case.config(CFG_ENABLE, 1)
    case.profile(values[25:], last_at=CELLS - 26)
    case.config(CFG_SWEEPS, 1)
    case.profile(scene.profile())
    case.drain()

    # disable during a sweep, then during a profile
    case.profile(scene.profile())
    case.wait_busy(1000)
    case.config(CFG_ENABLE, 0)
    case.profile(scene.profile())
    case.enable(scene.profile())
    values = scene.profile()
    case.profile(values[:40], last_at=-1)
    case.config(CFG_ENABLE, 0)
    case.profile(values[40:], last_at=CELLS - 41)

    # enable between profiles and run from the cleared state
    case.enable(scene.profile())
    case.profile(scene.profile())
    case.drain()
    case.drops()
    return case.write()


def channel_config():
    case = ChannelCase("config", 3_000_000)
    scene = Scene(53, walls=2, targets=2)
    case.start(scene.profile())
    case.config(CFG_SWEEPS, 0)

    # every register written mid-frame, taking effect at the next frame
    case.profile(scene.profile())
    case.wait_busy(200)
    for addr, data in ((CFG_COMPONENTS, 2), (CFG_MTI_SHIFT, 4), (CFG_INPUT_SHIFT, 6), (CFG_BP_B0, 3100),
                       (CFG_BP_A1, -25000), (CFG_BP_A2, 10500), (CFG_BP_SHIFT, 2), (9, 0x55), (15, 0xFFFF)):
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
    case = ChannelCase("backpressure", 3_000_000)
    scene = Scene(59)
    case.start(scene.profile())
    case.config(CFG_SWEEPS, 1)
    for chance, seed in ((128, 7), (20, 9), (240, 13)):
        case.ready(chance, seed)
        case.profile(scene.profile())
        case.drain()
    return case.write()


CHANNEL_CASES = [channel_workload, channel_full_scale, channel_random_row, channel_reset, channel_malformed,
                 channel_enable, channel_config, channel_backpressure]


def main():
    for folder in CASES.glob("channel_*"):
        shutil.rmtree(folder)
    for build in CHANNEL_CASES:
        folder = build()
        print(f"{folder.relative_to(ROOT)}: {len((folder / 'stim.hex').read_text().split())} commands, "
              f"{len((folder / 'expect.hex').read_text().split())} energies")


if __name__ == "__main__":
    main()
