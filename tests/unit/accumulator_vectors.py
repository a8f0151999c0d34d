"""Writes accumulator store updates near the saturation limits with the model's words."""

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import evm_model as model  # noqa: E402

MASK40 = (1 << 40) - 1


def word_of(values):
    word = 0
    for index, value in enumerate(values):
        word |= (value & MASK40) << (40 * index)
    return word


def main(path):
    rng = random.Random(5)
    words = {}
    lines = []
    for _ in range(3000):
        rb = rng.randrange(8)
        first = rb not in words or rng.randrange(10) == 0
        sums = []
        for _ in range(2):
            big = rng.randrange(3) == 0
            error = rng.randrange(1 << 40) if big else rng.randrange(1 << 36)
            signal = rng.randrange(1 << 40) if big else rng.randrange(1 << 30)
            cross = rng.randrange(-(1 << 39), 1 << 39) if big else rng.randrange(-(1 << 33), 1 << 33)
            sums.append([error, signal, cross])
        words[rb] = model.accumulate(None if first else words[rb], sums)
        flat = [v for layer in sums for v in layer]
        lines.append("{:x} {:x} {:060x} {:060x}".format(rb, int(first), word_of(flat), word_of(words[rb])))
    Path(path).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main(sys.argv[1])
