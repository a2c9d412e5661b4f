#!/usr/bin/env python3
"""Sweeps a full-scale sine through the fixed-point band-pass with the reset coefficients.

For each tone it reports the largest state magnitude, how often the state or
the output saturated, and the output SNR against a floating-point filter with
the same coefficients. It fails if the state saturates at the window's full
scale (4,095) or if the model's bandpass_step disagrees with the arithmetic
below.
"""

import math
import sys

try:
    from .channel import bandpass_step
except ImportError:
    from channel import bandpass_step

B0 = 2482
A1 = -27034
A2 = 11420
SHIFT = 3
FRAME_RATE = 8.0
FRAMES = 4000
SETTLE = 400
TONES = [0.15, 0.2, 0.25, 0.3, 0.35, 0.4, 0.45, 0.5, 0.55, 0.6]
AMPLITUDES = [4095, 32767]
LIMIT = 32767


def run(frequency, amplitude):
    w1 = w2 = 0
    ref1 = ref2 = 0.0
    largest = 0
    state_saturations = 0
    output_saturations = 0
    signal = 0.0
    error = 0.0
    mismatches = 0
    for n in range(FRAMES):
        sample = round(amplitude * math.sin(2 * math.pi * frequency * n / FRAME_RATE))
        scaled = sample >> SHIFT
        w0_wide = scaled - ((A1 * w1 + A2 * w2 + 8192) >> 14)
        w0 = max(-32768, min(LIMIT, w0_wide))
        y_wide = (B0 * (w0 - w2) + 8192) >> 14
        y = max(-32768, min(LIMIT, y_wide))
        state_saturations += w0 != w0_wide
        output_saturations += y != y_wide
        largest = max(largest, abs(w0_wide))

        energy, new_w1, new_w2 = bandpass_step(sample, w1, w2, B0, A1, A2, SHIFT)
        mismatches += (energy, new_w1, new_w2) != (y * y, w0, w1)
        w1, w2 = w0, w1

        # floating-point reference in the same units
        ref0 = sample / 2 ** SHIFT - (A1 * ref1 + A2 * ref2) / 16384
        reference = B0 * (ref0 - ref2) / 16384
        ref1, ref2 = ref0, ref1
        if n >= SETTLE:
            signal += reference * reference
            error += (y - reference) ** 2

    snr = 10 * math.log10(signal / error) if error else math.inf
    return largest, state_saturations, output_saturations, snr, mismatches


def main():
    failed = False
    print(f"b0 {B0}  a1 {A1}  a2 {A2}  (Q2.14)  input shift {SHIFT}  {FRAMES} frames a tone")
    print(f"{'amplitude':>9s} {'tone Hz':>8s} {'largest |w|':>12s} {'headroom':>9s} "
          f"{'w sat':>6s} {'y sat':>6s} {'SNR dB':>7s}")
    for amplitude in AMPLITUDES:
        for frequency in TONES:
            largest, state_sat, output_sat, snr, mismatches = run(frequency, amplitude)
            headroom = LIMIT / largest
            print(f"{amplitude:9d} {frequency:8.2f} {largest:12d} {headroom:8.2f}x "
                  f"{state_sat:6d} {output_sat:6d} {snr:7.1f}")
            if mismatches:
                print(f"FAIL model bandpass_step differs in {mismatches} frames")
                failed = True
            if amplitude == 4095 and (state_sat or output_sat):
                print("FAIL state or output saturates at the window's full scale")
                failed = True
    print("BANDPASS CHECK " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
