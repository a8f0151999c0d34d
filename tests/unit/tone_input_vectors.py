"""Writes the tone input bench vectors: tones at the port and the model's events."""

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import evm_model as model  # noqa: E402


def hexed(value, bits):
    return format(value & ((1 << bits) - 1), "0{}x".format((bits + 3) // 4))


class Recorder(model.Analyzer):
    """The model with its symbol events recorded in the order they happen."""

    def __init__(self):
        super().__init__()
        self.events = []
        self.accepted = []
        self.grid_last = 1
        self.estimate_last = 1

    def _reset_core(self):
        super()._reset_core()
        self.grid_last = 1
        self.estimate_last = 1

    def _start(self, slot, symbol):
        if getattr(symbol, "started", False):
            return
        symbol.started = True
        symbol.confirmed = False
        symbol.empty = not symbol.beams

        # A symbol without tones takes no slot, so its bank means nothing
        if symbol.empty:
            symbol.bank = 0
        elif symbol.number in model.DMRS_SYMBOLS:
            self.estimate_last ^= 1
            symbol.bank = self.estimate_last
        else:
            self.grid_last ^= 1
            symbol.bank = self.grid_last
        self.events.append(("S", slot.tag, symbol.number, slot.copy, symbol.bank, 0, 0, int(symbol.empty)))

    def _confirm(self, slot, symbol):
        needed = min(model.LOST_DMRS_TONES, len(slot.tones))
        if symbol.number in model.DMRS_SYMBOLS and not symbol.confirmed and len(symbol.beams) >= needed:
            symbol.confirmed = True
            self.events.append(("F", slot.tag, symbol.number, slot.copy, symbol.bank, 0, 0, 0))

    def _close(self, slot, symbol):
        self._start(slot, symbol)
        self._confirm(slot, symbol)
        super()._close(slot, symbol)
        self.events.append(("C", slot.tag, symbol.number, slot.copy, symbol.bank,
                            len(symbol.beams), int(symbol.lost), int(symbol.empty)))

    def _end_slot(self, cut):
        slot = self.slot
        if slot.open_symbol is not None:
            self._close(slot, slot.open_symbol)
        super()._end_slot(cut)
        self.events.append(("E", slot.tag, 0, slot.copy, 0, 0, int(cut), 0))

    def tone(self, cycle, slot, symbol, index, data192):
        accepted = self.status["tones_accepted"]
        super().tone(cycle, slot, symbol, index, data192)
        if self.status["tones_accepted"] != accepted:
            current = self.slot
            if current is None or current.tag != slot or symbol not in current.symbols:
                current = self._last_slot
            target = current.symbols[symbol]
            self._start(current, target)
            alloc = current.config.alloc
            rank = 12 * bin(alloc & ((1 << (index // 12)) - 1)).count("1") + index % 12
            points = 3 * bin(alloc).count("1")
            self.accepted.append((slot, symbol, index, current.copy, target.bank, rank, points, data192))
            self._confirm(current, target)

    def _open_slot(self, tag, cycle):
        super()._open_slot(tag, cycle)
        self._last_slot = self.slot


def main(path):
    rng = random.Random(3)
    recorder = Recorder()
    lines = []
    cycle = 100

    def config(alloc, first_rb=0):
        nonlocal cycle
        recorder.commit(model.Config(alloc=alloc, first_rb=first_rb))
        lines.append("C {} {} {}".format(cycle, hexed(alloc, 64), first_rb))
        cycle += 8

    def tone(slot, symbol, index, gap=16, ignored=False):
        nonlocal cycle
        data = rng.getrandbits(192)
        if not ignored:
            recorder.tone(cycle, slot, symbol, index, data)
        lines.append("T {} {} {} {} {}".format(cycle, slot, symbol, index, hexed(data, 192)))
        cycle += gap

    def symbol_tones(slot, symbol, alloc, keep=1.0, gap=16):
        for rb in range(64):
            if (alloc >> rb) & 1:
                for i in range(12):
                    if rng.random() < keep:
                        tone(slot, symbol, 12 * rb + i, gap)

    def counts():
        status = recorder.status
        return "{} {} {} {} {}".format(status["tones_accepted"], status["drop_unallocated"],
                                       status["drop_order"], status["tones_missing"],
                                       status["slots_cut"])

    # The bench holds rst_n low for six cycles. The model counts from the
    # port's release, two cycles ahead of the synchronized rst_n here, and its
    # two cycles at the bound (60 and 61 after rst_n rises) get no tones.
    def reset():
        nonlocal cycle
        recorder.advance(cycle)
        lines.append("R {} {}".format(cycle, counts()))
        cycle += 6
        recorder.core_reset(cycle - 2)
        for offset in (0, 1, 2, 3, 31, 59):
            recorder.tone(cycle + offset, 0, 0, offset, 0)
            lines.append("T {} 0 0 {} {}".format(cycle + offset, offset, hexed(0, 192)))
        cycle += 62

    # A clean slot with two RBs, every symbol
    alloc = (1 << 3) | (1 << 40)
    config(alloc, 17)
    for s in range(14):
        symbol_tones(1, s, alloc)
    cycle += 200

    # Wide allocation, symbols missing at the start and in the middle
    alloc = (1 << 64) - 1 - (1 << 5)
    config(alloc)
    for s in (2, 3, 9):
        symbol_tones(2, s, alloc, keep=0.15, gap=rng.choice((16, 17, 20)))
    # A new slot tag cuts the slot
    config(0b1011)
    for s in (0, 1, 2):
        symbol_tones(3, s, 0b1011)
    # Breaches: too early, out of range, unallocated, out of order
    tone(3, 5, 0, gap=3)
    tone(3, 5, 1, gap=16)
    tone(3, 5, 1, gap=16)
    tone(3, 5, 0, gap=16)
    tone(3, 4, 30, gap=16)
    tone(3, 5, 20, gap=16)
    tone(21, 5, 20, gap=16)
    tone(3, 14, 20, gap=16)
    tone(3, 5, 800, gap=16)
    tone(3, 5, 13, gap=16)
    tone(3, 5, 14, gap=5)
    tone(3, 5, 15, gap=16)
    # Symbol timeout, then a later symbol of the same slot
    tone(3, 6, 0, gap=25_010)
    tone(3, 6, 1, gap=16)
    tone(3, 7, 2, gap=16)
    # Slot timeout, then the same tag again
    cycle += 80_000
    tone(3, 7, 3, gap=16)
    tone(3, 8, 3, gap=16)
    cycle += 100

    # Symbol 13 closes the slot; a tone of the same tag opens another
    config(1 << 63)
    for s in range(11, 14):
        symbol_tones(4, s, 1 << 63)
    tone(4, 13, 757, gap=16)
    tone(4, 0, 760, gap=16)
    cycle += 30

    # Symbol 13 that times out ends its slot uncut; the same tag then opens another
    config(1 << 62)
    tone(9, 12, 744, gap=16)
    tone(9, 13, 744, gap=16)
    tone(9, 13, 745, gap=25_010)
    tone(9, 0, 744, gap=16)
    cycle += 30

    # Opening tone of an unallocated RB, then the slot's tones
    config(1 << 1)
    tone(5, 0, 0, gap=16)
    symbol_tones(5, 0, 1 << 1)
    symbol_tones(5, 2, 1 << 1, keep=0.5)
    reset()

    # First tone past the ignored span, on the RB of the set sent again
    tone(0, 0, 12)

    # After reset: slots at random with random breaches
    for slot in range(6, 14):
        alloc = rng.getrandbits(64) & rng.getrandbits(64) & rng.getrandbits(64)
        config(alloc, rng.randrange(512))
        symbols = sorted(rng.sample(range(14), rng.randint(1, 5)))
        for s in symbols:
            symbol_tones(slot % 20, s, alloc, keep=rng.choice((1.0, 0.9, 0.3)),
                         gap=rng.choice((16, 16, 18)))
            if rng.random() < 0.3:
                tone(slot % 20, s, rng.randrange(768), gap=rng.choice((4, 16)))

    # Random walk over slots, symbols and tones with every kind of breach
    alloc = rng.getrandbits(64) | 1
    config(alloc, 5)
    slot, symbol, index = 14, 0, 0
    for _ in range(1500):
        choice = rng.random()
        if choice < 0.75:
            index += rng.choice((1, 1, 1, 2, 12))
        elif choice < 0.85:
            symbol += rng.randint(1, 8)
            index = rng.randrange(40)
        elif choice < 0.9:
            slot = (slot + 1) % 22
            symbol = rng.randrange(14)
            index = rng.randrange(768)
        else:
            index -= rng.randint(0, 5)
        if index >= 768 or symbol >= 15:
            symbol, index = (symbol + 1) % 15, 0
        gap = rng.choice((16, 16, 16, 16, 17, 30, 3, 15))
        if rng.random() < 0.004:
            gap = rng.choice((25_000, 24_990, 75_820, 75_800))
        tone(slot, max(symbol, 0), max(index, 0), gap=gap)

    # Everything closes by timeout
    cycle += 80_000
    recorder.advance(cycle)
    lines.append("D {}".format(cycle))

    for item in recorder.accepted:
        lines.append("A {} {} {} {} {} {} {} {}".format(*item[:7], hexed(item[7], 192)))
    for item in recorder.events:
        lines.append("V {} {} {} {} {} {} {} {}".format(*item))
    lines.append("S {}".format(counts()))
    Path(path).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main(sys.argv[1])
