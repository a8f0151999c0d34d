"""Writes the measurement bench vectors (tones, phase sums, reports) from the reference model."""

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import evm_model as model  # noqa: E402

MASK40 = (1 << 40) - 1


def part(rng, modulation):
    u, lmax = model.SLICER[modulation]
    kind = rng.randrange(10)
    if kind == 0:
        return rng.choice([-32768, 32767, 0, -1, 2 * u, -2 * u, 2 * u - 1])
    if kind == 1:
        return rng.randrange(-32768, 32768)
    level = rng.randrange(-lmax, lmax + 1, 2)
    return max(-32768, min(32767, level * u + rng.randrange(-u, u + 1)))


def packed(xr):
    return ((xr[1] & 0xFFFF) << 16) | (xr[0] & 0xFFFF)


def main(path):
    rng = random.Random(11)
    lines = []
    slots = []

    # Slot list: tag, allocation, modulation, data symbols, stalled readout
    for index in range(24):
        if index == 3:
            alloc = (1 << 64) - 1
        else:
            alloc = 0
            for _ in range(rng.randrange(1, 8)):
                alloc |= 1 << rng.randrange(64)
        symbols = rng.randrange(1, 4)
        if index == 7:
            symbols = 0
        slots.append([index % 20, alloc, rng.randrange(4), symbols, 0, False])

    def rbs_of(*numbers):
        return sum(1 << rb for rb in numbers)

    # An update of the next slot cuts a report only on an RB still to be read.
    # Slot 10's readout waits on its first entry, RB 5, into slot 11's first
    # symbol, which updates RB 5, so the report ends after that entry.
    slots[10][1] = rbs_of(5, 20, 40)
    slots[11][1] = rbs_of(5, 30)
    slots[10][4] = 1
    slots[10][5] = True

    # Slot 17's readout waits into slot 19. Slot 18 updates RB 16, which cuts
    # it after its first entry, and slot 19 updates RB 30 while slot 18's
    # report still waits, which cuts that one before any entry.
    slots[17][1] = rbs_of(16, 58, 61)
    slots[18][1] = rbs_of(16, 30)
    slots[19][1] = rbs_of(30, 45)
    slots[17][4] = slots[18][3] + 1
    slots[17][5] = True
    slots[18][5] = True

    # Slot 20's readout waits into slot 22, and neither slot 21 nor 22 touches
    # its RBs, so it is sent whole. Slot 22 updates RB 40 while slot 21's
    # report waits, which cuts that one before any entry.
    slots[20][1] = rbs_of(2, 3)
    slots[21][1] = rbs_of(40, 41)
    slots[22][1] = rbs_of(40, 50)
    slots[20][4] = slots[21][3] + 1
    slots[21][5] = True

    for tag, alloc, modulation, symbols, stalled, cut in slots:
        rbs = [rb for rb in range(64) if (alloc >> rb) & 1]
        accumulators = {}
        lines.append("S {:x} {:016x} {:x} {:x}".format(tag, alloc, modulation, int(stalled)))
        for _ in range(symbols):
            sum_pi = [0, 0]
            sum_dd = [0, 0]
            tones = [12 * rb + i for rb in rbs for i in range(12)]
            rb_sums = {}
            for t in tones:
                xr = [(part(rng, modulation), part(rng, modulation)) for _ in range(2)]
                decisions = [model.slice_tone(xr[layer], modulation) for layer in range(2)]
                sums = rb_sums.setdefault(t // 12, [[0, 0, 0], [0, 0, 0]])
                for layer in range(2):
                    sums[layer][0] += decisions[layer]["err"]
                    sums[layer][1] += decisions[layer]["sig"]
                    sums[layer][2] += decisions[layer]["cross"]
                    sum_pi[layer] += decisions[layer]["pi"]
                    sum_dd[layer] += decisions[layer]["sig"]
                lines.append("T {:03x} {:08x} {:08x} {:x} {:x}".format(
                    t, packed(xr[0]), packed(xr[1]), int(t % 12 == 11), int(t == tones[-1])))
            for rb, sums in rb_sums.items():
                accumulators[rb] = model.accumulate(accumulators.get(rb), sums)
            lines.append("P {:010x} {:010x} {:010x} {:010x}".format(
                sum_pi[0] & MASK40, sum_dd[0] & MASK40, sum_pi[1] & MASK40, sum_dd[1] & MASK40))
        if accumulators:
            beats = []
            for rb in rbs:
                word = accumulators.get(rb, [0] * 6)
                for layer in range(2):
                    for kind in range(3):
                        beats.append(model.entry_beat(kind, tag, layer, rb, word[3 * layer + kind]))
            beats.append(model.trailer_beat(tag, False, 2 * len(rbs)))
            lines.append("R {:x} ".format(int(cut)) + " ".join("{:016x}".format(b) for b in beats))
        lines.append("D")

    Path(path).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main(sys.argv[1])
