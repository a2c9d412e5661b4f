import argparse
import sys
import time

import numpy as np

from model.engine import Engine, ONE, SIZE

FRAME_RATE = 8.0
CLUTTER_CELLS = (9, 10, 31, 44)
CLUTTER = 0.3
BREATHING_CELL = 20
BREATHING = 0.2
BREATHING_HZ = 0.25
NOISE = 0.02
SCALE = 4095


def profile(frame, generator):
    row = np.zeros(SIZE)
    row[list(CLUTTER_CELLS)] = CLUTTER
    row[BREATHING_CELL] += BREATHING * np.sin(2 * np.pi * BREATHING_HZ * frame / FRAME_RATE)
    row += generator.normal(0.0, NOISE, SIZE)
    return np.clip(np.round(row * SCALE), -SCALE, SCALE).astype(np.int64)


def reference_clean(window, row, components):
    _, _, vt = np.linalg.svd(window / SCALE)
    leading = vt[:components]
    a = row / SCALE
    return a - (leading @ a) @ leading


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frames", type=int, default=30000)
    parser.add_argument("--sweeps", type=int, default=4)
    parser.add_argument("--components", type=int, default=1)
    parser.add_argument("--without-gram-schmidt", action="store_true")
    parser.add_argument("--every", type=int, default=100)
    arguments = parser.parse_args()

    engine = Engine(orthonormalize=not arguments.without_gram_schmidt)
    generator = np.random.default_rng(2024)
    window = np.zeros((SIZE, SIZE), dtype=np.int64)
    worst_orthogonality = 0.0
    worst_window = 0.0
    worst_clean = 0.0
    start = time.time()

    for frame in range(arguments.frames):
        row = profile(frame, generator)
        window[engine.slot] = row
        clean = engine.frame(row, arguments.sweeps, arguments.components)
        if frame % arguments.every != arguments.every - 1:
            continue

        gram = engine.V.T @ engine.V / (ONE * ONE)
        orthogonality = float(np.max(np.abs(gram - np.eye(SIZE))))
        window_error = float(np.max(np.abs(engine.B - window @ engine.V / ONE)))
        worst_orthogonality = max(worst_orthogonality, orthogonality)
        worst_window = max(worst_window, window_error)
        if frame >= SIZE:
            exact = reference_clean(window, row, arguments.components)
            clean_error = float(np.max(np.abs(np.array(clean) / SCALE - exact)))
            worst_clean = max(worst_clean, clean_error)
        print(f"frame {frame + 1} orthogonality {orthogonality:.6f} "
              f"window_lsb {window_error:.1f} clean_error {worst_clean:.5f} "
              f"seconds {time.time() - start:.0f}", flush=True)

    print(f"RESULT frames {arguments.frames} sweeps {arguments.sweeps} "
          f"gram_schmidt {not arguments.without_gram_schmidt} "
          f"max_orthogonality {worst_orthogonality:.6f} "
          f"max_window_lsb {worst_window:.1f} max_clean_error {worst_clean:.5f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
