#!/usr/bin/env python3
"""Runs vsi_channel against model/channel.py on a few command scripts.

Usage: run_channel_io.py [--build DIR] [--engine-rtl FILE] [--seed N] [--frames N] [CASE ...]
"""

import argparse
import math
import os
import random
import subprocess
import sys
from bisect import bisect_right

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, ROOT)

from model.channel import Channel  # noqa: E402

PDK = os.environ.get("PDK_ROOT", "/opt/pdk")
SRAM = os.path.join(PDK, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
SOURCES = [
    "rtl/vsi_pkg.sv",
    "rtl/vsi_clock_gate.sv",
    "rtl/vsi_reset_sync.sv",
    "rtl/vsi_sync.sv",
    "rtl/vsi_sram_64x64.sv",
    "rtl/vsi_sram_512x64.sv",
    "rtl/vsi_sram_1024x64.sv",
    "rtl/chan_config.sv",
    "rtl/chan_ingest.sv",
    "rtl/chan_state_port.sv",
    "rtl/chan_bandpass.sv",
    "rtl/vsi_channel.sv",
    "tests/channel_io/sg13g2_slgcp_1.v",
    "tests/channel_io/channel_io_tb.sv",
]
MACROS = ["RM_IHPSG13_1P_64x64_c2_bm_bist.v", "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
          "RM_IHPSG13_1P_1024x64_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]


# STIMULUS
class Script:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.lines = []
        self.frame = 0
        self.background = [self.random.randint(-2**18, 2**18) for _ in range(64)]
        self.breathing = {cell: self.random.randint(2**14, 2**19)
                          for cell in self.random.sample(range(64), 6)}

    def config(self, addr, data):
        self.lines.append(f"C {addr} {data & 0xFFFF}")

    def gap(self, cycles):
        self.lines.append(f"G {cycles} 0")

    def beats(self, values, last_index):
        for index, value in enumerate(values):
            self.lines.append(f"B {value & 0xFFFFFFFF} {int(index == last_index)}")
            if self.random.random() < 0.1:
                self.gap(self.random.randint(1, 3))

    def amplitudes(self):
        values = []
        for cell in range(64):
            value = self.background[cell] + self.random.randint(-2**12, 2**12)
            if cell in self.breathing:
                value += int(self.breathing[cell] * math.sin(2 * math.pi * 0.3 * self.frame / 8))
            values.append(max(-2**31, min(2**31 - 1, value)))
        self.frame += 1
        return values

    def good(self):
        self.beats(self.amplitudes(), 63)

    def early(self, length):
        self.beats(self.amplitudes()[:length], length - 1)

    def late(self, extra):
        values = self.amplitudes() + [self.random.randint(-2**31, 2**31 - 1) for _ in range(extra)]
        self.beats(values, len(values) - 1)

    def full_scale(self, value):
        self.beats([value] * 64, 63)

    def sync(self):
        self.beats([self.random.randint(-2**31, 2**31 - 1) for _ in range(3)], 2)

    def enable(self, sweeps):
        self.config(1, sweeps)
        self.config(0, 1)
        self.sync()

    def text(self):
        return "\n".join(self.lines) + "\n"


def case_basic(script, frames):
    script.lines.append("P 70 0")
    script.enable(1)
    for _ in range(frames):
        script.good()
        if script.random.random() < 0.3:
            script.gap(script.random.randint(0, 2000))
    script.lines.append("W 0 0")


def case_malformed(script, frames):
    script.lines.append("P 90 0")
    script.enable(1)
    script.good()
    script.early(1)
    script.early(63)
    script.good()
    script.late(1)
    script.late(5)
    script.early(17)
    for _ in range(max(1, frames - 2)):
        script.good()
    script.lines.append("W 0 0")


def case_config(script, frames):
    script.lines.append("P 50 0")
    script.enable(0)
    script.config(2, 0)
    script.config(3, 2)
    script.config(4, 12)
    script.good()
    script.config(5, 4000)
    script.config(6, -26000)
    script.config(7, 10000)
    script.config(8, 0)
    script.good()
    # a write between beats counts for the next profile
    values = script.amplitudes()
    script.beats(values[:10], -1)
    script.config(4, 0)
    script.config(3, 0)
    script.beats(values[10:], 53)
    script.full_scale(0x7FFFFFFF)
    script.full_scale(-0x80000000)
    script.config(8, 15)
    for _ in range(max(1, frames - 4)):
        script.good()
    script.lines.append("W 0 0")


def case_enable(script, frames):
    script.lines.append("P 100 0")
    script.beats([5, 6, 7], 2)
    script.enable(1)
    script.good()
    script.good()
    script.config(0, 0)
    script.beats([1, 2, 3, 4], 1)
    script.enable(1)
    script.early(30)
    script.config(0, 0)
    script.config(0, 1)
    script.sync()
    script.good()
    script.lines.append("P 20 0")
    for _ in range(max(1, frames - 3)):
        script.good()
    script.lines.append("W 0 0")


def case_reset(script, frames):
    script.lines.append("P 100 0")
    script.enable(1)
    script.good()
    script.beats(script.amplitudes()[:20], -1)
    script.lines.append("R 16 0")
    script.beats([9, 9], 1)
    script.enable(1)
    script.good()
    script.lines.append("W 0 0")
    script.good()
    script.lines.append("R 16 0")
    script.enable(1)
    for _ in range(max(1, frames - 3)):
        script.good()
    script.lines.append("W 0 0")


CASES = {"basic": case_basic, "malformed": case_malformed, "config": case_config,
         "enable": case_enable, "reset": case_reset}


# CHECK
def check(lines):
    failures = []
    events = []
    for order, line in enumerate(lines):
        parts = line.split()
        if not parts or parts[0] not in ("A", "E", "D", "S", "M", "X", "T"):
            continue
        cycle = int(parts[1])
        rank = {"A": 0, "M": 1}.get(parts[0], 2)
        events.append((cycle, rank, order, parts))
    events.sort()

    busy_changes = [(0, 0)]
    for cycle, _, _, parts in events:
        if parts[0] == "S":
            busy_changes.append((cycle, int(parts[2])))
    busy_cycles = [cycle for cycle, _ in busy_changes]

    def busy_at(cycle):
        return busy_changes[bisect_right(busy_cycles, cycle) - 1][1]

    channel = Channel()
    dropped_total = 0
    expected_drops = []
    seen_drops = []
    segments = [{"frames": [], "energies": [], "start": 0, "end": None, "last_accepts": []}]
    boundaries = []

    for cycle, _, _, parts in events:
        kind = parts[0]
        if kind == "A":
            before = channel.dropped
            energies = channel.push_beat(int(parts[2]), int(parts[3]))
            if channel.dropped > before:
                expected_drops.append(cycle + 1)
            if energies is not None:
                segments[-1]["frames"].append(energies)
                segments[-1]["last_accepts"].append(cycle)
        elif kind == "M" and parts[2] == "C":
            addr = int(parts[3])
            data = int(parts[4])
            if addr == 0 and not data & 1 and channel.config["enable"]:
                segments[-1]["end"] = cycle + 1
                segments.append({"frames": [], "energies": [], "start": cycle + 1, "end": None,
                                 "last_accepts": []})
            channel.write_config(addr, data)
        elif kind == "M" and parts[2] == "R":
            dropped_total += channel.dropped
            channel = Channel()
            segments[-1]["end"] = cycle - 1
            segments.append({"frames": [], "energies": [], "start": cycle, "end": None,
                             "last_accepts": []})
            boundaries.append(cycle)
        elif kind == "D":
            seen_drops.append(cycle)
        elif kind == "E":
            segment = segments[-1]
            for candidate in segments:
                if candidate["end"] is not None and cycle <= candidate["end"] and cycle >= candidate["start"]:
                    segment = candidate
                    break
            segment["energies"].append((cycle, int(parts[2]), int(parts[3])))
    dropped_total += channel.dropped

    if sorted(seen_drops) != sorted(expected_drops):
        failures.append(f"sts_dropped pulses at {seen_drops}, expected at {expected_drops}")

    frames_checked = 0
    for index, segment in enumerate(segments):
        groups = []
        current = []
        for cycle, value, last in segment["energies"]:
            current.append((cycle, value))
            if last:
                groups.append(current)
                current = []
                if len(groups[-1]) != 64:
                    failures.append(f"frame of {len(groups[-1])} energy beats ending at {cycle}")
        closed = segment["end"] is not None
        if current and not closed:
            failures.append(f"{len(current)} energy beats without tlast at the end")
        expected = segment["frames"]
        missing = len(expected) - len(groups)
        if missing < 0 or missing > (2 if closed else 0):
            failures.append(f"segment {index}: {len(groups)} frames seen, {len(expected)} expected")
        for number, (group, frame) in enumerate(zip(groups, expected)):
            values = [value for _, value in group]
            if values != frame:
                first = next(i for i in range(64) if values[i] != frame[i])
                failures.append(f"segment {index} frame {number} cell {first}: "
                                f"{values[first]} against model {frame[first]}")
            frames_checked += 1

        # sts_busy from the accepted last beat to the last energy beat
        ends = [group[-1][0] for group in groups]
        for accept in segment["last_accepts"]:
            if segment["end"] is not None and accept + 1 >= segment["end"]:
                continue
            if not busy_at(accept + 1):
                failures.append(f"sts_busy low after the last beat accepted at {accept}")
        for number, end in enumerate(ends):
            pending = sum(1 for accept in segment["last_accepts"][number + 1:] if accept <= end)
            if pending == 0 and busy_at(end + 1):
                failures.append(f"sts_busy still high after the last energy at {end}")
    return failures, frames_checked, dropped_total


def build(build_dir, engine_files):
    os.makedirs(build_dir, exist_ok=True)
    macros = [os.path.join(SRAM, name) for name in MACROS]
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "+define+FUNCTIONAL", "--top-module", "channel_io_tb", "-Mdir", build_dir,
               "-o", "channel_io_tb"] + SOURCES + engine_files + macros
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stdout + result.stderr)
        raise SystemExit("build failed")
    return os.path.join(build_dir, "channel_io_tb")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "tests", "channel_io"))
    parser.add_argument("--engine-rtl", nargs="*", default=None)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--frames", type=int, default=4)
    parser.add_argument("cases", nargs="*", default=list(CASES))
    arguments = parser.parse_args()

    if arguments.engine_rtl is None:
        engine = sorted(os.path.join("rtl", name) for name in os.listdir(os.path.join(ROOT, "rtl"))
                        if name.startswith("chan_") and name.endswith(".sv")
                        and name not in ("chan_config.sv", "chan_ingest.sv", "chan_state_port.sv",
                                         "chan_bandpass.sv"))
    else:
        engine = arguments.engine_rtl
    binary = build(arguments.build, engine)

    failed = 0
    for name in arguments.cases:
        script = Script(arguments.seed * 100 + len(name))
        CASES[name](script, arguments.frames)
        path = os.path.join(arguments.build, f"{name}.cmd")
        with open(path, "w") as handle:
            handle.write(script.text())
        result = subprocess.run([binary, f"+commands={path}"], cwd=ROOT, capture_output=True, text=True)
        lines = result.stdout.splitlines()
        with open(os.path.join(arguments.build, f"{name}.log"), "w") as handle:
            handle.write(result.stdout + result.stderr)
        failures = [line for line in lines if line.startswith("ERROR")]
        verdicts = [line for line in lines if line.startswith("BENCH")]
        if not verdicts or verdicts[-1] != "BENCH PASS":
            failures.append("bench did not end with BENCH PASS")
        model_failures, frames, dropped = check(lines)
        failures += model_failures
        cycles = next((line.split()[1] for line in lines if line.startswith("T ")), "?")
        verdict = "PASS" if not failures else "FAIL"
        print(f"{name:10s} {verdict}  frames {frames}  dropped {dropped}  cycles {cycles}")
        for failure in failures[:10]:
            print("    " + failure)
        failed += bool(failures)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
