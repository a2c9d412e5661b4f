import sys

import numpy as np

from model.engine import Engine, ONE, SIZE

# B against A V in LSB of B. Every rotation rounds B and V on their own, so the
# error of a row walks for the 64 frames that the row stays in the window.
WINDOW_BOUND = 1024
NEWEST_BOUND = 64


def window_error(engine, window):
    exact = window @ engine.V / ONE
    return float(np.max(np.abs(engine.B - exact)))


def run_rows(rows, sweeps, components):
    engine = Engine()
    window = np.zeros((SIZE, SIZE), dtype=np.int64)
    worst = 0.0
    newest = 0.0
    for row in rows:
        slot = engine.slot
        window[slot, :] = row
        engine.frame(row, sweeps, components)
        worst = max(worst, window_error(engine, window))
        exact = np.asarray(row) @ engine.V / ONE
        newest = max(newest, float(np.max(np.abs(engine.B[slot] - exact))))
    assert worst <= WINDOW_BOUND, f"|B - A V| reached {worst:.1f} LSB"
    assert newest <= NEWEST_BOUND, f"newest row of B off a V by {newest:.1f} LSB"
    return engine, worst, newest


def check_idle():
    engine = Engine()
    for _ in range(3):
        clean = engine.frame([0] * SIZE, 2, 1)
        assert clean == [0] * SIZE
    identity = np.eye(SIZE, dtype=np.int64) * ONE
    assert np.array_equal(engine.V, identity), "idle window changed V"
    assert not engine.B.any()
    return "idle window: V stays the identity, B and clean row stay 0"


def check_full_scale():
    rows = [[4095] * SIZE for _ in range(100)]
    engine, worst, newest = run_rows(rows, 1, 1)
    assert np.abs(engine.V).max() <= 32767 and np.abs(engine.B).max() <= 32767
    return (f"constant full-scale row, 100 frames from reset: max |B - A V| = {worst:.1f} LSB, "
            f"newest row {newest:.1f} LSB")


def check_random():
    generator = np.random.default_rng(7)
    rows = generator.integers(-4095, 4096, size=(12, SIZE))
    engine, worst, newest = run_rows(rows, 2, 2)
    assert not np.array_equal(engine.V, np.eye(SIZE, dtype=np.int64) * ONE)
    return (f"random rows, 12 frames: max |B - A V| = {worst:.1f} LSB, "
            f"newest row {newest:.1f} LSB")


def main():
    for check in (check_idle, check_full_scale, check_random):
        print("PASS", check())
    return 0


if __name__ == "__main__":
    sys.exit(main())
