"""Writes the tone lane bench vectors from the reference model."""

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import evm_model as model  # noqa: E402

MODES = ("single", "near_a", "near_b")
FULL = 32767
LOW = -32768


def hexed(value, bits):
    return format(value & ((1 << bits) - 1), "0{}x".format((bits + 3) // 4))


def pack(values):
    """Four complex values in the beam layout of the buses."""
    word = 0
    for b, (i, q) in enumerate(values):
        word |= (i & 0xFFFF) << (32 * b)
        word |= (q & 0xFFFF) << (32 * b + 16)
    return word


def part(rng, bits):
    """A 16-bit value of random magnitude, up to bits wide."""
    size = rng.randint(0, bits)
    if size == 0:
        return 0
    return max(LOW, min(FULL, rng.randint(-(1 << (size - 1)), (1 << (size - 1)) - 1)))


def complex_value(rng, bits):
    return (part(rng, bits), part(rng, bits))


def sigma(rng):
    size = rng.randint(0, 32)
    return rng.randint(0, (1 << size) - 1) if size else 0


def rotation(rng):
    if rng.random() < 0.1:
        return (rng.choice((LOW, FULL)), rng.choice((LOW, FULL)))
    return (rng.randint(LOW, FULL), rng.randint(LOW, FULL))


def random_tone(rng, scale):
    bits = rng.randint(1, 16) if scale is None else scale
    y = [complex_value(rng, bits) for _ in range(4)]
    ha = [[complex_value(rng, bits) for _ in range(2)] for _ in range(4)]
    hb = [[complex_value(rng, bits) for _ in range(2)] for _ in range(4)]
    return y, ha, hb


def count(coverage, values):
    a, d, c = values["a"], values["d"], values["c"]
    coverage["det clamped to 1"] += a * d - c[0] * c[0] - c[1] * c[1] <= 0
    coverage["zero denominator"] += values["den0"] == 0 or values["den1"] == 0
    coverage["SINR strictly between 0 and 65535"] += any(0 < value < 65535 for value in values["sinr"])
    coverage["block shift above 0"] += values["sh"] > 0
    coverage["saturated Xr"] += any(part in (LOW, FULL) for xr in values["Xr"] for part in xr)


def tone_line(mode, sigma2, rotations, y, ha, hb, coverage):
    h = [tuple(model.interpolate(mode, ha[b][layer], hb[b][layer] if mode != "single" else None)
               for layer in range(2)) for b in range(4)]
    values = model.lane(y, h, sigma2, rotations)
    count(coverage, values)
    fields = [
        pack(y),
        pack([ha[b][0] for b in range(4)]),
        pack([ha[b][1] for b in range(4)]),
        pack([hb[b][0] for b in range(4)]),
        pack([hb[b][1] for b in range(4)]),
    ]
    layers = [(xr[1] & 0xFFFF) << 16 | (xr[0] & 0xFFFF) for xr in values["Xr"]]
    return " ".join([hexed(word, 128) for word in fields]
                    + [hexed(layer, 32) for layer in layers]
                    + [hexed(value, 16) for value in values["sinr"]])


def batches(rng):
    """Groups of tones that share mode, sigma2 and rotation, as the lane requires."""
    result = []

    def batch(mode, sigma2, rotations, tones, spacing=None):
        result.append((MODES.index(mode), sigma2, rotations, tones, spacing))

    zero = ([(0, 0)] * 4, [[(0, 0)] * 2 for _ in range(4)], [[(0, 0)] * 2 for _ in range(4)])

    # Zero inputs: det clamps to 1 and, with sigma2 = 0, both SINRs are 65535
    for mode in MODES:
        batch(mode, 0, [(FULL, 0), (FULL, 0)], [zero] * 3)
        batch(mode, sigma(rng), [rotation(rng), rotation(rng)], [zero] * 3)

    # Random tones of every size, in each mode
    for mode in MODES:
        for _ in range(8):
            tones = [random_tone(rng, None) for _ in range(rng.randint(4, 24))]
            batch(mode, sigma(rng), [rotation(rng), rotation(rng)], tones)

    # Received QPSK pairs with noise, for SINRs in the middle of the range
    for mode in MODES:
        for noise in (4, 64, 1024):
            tones = []
            for _ in range(12):
                _, ha, hb = random_tone(rng, 13)
                h = [tuple(model.interpolate(mode, ha[b][layer], hb[b][layer] if mode != "single" else None)
                           for layer in range(2)) for b in range(4)]
                x = [(rng.choice((-1, 1)), rng.choice((-1, 1))) for _ in range(2)]
                y = []
                for b in range(4):
                    value = model.cadd(model.cmul(h[b][0], x[0]), model.cmul(h[b][1], x[1]))
                    value = (value[0] + rng.randint(-noise, noise), value[1] + rng.randint(-noise, noise))
                    y.append(tuple(max(LOW, min(FULL, part)) for part in value))
                tones.append((y, ha, hb))
            batch(mode, noise * noise * 2 // 3, [rotation(rng), rotation(rng)], tones)

    # Noise variance zero and full scale
    for sigma2 in (0, 0xFFFFFFFF, 1):
        for mode in MODES:
            tones = [random_tone(rng, None) for _ in range(10)]
            batch(mode, sigma2, [rotation(rng), rotation(rng)], tones)

    # Near-singular channels: layer 1 is layer 0, turned by 90 degrees or scaled, or nearly so
    for mode in MODES:
        tones = []
        for k in range(16):
            y, ha, hb = random_tone(rng, rng.randint(4, 16))
            for h in (ha, hb):
                for b in range(4):
                    i, q = h[b][0]
                    if k % 4 == 0:
                        h[b][1] = (i, q)
                    elif k % 4 == 1:
                        h[b][1] = (-q if q != LOW else FULL, i)
                    elif k % 4 == 2:
                        h[b][1] = (i // 2, q // 2)
                    else:
                        h[b][1] = (max(LOW, min(FULL, i + rng.randint(-1, 1))), q)
            tones.append((y, ha, hb))
        batch(mode, rng.choice((0, 0, 1, sigma(rng))), [rotation(rng), rotation(rng)], tones)

    # Full-scale values
    extremes = []
    for value in (LOW, FULL):
        for other in (LOW, FULL):
            y = [(value, other)] * 4
            h = [[(value, other), (other, value)] for _ in range(4)]
            extremes.append((y, h, [list(pair) for pair in h]))
    extremes.append(([(LOW, LOW)] * 4, [[(LOW, LOW), (LOW, LOW)] for _ in range(4)],
                     [[(FULL, FULL), (FULL, FULL)] for _ in range(4)]))
    for mode in MODES:
        for sigma2 in (0, 0xFFFFFFFF):
            batch(mode, sigma2, [(LOW, LOW), (FULL, LOW)], extremes)

    # Every seed index at both ends of its range: with H0 = 0 and H1 = k on beam 1,
    # a = sigma2 and d = sigma2 + k^2, so det = sigma2 (sigma2 + k^2)
    wanted = {}
    while len(wanted) < 128:
        s = rng.randint(1, 65535)
        k = rng.randint(0, int((65535 - s) ** 0.5))
        _, f = model.normalise(s * (s + k * k))
        low = f & 1023
        edge = 0 if low < 8 else 1 if low > 1015 else None
        if edge is not None:
            wanted.setdefault(((f >> 10) & 63, edge), (s, k))
    for (index, edge), (s, k) in sorted(wanted.items()):
        h0 = [(0, 0)] * 4
        h1 = [(0, 0), (k, 0), (0, 0), (0, 0)]
        y = [complex_value(rng, 16) for _ in range(4)]
        h = [[h0[b], h1[b]] for b in range(4)]
        batch("single", s, [rotation(rng), rotation(rng)], [(y, h, [list(pair) for pair in h])])

    # Tones in every second or third frame
    for mode in MODES:
        tones = [random_tone(rng, None) for _ in range(8)]
        batch(mode, sigma(rng), [rotation(rng), rotation(rng)], tones, spacing=[32, 64, 96])
    return result


def main(path):
    rng = random.Random(59)
    lines = []
    coverage = dict.fromkeys(("det clamped to 1", "zero denominator", "SINR strictly between 0 and 65535",
                              "block shift above 0", "saturated Xr"), 0)
    total = 0
    for mode, sigma2, rotations, tones, spacing in batches(rng):
        lines.append("batch {} {} {} {} {} {} {}".format(
            len(tones), mode, hexed(sigma2, 32),
            hexed(rotations[0][0], 16), hexed(rotations[0][1], 16),
            hexed(rotations[1][0], 16), hexed(rotations[1][1], 16)))
        for y, ha, hb in tones:
            gap = rng.choice(spacing) if spacing else 32
            lines.append("{} {}".format(gap, tone_line(MODES[mode], sigma2, rotations, y, ha, hb, coverage)))
            total += 1
    lines.append("end")
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")
    print(f"lane_vectors: {total} tones, " + ", ".join(f"{name} {value}" for name, value in coverage.items()))


if __name__ == "__main__":
    main(sys.argv[1] if len(sys.argv) > 1 else "build/lane/lane_vectors.txt")
