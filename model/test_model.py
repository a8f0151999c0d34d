"""Self-checks of the reference model, run as python3 model/test_model.py."""

import math
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model.evm_model import (ATAN, CONSTELLATION_ENERGY, RESET_TONES, SLICER, SLOT_TIMEOUT,
                             SYMBOL_TIMEOUT, Analyzer, Config, bitlen, cordic,
                             interpolate, nar, rdiv, recip, rnd, sat, trailer_beat, usat)
from model.stimulus import (make_slot, make_weights, qam, schedule, sigma2_for,
                            weight_beats)

failures = []


def check(name, passed, detail=""):
    print("%-4s %s%s" % ("ok" if passed else "FAIL", name, (": " + detail) if detail else ""))
    if not passed:
        failures.append(name)


# Number formats

check("rnd half-way and negative values",
      rnd(1, 1) == 1 and rnd(-1, 1) == -1 and rnd(3, 1) == 2 and rnd(-3, 1) == -2
      and rnd(5, 2) == 1 and rnd(6, 2) == 2 and rnd(-6, 2) == -2 and rnd(-5, 2) == -1
      and rnd(7, 0) == 7 and rnd(-3, -2) == -12 and rnd(0, 4) == 0)
check("sat, usat and nar limits",
      sat(32768, 16) == 32767 and sat(-32769, 16) == -32768 and sat(-32768, 16) == -32768
      and usat(-1, 16) == 0 and usat(65536, 16) == 65535 and nar(65535, 1, 16) == 32767
      and nar(-65537, 1, 16) == -32768)
check("rdiv and bitlen",
      rdiv(7, 2) == 4 and rdiv(-7, 2) == -4 and rdiv(5, 3) == 2 and rdiv(-4, 3) == -1
      and bitlen(0) == 0 and bitlen(1) == 1 and bitlen(1 << 16) == 17)

# Reciprocal

values = [1 << 16, (1 << 16) + 1, 70_000, 75_000, 3 << 15, 100_000, 120_000, (1 << 17) - 1]
errors = {f: abs(recip(f) - (1 << 33) / f) for f in values}
worst = max(errors, key=errors.get)
check("recip within 2 LSB of 2^33/f", errors[worst] <= 2,
      "worst f=%d r=%d error %.1f LSB" % (worst, recip(worst), errors[worst]))

# CORDIC and tables

angles = [0, 16384, 32768, 49152, 1000, 8192, 20000, 40000, 60000, 65535]
cordic_error = 0
for theta in angles:
    cs, sn = cordic(theta)
    turn = 2 * math.pi * theta / 65536
    cordic_error = max(cordic_error, abs(cs - 32767 * math.cos(turn)), abs(sn - 32767 * math.sin(turn)))
check("CORDIC within 3 LSB of cos and sin", cordic_error <= 3, "worst %.1f LSB" % cordic_error)
check("atan table equals the plan's",
      ATAN == tuple(round(2 ** 20 * math.atan(2.0 ** -i) / (2 * math.pi)) for i in range(16)))
check("slicer units from the constellation energy",
      all(SLICER[m][0] == round(4096 / math.sqrt(CONSTELLATION_ENERGY[m])) for m in SLICER))


# Slots

def run(cfg, cycles, weights, slot=3, trace=False, end=True):
    analyzer = Analyzer(trace=trace)
    for beat in weight_beats(weights):
        analyzer.weight_beat(*beat)
    analyzer.commit(cfg)
    for cycle, symbol, index, data in cycles:
        analyzer.tone(cycle, slot, symbol, index, data)
    if end:
        analyzer.advance(cycles[-1][0] + SLOT_TIMEOUT + 1)
    return analyzer


def nearest(value, modulation):
    bits = np.array(np.meshgrid(*[[0, 1]] * (2 * (modulation + 1)))).T.reshape(-1, 2 * (modulation + 1))
    points = qam(bits, modulation)
    return points[np.argmin(abs(points - value))]


rng = np.random.default_rng(7)
weights = make_weights(rng)
small = Config(alloc=0b1001_0110, modulation=3, sigma2=sigma2_for(40, weights),
               n_id=513, n_scid=1, first_rb=37, phase_gain=5215)
eq_per_slot = 10 * 12 * bin(small.alloc).count("1")

for modulation in range(4):
    cfg = Config(**{**small.__dict__, "modulation": modulation})
    truth = {}
    tones = make_slot(rng, cfg, 3, 40, 0.005, truth=truth)
    analyzer = run(cfg, schedule(tones, 500), weights)
    error = 0.0
    power = 0.0
    wrong = 0
    for eq in analyzer.eq:
        sent = truth[(eq["symbol"], eq["tone"])]
        for layer, key in enumerate(("l0", "l1")):
            got = complex(eq[key + "i"], eq[key + "q"]) / 4096
            error += abs(got - sent[layer]) ** 2
            power += abs(sent[layer]) ** 2
            wrong += nearest(got, modulation) != sent[layer]
    evm = math.sqrt(error / power)
    check("EVM at 40 dB, modulation %d" % modulation,
          len(analyzer.eq) == eq_per_slot and wrong == 0 and evm < 0.03,
          "EVM %.2f%%, %d wrong decisions, %d tones" % (100 * evm, wrong, len(analyzer.eq)))

# Phase loop pulls in a rotation that the DMRS does not show
qpsk = Config(**{**small.__dict__, "modulation": 0})
truth = {}
tones = make_slot(np.random.default_rng(11), qpsk, 3, 40, 0.03, truth=truth)
evms = []
for gain in (0, 5215):
    analyzer = run(Config(**{**qpsk.__dict__, "phase_gain": gain}), schedule(tones, 500), weights)
    last = [eq for eq in analyzer.eq if eq["symbol"] == 13]
    error = sum(abs(complex(eq["l0i"], eq["l0q"]) / 4096 - truth[(13, eq["tone"])][0]) ** 2 for eq in last)
    evms.append(math.sqrt(error / len(last)))
check("phase loop reduces the error of symbol 13", evms[1] < 0.3 * evms[0],
      "EVM %.2f%% without, %.2f%% with" % (100 * evms[0], 100 * evms[1]))

# A small slot behind a 64-RB slot reads the DMRS symbols of its own slot, as it does alone
full = Config(**{**small.__dict__, "alloc": (1 << 64) - 1})
handover = Config(**{**small.__dict__, "alloc": ((1 << 10) - 1) << 54, "modulation": 1})
stream = np.random.default_rng(13)
late = [tone for tone in make_slot(stream, full, 4, 40, 0.0) if tone[0] >= 9]
truth = {}
behind = schedule(late, 500, period=12_288)
following = schedule(make_slot(stream, handover, 5, 40, 0.005, truth=truth), behind[-1][0] + 16, period=2_048)
analyzer = Analyzer()
for beat in weight_beats(weights):
    analyzer.weight_beat(*beat)
analyzer.commit(full)
for cycle, symbol, index, data in behind:
    analyzer.tone(cycle, 4, symbol, index, data)
analyzer.commit(handover)
for cycle, symbol, index, data in following:
    analyzer.tone(cycle, 5, symbol, index, data)
analyzer.advance(following[-1][0] + SLOT_TIMEOUT + 1)
alone = run(handover, following, weights, slot=5)
kept = [eq for eq in analyzer.eq if eq["slot"] == 5]
wrong = sum(nearest(complex(eq["l%di" % l], eq["l%dq" % l]) / 4096, 1) != truth[(eq["symbol"], eq["tone"])][l]
            for eq in kept for l in range(2))
check("a 10-RB slot behind a 64-RB slot equalizes as it does alone",
      kept == alone.eq and len(kept) == 10 * 120 and wrong == 0,
      "%d tones, %d wrong decisions" % (len(kept), wrong))

# Missing tones of a data symbol and a wholly missing first symbol
tones = make_slot(rng, small, 3, 40, 0.0)
removed = {(1, 17), (1, 24)}
kept = [tone for tone in tones if tone[0] != 0 and (tone[0], tone[1]) not in removed]
analyzer = run(small, schedule(kept, 500), weights)
allocated = 12 * bin(small.alloc).count("1")
zeros = [eq for eq in analyzer.eq if eq["symbol"] == 0 or (eq["symbol"], eq["tone"]) in removed]
check("missing tones are counted and equalized from zero",
      analyzer.status["tones_missing"] == allocated + 2 and len(analyzer.eq) == eq_per_slot
      and len(zeros) == allocated + 2
      and all(eq[k] == 0 for eq in zeros for k in ("l0i", "l0q", "l1i", "l1q")),
      "tones_missing %d" % analyzer.status["tones_missing"])

# Lost DMRS symbol 5 discards symbols 3 and 4, and reads as zero for 6 and 7
for accepted, lost in ((15, True), (16, False)):
    symbol5 = [tone for tone in tones if tone[0] == 5][:accepted]
    kept = [tone for tone in tones if tone[0] != 5] + symbol5
    kept.sort(key=lambda tone: (tone[0], tone[1]))
    analyzer = run(small, schedule(kept, 500), weights, trace=True)
    symbols = sorted({eq["symbol"] for eq in analyzer.eq})
    if lost:
        t = analyzer.eq[-1]["tone"]
        h8 = analyzer.trace[(3, 8, 4 * (t // 4))]["H"]
        h6 = analyzer.trace[(3, 6, t)]["H"]
        zero_read = all(h6[b][l] == interpolate("near_a", (0, 0), h8[b][l]) for b in range(4) for l in range(2))
        passed = (symbols == [0, 1, 6, 7, 9, 10, 12, 13] and zero_read
                  and analyzer.status["symbols_discarded"] == 2)
    else:
        passed = symbols == [0, 1, 3, 4, 6, 7, 9, 10, 12, 13] and analyzer.status["symbols_discarded"] == 0
    passed = passed and analyzer.status["tones_missing"] == allocated - accepted
    check("DMRS symbol with %d accepted tones %s" % (accepted, "is lost" if lost else "is kept"), passed,
          "symbols %s, status %s" % (symbols, analyzer.status))

# With one RB a DMRS symbol is lost below 12 tones
single = Config(**{**small.__dict__, "alloc": 1 << 63})
lone = make_slot(rng, single, 3, 40, 0.0)
for accepted, lost in ((11, True), (12, False)):
    symbol5 = [tone for tone in lone if tone[0] == 5][:accepted]
    kept = sorted([tone for tone in lone if tone[0] != 5] + symbol5, key=lambda tone: (tone[0], tone[1]))
    analyzer = run(single, schedule(kept, 500, period=2_048), weights)
    symbols = sorted({eq["symbol"] for eq in analyzer.eq})
    expected = [0, 1, 6, 7, 9, 10, 12, 13] if lost else [0, 1, 3, 4, 6, 7, 9, 10, 12, 13]
    check("one-RB DMRS symbol with %d tones %s" % (accepted, "is lost" if lost else "is kept"),
          symbols == expected and analyzer.status["symbols_discarded"] == 2 * lost,
          "symbols %s, status %s" % (symbols, analyzer.status))

# A DMRS symbol whose 16th accepted tone follows a missing tone and comes late
late_rng = np.random.default_rng(19)


def late_dmrs(rbs, timing, period=4_096, without=()):
    """A slot of rbs at period cycles a symbol, DMRS symbol 5 reduced to (rank, offset) pairs."""
    cfg = Config(**{**small.__dict__, "alloc": sum(1 << rb for rb in rbs)})
    slot_tones = make_slot(late_rng, cfg, 3, 40, 0.0)
    timed = schedule([tone for tone in slot_tones if tone[0] != 5 and tone[0] not in without], 500, period=period)
    dmrs = [tone for tone in slot_tones if tone[0] == 5]
    timed += [(500 + 5 * period + offset, *dmrs[rank]) for rank, offset in timing]
    analyzer = run(cfg, sorted(timed), weights, trace=True)
    return analyzer, sorted({eq["symbol"] for eq in analyzer.eq})


def reads_zero(analyzer):
    t = analyzer.eq[-1]["tone"]
    h8 = analyzer.trace[(3, 8, 4 * (t // 4))]["H"]
    h6 = analyzer.trace[(3, 6, t)]["H"]
    return all(h6[b][l] == interpolate("near_a", (0, 0), h8[b][l]) for b in range(4) for l in range(2))


def late_check(name, rbs, timing, lost, period=4_096):
    analyzer, symbols = late_dmrs(rbs, timing, period)
    status = analyzer.status
    n = 12 * len(rbs)
    passed = (symbols == ([0, 1, 6, 7, 9, 10, 12, 13] if lost else [0, 1, 3, 4, 6, 7, 9, 10, 12, 13])
              and status["symbols_discarded"] == 2 * lost and (not lost or reads_zero(analyzer))
              and status["tones_accepted"] == 13 * n + len(timing) and status["tones_missing"] == n - len(timing))
    check("%s %s" % (name, "is lost" if lost else "is kept"), passed, "symbols %s, status %s" % (symbols, status))


# 64 RBs (T = 12,032): ranks 0 to 14 at 16 cycles, then rank 767
for offset, lost in ((12_032, False), (12_033, True)):
    late_check("64-RB DMRS symbol with rank 767 as its 16th tone {:,} cycles after its first".format(offset),
               range(64), [(rank, 16 * rank) for rank in range(15)] + [(767, offset)], lost, period=12_288)

# Ten RBs (T = 1,920): rank 15 missing, rank 16 as the 16th tone, then ranks 17 to 30
for offset, lost in ((1_920, False), (1_921, True)):
    late_check("10-RB DMRS symbol with rank 16 as its 16th tone {:,} cycles after its first".format(offset),
               range(30, 40), [(rank, 16 * rank) for rank in range(15)]
               + [(rank, offset + 16 * (rank - 16)) for rank in range(16, 31)], lost)

# One RB: its 12th tone may come at any time
late_check("one-RB DMRS symbol with its last tone 20,000 cycles after its first", [63],
           [(rank, 16 * rank) for rank in range(11)] + [(11, 20_000)], False, period=24_576)

# A DMRS symbol whose 16th accepted tone has rank 15 and comes late keeps its place, but when it
# closes with a missing tone, symbol 4 is discarded in place of the symbol
def late_start_check(name, rbs, timing, discarded, period=12_288, without=()):
    analyzer, symbols = late_dmrs(rbs, timing, period, without)
    status = analyzer.status
    n = 12 * len(rbs)
    first = min(eq["tone"] for eq in analyzer.eq)
    h5 = analyzer.trace[(3, 5, 4 * (first // 4))]["H"]
    h8 = analyzer.trace[(3, 8, 4 * (first // 4))]["H"]
    h6 = analyzer.trace[(3, 6, first)]["H"]
    kept_read = all(h6[b][l] == interpolate("near_a", h5[b][l], h8[b][l]) for b in range(4) for l in range(2))
    expected = [s for s in (0, 1, 3, 4, 6, 7, 9, 10, 12, 13) if not (discarded and s == 4)]
    passed = (symbols == expected and status["symbols_discarded"] == discarded and kept_read
              and (len(timing) == n or reads_zero(analyzer))
              and status["tones_accepted"] == (13 - len(without)) * n + len(timing)
              and status["tones_missing"] == (1 + len(without)) * n - len(timing))
    check("%s %s" % (name, "discards symbol 4" if discarded else "discards nothing"), passed,
          "symbols %s, status %s" % (symbols, status))


hole = [(rank, 16 * rank) for rank in range(15)]

# 64 RBs (T = 12,032): rank 15 at T, a cycle later and at 12,160, then nothing until symbol 6
for offset, discarded in ((12_032, 0), (12_033, 1), (12_160, 1)):
    late_start_check("64-RB DMRS symbol with rank 15 {:,} cycles after its first and no later tone".format(offset),
                     range(64), hole + [(15, offset)], discarded)

# The same symbol closed by its own time-out, and with symbol 4 left without tones
late_start_check("64-RB DMRS symbol with rank 15 late, closed by its time-out,", range(64),
                 hole + [(15, 12_160)], 1, period=SYMBOL_TIMEOUT + 3_000)
late_start_check("64-RB DMRS symbol with rank 15 late after a symbol 4 without tones", range(64),
                 hole + [(15, 12_160)], 1, without=(4,))

# 64 RBs: ranks 1 to 15 from 20,000 cycles, and nothing else
late_start_check("64-RB DMRS symbol with ranks 0 to 15 late", range(64),
                 [(0, 0)] + [(rank, 20_000 + 16 * rank) for rank in range(1, 16)], 1, period=24_576)

# Ranks 0 to 3 early and the rest at the peak rate up to the last cycle the symbol is open, all present
late_start_check("64-RB DMRS symbol with ranks 4 to 767 late and every tone present", range(64),
                 [(rank, 16 * rank) for rank in range(4)]
                 + [(rank, SYMBOL_TIMEOUT - 1 - 16 * (767 - rank)) for rank in range(4, 768)], 0,
                 period=SYMBOL_TIMEOUT + 16)

# Ten RBs (T = 1,920)
for offset, discarded in ((1_920, 0), (1_921, 1)):
    late_start_check("10-RB DMRS symbol with rank 15 {:,} cycles after its first and no later tone".format(offset),
                     range(30, 40), hole + [(15, offset)], discarded, period=4_096)

# A slot that ends while the symbol is open: symbol 3 leaves, symbol 4 is discarded
cfg = Config(**{**small.__dict__, "alloc": (1 << 64) - 1})
slot_tones = make_slot(late_rng, cfg, 3, 40, 0.0)
timed = schedule([tone for tone in slot_tones if tone[0] < 5], 500, period=12_288)
dmrs = [tone for tone in slot_tones if tone[0] == 5]
start = 500 + 5 * 12_288
timed += [(start + offset, *dmrs[rank]) for rank, offset in hole + [(15, 12_160)]]
analyzer = run(cfg, timed, weights, end=False)
analyzer.tone(start + 12_288, 4, 0, 0, slot_tones[0][2])
symbols = sorted({eq["symbol"] for eq in analyzer.eq})
status = analyzer.status
check("64-RB DMRS symbol with rank 15 late, closed by the slot's end, discards symbol 4",
      symbols == [0, 1, 3] and status["symbols_discarded"] == 1 and status["slots_cut"] == 1
      and len(analyzer.reports) == 1,
      "symbols %s, status %s" % (symbols, status))

# DMRS symbol 8 without tones discards symbols 6 and 7, and reads as zero for 9 and 10
kept = [tone for tone in tones if tone[0] != 8]
analyzer = run(small, schedule(kept, 500), weights, trace=True)
symbols = sorted({eq["symbol"] for eq in analyzer.eq})
t = analyzer.eq[-1]["tone"]
h11 = analyzer.trace[(3, 11, 4 * (t // 4))]["H"]
h9 = analyzer.trace[(3, 9, t)]["H"]
zero_read = all(h9[b][l] == interpolate("near_a", (0, 0), h11[b][l]) for b in range(4) for l in range(2))
check("DMRS symbol without tones discards the two symbols before it",
      symbols == [0, 1, 3, 4, 9, 10, 12, 13] and zero_read and analyzer.status["symbols_discarded"] == 2
      and analyzer.status["tones_missing"] == allocated,
      "symbols %s, status %s" % (symbols, analyzer.status))

# Slot timeout after symbol 3 discards it, since DMRS symbol 5 will not come
kept = [tone for tone in tones if tone[0] <= 3]
analyzer = run(small, schedule(kept, 500), weights)
symbols = sorted({eq["symbol"] for eq in analyzer.eq})
status = analyzer.status
check("slot timeout discards a symbol that waits for its DMRS",
      symbols == [0, 1] and status["symbols_discarded"] == 1 and status["slots_cut"] == 1
      and len(analyzer.reports) == 1 and status["tones_missing"] == 0,
      "symbols %s, status %s" % (symbols, status))

# Symbol timeout, rate check and order check
analyzer = run(small, [], weights, end=False)
first = [tone for tone in tones if tone[0] == 0]
analyzer.tone(1000, 3, 0, first[0][1], first[0][2])
analyzer.tone(1010, 3, 0, first[1][1], first[1][2])
analyzer.tone(1100, 3, 0, first[0][1], first[0][2])
analyzer.tone(1000 + SYMBOL_TIMEOUT, 3, 0, first[2][1], first[2][2])
analyzer.tone(1000 + SYMBOL_TIMEOUT + 100, 3, 21, 0, 0)
status = analyzer.status
check("symbol timeout, rate and order drops",
      status["tones_accepted"] == 1 and status["drop_order"] == 4 and status["tones_missing"] == allocated - 1,
      "status %s" % status)

# Report beats
analyzer = run(small, schedule(tones, 500), weights)
report = analyzer.reports[0]
rbs = [rb for rb in range(64) if (small.alloc >> rb) & 1]
order = [(rb, layer, kind) for rb in rbs for layer in range(2) for kind in range(3)]
fields = [((data >> 40) & 63, (data >> 46) & 1, data >> 62) for data, last in report[:-1]]
trailer = report[-1][0]
check("report order and trailer",
      fields == order and all(last == 0 for _, last in report[:-1]) and report[-1][1] == 1
      and trailer == (3 << 62) | (3 << 47) | 2 * len(rbs)
      and all((data >> 47) & 31 == 3 for data, _ in report)
      and analyzer.status["slots_cut"] == 0)

# Weight load framing
analyzer = Analyzer()
words = [(n + 1) * 0x0010_0200_3004_0050_0600_7008_0090_0A00_B00C_00D0_0E00_F001 % (1 << 192) for n in range(3)]
beats = weight_beats(words, start=254)
analyzer.weight_beat(5, 0, 0)
for beat in beats[:5]:
    analyzer.weight_beat(*beat)
for beat in beats:
    analyzer.weight_beat(*beat)
analyzer.weight_beat(9, 0, 1)
analyzer.weight_beat(10, 1, 0)
analyzer.weight_beat(11, 0, 0)
analyzer.weight_beat(12, 0, 1)
analyzer.weight_beat(20, 1, 1)
analyzer.weight_beat(13, 0, 0)
known = [n for n in range(256) if analyzer.word_known[n]]
check("weight load framing",
      analyzer.words[254] == words[0] and analyzer.words[255] == words[1] and analyzer.words[0] == words[2]
      and known == [0, 254, 255] and analyzer.status["weight_errors"] == 5 and not analyzer.weights_known,
      "known %s, weight_errors %d" % (known, analyzer.status["weight_errors"]))

# Core reset loses weights and status, and resends the committed set
analyzer.commit(small)
analyzer.apb_reset()
analyzer.core_reset(900_000)
check("resets", analyzer.status["weight_errors"] == 0 and not any(analyzer.word_known)
      and analyzer.core_config == Config())

# Tones are ignored, uncounted, until RESET_TONES cycles after the core reset ends
analyzer.commit(small)
analyzer.core_reset(1_000_000)
analyzer.tone(1_000_000 + RESET_TONES - 1, 3, 0, 0, 0)
ignored = dict(analyzer.status)
analyzer.tone(1_000_000 + RESET_TONES, 3, 0, 0, 0)
check("tones after a core reset",
      sum(ignored.values()) == 0 and analyzer.slot is not None and analyzer.slot.tag == 3,
      "status %s" % ignored)

# Reports held back by report_ready

def held_reports(plans, symbols=14):
    """One-RB slots, (tag, rb) each, sent with report_ready low, which rises after the last one ends."""
    analyzer = Analyzer()
    for beat in weight_beats(weights):
        analyzer.weight_beat(*beat)
    analyzer.report_ready = False
    cycle = 500
    for tag, rb in plans:
        cfg = Config(**{**small.__dict__, "alloc": 1 << rb})
        analyzer.commit(cfg)
        tones = [tone for tone in make_slot(rng, cfg, tag, 40, 0.0) if tone[0] < symbols]
        timed = schedule(tones, cycle, period=2_048)
        for when, symbol, index, data in timed:
            analyzer.tone(when, tag, symbol, index, data)
        cycle = timed[-1][0] + 4_000
    analyzer.advance(cycle + SLOT_TIMEOUT)
    leaving = len(analyzer.reports)
    analyzer.report_ready = True
    return analyzer, leaving


def shape(report):
    """Tag, entries sent and truncated flag from the trailer."""
    trailer = report[-1][0]
    return (trailer >> 47) & 31, trailer & 511, (trailer >> 9) & 1


analyzer, leaving = held_reports([(7, 8), (8, 29), (9, 50)])
shapes = [shape(report) for report in analyzer.reports]
check("a third report cuts the waiting one down to its trailer",
      leaving == 0 and shapes == [(7, 2, 0), (8, 0, 1), (9, 2, 0)] and len(analyzer.reports[1]) == 1
      and analyzer.reports[1][0] == (trailer_beat(8, True, 0), 1) and analyzer.report_dropped,
      "reports %s, %d before report_ready rose" % (shapes, leaving))

analyzer, _ = held_reports([(7, 29), (8, 29), (9, 29)])
shapes = [shape(report) for report in analyzer.reports]
first = [((data >> 40) & 63, (data >> 46) & 1, data >> 62) for data, _ in analyzer.reports[0][:-1]]
check("updates of the same RB cut the report on the port after its first entry",
      shapes == [(7, 1, 1), (8, 0, 1), (9, 2, 0)] and first == [(29, 0, 0), (29, 0, 1), (29, 0, 2)]
      and analyzer.report_dropped,
      "reports %s" % shapes)

# Twenty slots: one report on the port, 16 trailers, two trailers lost and the last report waiting
analyzer, _ = held_reports([(tag, 3 * tag) for tag in range(20)], symbols=3)
shapes = [shape(report) for report in analyzer.reports]
expected = [(0, 2, 0)] + [(tag, 0, 1) for tag in range(1, 17)] + [(19, 2, 0)]
check("at most 16 trailers of cut reports queue, later ones are lost",
      shapes == expected and analyzer.report_dropped and analyzer.status["slots_cut"] == 20,
      "reports %s" % shapes)

if failures:
    print("%d of the checks failed" % len(failures))
    sys.exit(1)
print("all checks passed")
