"""Writes the weight store bench vectors from the reference model."""

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import evm_model as model  # noqa: E402


def hexed(value, bits):
    return format(value & ((1 << bits) - 1), "0{}x".format((bits + 3) // 4))


def main(path):
    rng = random.Random(5)
    analyzer = model.Analyzer()
    lines = []

    def beat(data, first, last):
        analyzer.weight_beat(data, first, last)
        lines.append("B {} {} {}".format(hexed(data, 64), int(first), int(last)))

    def load(address, beats, last_at=None):
        beat(address | (rng.getrandbits(56) << 8), True, beats == 0)
        for k in range(beats):
            beat(rng.getrandbits(64), False, k == beats - 1 if last_at is None else k == last_at)

    # Beats before any header, then a full table
    beat(rng.getrandbits(64), False, False)
    beat(rng.getrandbits(64), False, True)
    load(0, 768)

    # Framing errors and wrapping loads
    # Resets only early, so the count at the end covers many errors
    for step in range(90):
        choice = rng.random() * (1.0 if step < 30 else 0.85)
        address = rng.randrange(256)
        if choice < 0.4:
            load(address, 3 * rng.randint(1, 8))
        elif choice < 0.55:
            load(address, rng.randint(1, 20))
        elif choice < 0.65:
            beat(address, True, True)
        elif choice < 0.75:
            beat(rng.getrandbits(64), False, rng.random() < 0.5)
        elif choice < 0.85:
            beat(address, True, False)
            for _ in range(rng.randint(0, 5)):
                beat(rng.getrandbits(64), False, False)
        else:
            # No tones follow, so the release cycle changes nothing here
            lines.append("R")
            analyzer.core_reset(0)
            beat(rng.getrandbits(64), False, False)
            load(address, 3 * rng.randint(1, 4))
    load(250, 30)

    for word in range(model.WORDS):
        known = analyzer.word_known[word]
        lines.append("W {} {}".format(int(known), hexed(analyzer.words[word] if known else 0, 192)))
    lines.append("E {}".format(analyzer.status["weight_errors"]))
    Path(path).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main(sys.argv[1])
