"""Writes the combiner bench vectors from the reference model."""

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import evm_model as model  # noqa: E402


def hexed(value, bits):
    return format(value & ((1 << bits) - 1), "0{}x".format((bits + 3) // 4))


def samples(rng, kind):
    if kind == "extreme":
        values = [rng.choice((-2048, 2047)) for _ in range(16)]
    elif kind == "small":
        values = [rng.randint(-64, 63) for _ in range(16)]
    else:
        values = [rng.randint(-2048, 2047) for _ in range(16)]
    return model.pack_samples(list(zip(values[0::2], values[1::2])))


def main(path):
    rng = random.Random(11)
    kinds = ["random", "small", "extreme"]
    words = [samples(rng, rng.choice(kinds)) for _ in range(model.WORDS)]

    # Worst-case saturation: every product at its largest magnitude
    words[0] = model.pack_samples([(-2048, -2048)] * 8)
    words[1] = model.pack_samples([(-2048, 2047)] * 8)
    words[2] = model.pack_samples([(2047, -2048)] * 8)
    words[3] = model.pack_samples([(2047, 2047)] * 8)

    lines = [hexed(word, 192) for word in words]
    tones = []
    for k in range(400):
        index = rng.randrange(model.TONES) if k >= 4 else k
        data = model.pack_samples([(-2048, -2048)] * 8) if k < 4 else samples(rng, rng.choice(kinds))
        gap = 16 if rng.random() < 0.7 else rng.randint(17, 40)
        rb = index // 12
        beams = model.combine(words[4 * rb:4 * rb + 4], data)
        packed = 0
        for b, (i, q) in enumerate(beams):
            packed |= (i & 0xFFFF) << (32 * b)
            packed |= (q & 0xFFFF) << (32 * b + 16)
        tones.append("{} {} {} {}".format(gap, hexed(index, 10), hexed(data, 192), hexed(packed, 128)))
    Path(path).write_text("\n".join(lines + [str(len(tones))] + tones) + "\n")


if __name__ == "__main__":
    main(sys.argv[1])
