"""Writes the DMRS estimator bench vectors from the reference model."""

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import evm_model as model  # noqa: E402


def hexed(value, bits):
    return format(value & ((1 << bits) - 1), "0{}x".format((bits + 3) // 4))


def pack(beams):
    word = 0
    for b, (i, q) in enumerate(beams):
        word |= (i & 0xFFFF) << (32 * b)
        word |= (q & 0xFFFF) << (32 * b + 16)
    return word


def main(path):
    rng = random.Random(9)
    lines = []
    writes = []
    cycle = 50
    bank = 1
    copy = 1

    def beams(kind):
        if kind == "extreme":
            return [(rng.choice((-32768, 32767)), rng.choice((-32768, 32767))) for _ in range(4)]
        return [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(4)]

    cases = [
        # slot, symbol, first_rb, tones, spacing, allocated RBs without tones
        (0, 2, 511, list(range(0, 768, 2)), 16, []),
        (0, 5, 0, list(range(768)), 16, []),
        (0, 8, 200, [0, 2, 764, 766], 16, []),
        (0, 11, 511, [764, 766], 16, []),
        (7, 2, 37, sorted(rng.sample(range(768), 300)), 16, [11, 40]),
        (7, 8, 300, [4 * m + d for m in range(192) for d in (0, 2) if m % 5 != 3], 16, []),
        (19, 11, 123, [0, 1, 2, 3, 4, 6, 9, 10, 400, 402, 405, 406, 700], 16, [20, 60]),
        (19, 5, 511, list(range(0, 768, 2)), 20, []),
    ]
    for number, (slot, symbol, first_rb, tones, spacing, extra) in enumerate(cases):
        if symbol in (2, 5) or slot != 19:
            copy ^= 1
        n_id = rng.getrandbits(16)
        n_scid = rng.getrandbits(1)
        bank ^= 1
        alloc = 0
        for rb in [t // 12 for t in tones] + extra:
            alloc |= 1 << rb
        points = 3 * bin(alloc).count("1")
        lines.append("K {} {} {} {} {} {}".format(cycle, copy, n_id, n_scid, first_rb, points))
        cycle += 4
        g = model.dmrs_values(slot, symbol, n_id, n_scid, first_rb)
        lines.append("S {} {} {} {} {} 0".format(cycle, slot, symbol, copy, bank))
        received = {}
        for k, t in enumerate(tones):
            y = beams(rng.choice(("random", "random", "extreme")))
            received[t] = y
            rank = 12 * bin(alloc & ((1 << (t // 12)) - 1)).count("1") + t % 12
            lines.append("A {} {} {} {} {} {} {}".format(cycle, t, rank, bank, slot, symbol, hexed(pack(y), 128)))
            cycle += spacing
            # A data tone in between, which the estimator ignores
            if rng.random() < 0.05:
                lines.append("D {} {}".format(cycle - spacing // 2, rng.randrange(768)))
            # A DMRS symbol without tones, which takes no estimate slot and
            # clears nothing, named with the slot of the symbol in progress
            if number == 4 and k == 150:
                lines.append("S {} {} {} {} {} 1".format(cycle - 5, slot, 11, copy, bank))
                lines.append("C {} {} {} {} {} 1".format(cycle - 4, slot, 11, copy, bank))
        # The CLOSE comes after the last tone and before its beams leave the combiner
        lines.append("C {} {} {} {} {} 0".format(cycle - spacing + rng.choice((1, 3, 6)), slot, symbol, copy, bank))
        for m in range(model.POINTS):
            if 4 * m in received and 4 * m + 2 in received:
                _, _, estimates = model.despread(received[4 * m], received[4 * m + 2], g[4 * m], g[4 * m + 2])
                layer0 = pack([estimates[b][0] for b in range(4)])
                layer1 = pack([estimates[b][1] for b in range(4)])
                point = (12 * bin(alloc & ((1 << (m // 3)) - 1)).count("1") + 4 * m % 12) // 4
                writes.append("W {} {} {} {} {}".format(bank, point, slot, symbol,
                                                        hexed(layer0 | (layer1 << 128), 256)))
        # The next DMRS symbol may start right after the last tone of this one
        cycle += rng.choice((0, 0, 200))
    # The bench takes its inputs in cycle order
    lines.sort(key=lambda line: int(line.split()[1]))
    lines.append("E {}".format(cycle + 200))
    Path(path).write_text("\n".join(lines + writes) + "\n")


if __name__ == "__main__":
    main(sys.argv[1])
