"""Writes the phase tracker bench vectors from the reference model."""

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import evm_model as model  # noqa: E402


def hexed(value, bits):
    return format(value & ((1 << bits) - 1), "0{}x".format((bits + 3) // 4))


def main(path):
    rng = random.Random(7)
    lines = []
    theta = [0, 0]

    # Reset line carries the model's cs and sn for theta = 0
    def reset():
        theta[0] = theta[1] = 0
        cs, sn = model.cordic(0)
        lines.append("1 " + " ".join([hexed(0, 40)] * 4) + " 0000 "
                     + " ".join(hexed(v, 16) for v in (cs, sn, cs, sn)))

    def update(sums, gain):
        expected = []
        for layer in range(2):
            sum_pi, sum_dd = sums[layer]
            theta[layer], _ = model.phase_update(theta[layer], sum_pi, sum_dd, gain)
            expected += model.cordic(theta[layer])
        fields = [hexed(sums[0][0], 40), hexed(sums[0][1], 40),
                  hexed(sums[1][0], 40), hexed(sums[1][1], 40), hexed(gain, 16)]
        lines.append("0 " + " ".join(fields) + " " + " ".join(hexed(v, 16) for v in expected))

    reset()

    # Every theta once: a step of exactly one on layer 0, backwards on layer 1
    for _ in range(1 << 16):
        update(((1, 1), (-1, 1)), 1)

    # Random sums, gains and the edges of the divider
    limit = (1 << 39) - 1
    specials = [0, 1, -1, limit, -limit - 1, 12345, -(1 << 25)]
    for index in range(20000):
        if index % 5000 == 0:
            reset()
        sums = []
        for _ in range(2):
            kind = rng.randrange(4)
            if kind == 0:
                sum_pi = rng.choice(specials)
                sum_dd = rng.choice([0, -5, 1, limit, rng.randrange(1, 1 << 20)])
            elif kind == 1:
                sum_dd = rng.randrange(1, 1 << rng.randrange(1, 40))
                sum_pi = rng.randrange(-min(4 * sum_dd, limit), min(4 * sum_dd, limit) + 1)
            elif kind == 2:
                sum_dd = rng.randrange(1, 1 << rng.randrange(1, 40))
                sum_pi = rng.randrange(-limit - 1, limit + 1)
            else:
                sum_dd = rng.randrange(1, 1 << 36)
                sum_pi = rng.randrange(-(sum_dd >> 8), (sum_dd >> 8) + 1)
            sums.append((sum_pi, sum_dd))
        gain = rng.choice([0, 1, 5215, 10430, 65535, rng.randrange(1 << 16)])
        update(sums, gain)

    Path(path).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main(sys.argv[1])
