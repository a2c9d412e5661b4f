import argparse
import pathlib

import numpy as np

from model.engine import cordic

LARGEST = 64 * 32767 * 32767


def vectors(count, generator):
    fixed = [
        (0, 0, 0),
        (5, 5, 0),
        (0, 0, 1),
        (0, 0, -1),
        (1000, 1000, 7),
        (LARGEST, LARGEST, LARGEST),
        (LARGEST, 0, -LARGEST // 2),
        (0, LARGEST, LARGEST // 3),
        (LARGEST, LARGEST - 1, 1),
        (123456789, 987654321, 1),
        (3, 1, -1),
    ]
    rows = []
    for _ in range(count):
        scale = int(generator.integers(1, 37))
        alpha = int(generator.integers(0, 1 << scale))
        beta = int(generator.integers(0, 1 << scale))
        limit = int(np.sqrt(float(alpha) * float(beta)))
        gamma = int(generator.integers(-limit, limit + 1)) if limit > 0 else 0
        rows.append((alpha, beta, gamma))
    return fixed + rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--count", type=int, default=4000)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    generator = np.random.default_rng(3)
    table = vectors(arguments.count, generator)
    alpha = np.array([row[0] for row in table], dtype=np.int64)
    beta = np.array([row[1] for row in table], dtype=np.int64)
    gamma = np.array([row[2] for row in table], dtype=np.int64)
    cosine, sine = cordic(alpha, beta, gamma)
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    lines = []
    for index in range(len(table)):
        words = [int(alpha[index]), int(beta[index]), int(gamma[index])]
        text = "".join(f"{value & ((1 << 40) - 1):010x}" for value in words)
        text += f"{int(cosine[index]) & 0xFFFF:04x}{int(sine[index]) & 0xFFFF:04x}"
        lines.append(text)
    (out / "cordic.hex").write_text("\n".join(lines) + "\n")
    (out / "count.txt").write_text(f"{len(table)}\n")


if __name__ == "__main__":
    main()
