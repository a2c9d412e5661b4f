import argparse
import pathlib

import numpy as np

from model.engine import Engine, SIZE


def hex16(value):
    return f"{int(value) & 0xFFFF:04x}"


def memory_words(engine):
    lines = []
    for bank in range(2):
        for column in range(SIZE):
            for group in range(8):
                rows = [engine.B[32 * bank + 4 * group + lane, column] for lane in range(4)]
                lines.append("".join(hex16(value) for value in reversed(rows)))
    for column in range(SIZE):
        for group in range(16):
            rows = [engine.V[4 * group + lane, column] for lane in range(4)]
            lines.append("".join(hex16(value) for value in reversed(rows)))
    return lines


def rows_for(kind, frames, generator):
    if kind == "fullscale":
        return [[4095] * SIZE for _ in range(frames)]
    if kind == "zero":
        return [[0] * SIZE for _ in range(frames)]
    return [list(generator.integers(-4095, 4096, SIZE)) for _ in range(frames)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kind", choices=["random", "fullscale", "zero"], default="random")
    parser.add_argument("--frames", type=int, default=3)
    parser.add_argument("--sweeps", type=int, nargs="+", default=[1])
    parser.add_argument("--components", type=int, nargs="+", default=[1, 2, 3])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    generator = np.random.default_rng(arguments.seed)
    engine = Engine()
    frames = []
    clean = []
    memories = memory_words(engine)

    for index, row in enumerate(rows_for(arguments.kind, arguments.frames, generator)):
        sweeps = arguments.sweeps[index % len(arguments.sweeps)]
        components = arguments.components[index % len(arguments.components)]
        frames.append(f"{sweeps:x}{components:x}")
        frames.extend(hex16(value) for value in row)
        clean.extend(hex16(value) for value in engine.frame(row, sweeps, components))
        memories.extend(memory_words(engine))

    (out / "frames.hex").write_text("\n".join(frames) + "\n")
    (out / "clean.hex").write_text("\n".join(clean) + "\n")
    (out / "memories.hex").write_text("\n".join(memories) + "\n")
    (out / "count.txt").write_text(f"{arguments.frames}\n")


if __name__ == "__main__":
    main()
