"""Bit-exact reference model of the uplink beam-domain EVM and SINR analyzer."""

from dataclasses import dataclass
from functools import lru_cache

TONES = 768
POINTS = 192
RBS = 64
BEAMS = 4
STREAMS = 8
WORDS = 256
SLOT_TAGS = 20
SYMBOLS = 14
DMRS_SYMBOLS = (2, 5, 8, 11)
DATA_SYMBOLS = (0, 1, 3, 4, 6, 7, 9, 10, 12, 13)
TONE_SPACING = 16
SYMBOL_SPACING = 2048
SYMBOL_TIMEOUT = 25_000
SLOT_TIMEOUT = 75_814
LOST_DMRS_TONES = 16
COUNTER_MAX = 65535
QUEUED_TRAILERS = 16

# A DMRS symbol is also lost when its 16th accepted tone follows a missing tone and comes more than
# late_limit(n) cycles after its first accepted tone. When that tone comes as late but has rank 15,
# the symbol is kept, and if it then closes with a missing tone the data symbol just before it is
# discarded instead.
LATE_DMRS_MARGIN = 256

# After a core reset, tones are checked from this many cycles after the cycle in which rst_n rises
RESET_TONES = 64
ZERO = (0, 0)

# DMRS symbols and interpolation mode of each data symbol
CHANNEL = {
    0: (2, None, "single"),
    1: (2, None, "single"),
    3: (2, 5, "near_a"),
    4: (2, 5, "near_b"),
    6: (5, 8, "near_a"),
    7: (5, 8, "near_b"),
    9: (8, 11, "near_a"),
    10: (8, 11, "near_b"),
    12: (11, None, "single"),
    13: (11, None, "single"),
}

# The later DMRS symbol that a data symbol has to wait for
WAITS_FOR = {0: 2, 1: 2, 3: 5, 4: 5, 6: 8, 7: 8, 9: 11, 10: 11, 12: None, 13: None}

# Slicer unit and largest level per modulation
SLICER = {0: (2896, 1), 1: (1295, 3), 2: (632, 7), 3: (314, 15)}

# Mean energy of the unnormalised constellations of TS 38.211 section 5.1
CONSTELLATION_ENERGY = {0: 2, 1: 10, 2: 42, 3: 170}

ATAN = (131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
        652, 326, 163, 81, 41, 20, 10, 5)

CORDIC_START = 19898
INTERPOLATION_THIRD = 21845


# Number formats

def rnd(x, n):
    if n <= 0:
        return x << -n
    magnitude = (abs(x) + (1 << (n - 1))) >> n
    return magnitude if x >= 0 else -magnitude


def sat(x, w):
    return max(-(1 << (w - 1)), min((1 << (w - 1)) - 1, x))


def usat(x, w):
    return max(0, min((1 << w) - 1, x))


def nar(x, n, w):
    return sat(rnd(x, n), w)


def bitlen(x):
    assert x >= 0
    return x.bit_length()


def rdiv(a, b):
    assert b > 0
    quotient = (2 * abs(a) + b) // (2 * b)
    return quotient if a >= 0 else -quotient


# Complex values as (I, Q)

def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def csub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def cscale(k, a):
    return (k * a[0], k * a[1])


def cnar(a, n, w):
    return (nar(a[0], n, w), nar(a[1], n, w))


def norm(a):
    return a[0] * a[0] + a[1] * a[1]


# Port fields

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack_samples(data192):
    return [(signed(data192 >> (24 * s), 12), signed(data192 >> (24 * s + 12), 12))
            for s in range(STREAMS)]


def pack_samples(samples):
    word = 0
    for s, (i, q) in enumerate(samples):
        word |= (i & 0xFFF) << (24 * s)
        word |= (q & 0xFFF) << (24 * s + 12)
    return word


# Combiner

@lru_cache(maxsize=1024)
def _weights(word):
    return unpack_samples(word)


def combine(words, data192):
    """Beams of one tone from the four beam words of its RB."""
    x = unpack_samples(data192)
    beams = []
    for word in words:
        w = _weights(word)
        acc = ZERO
        for s in range(STREAMS):
            acc = cadd(acc, cmul(w[s], x[s]))
        beams.append(cnar(acc, 11, 16))
    return beams


# Gold sequence and DMRS values

@lru_cache(maxsize=256)
def _gold(c_init, n):
    length = n + 1600
    x1 = [0] * (length + 31)
    x2 = [0] * (length + 31)
    x1[0] = 1
    for i in range(31):
        x2[i] = (c_init >> i) & 1
    for i in range(length):
        x1[i + 31] = x1[i + 3] ^ x1[i]
        x2[i + 31] = x2[i + 3] ^ x2[i + 2] ^ x2[i + 1] ^ x2[i]
    return tuple(x1[i + 1600] ^ x2[i + 1600] for i in range(n))


def gold_bits(c_init, n):
    return list(_gold(c_init, n))


def dmrs_init(slot, symbol, n_id, n_scid):
    return ((1 << 17) * (14 * slot + symbol + 1) * (2 * n_id + 1) + 2 * n_id + n_scid) % (1 << 31)


def dmrs_values(slot, symbol, n_id, n_scid, first_rb):
    """g(t) for every tone t of the slice (only even tones are used)."""
    base = 12 * first_rb
    bits = _gold(dmrs_init(slot, symbol, n_id, n_scid), base + TONES + 1)
    return [(1 - 2 * bits[base + t], 1 - 2 * bits[base + t + 1]) for t in range(TONES)]


# Despreading

def despread(y_even, y_odd, g_even, g_odd):
    """One point from the beams of tones 4m and 4m+2 and their DMRS values."""
    z0 = [cmul(y, conj(g_even)) for y in y_even]
    z1 = [cmul(y, conj(g_odd)) for y in y_odd]
    estimates = [(cnar(cadd(z0[b], z1[b]), 2, 16), cnar(csub(z0[b], z1[b]), 2, 16))
                 for b in range(BEAMS)]
    return z0, z1, estimates


# Tone lane

def interpolate(mode, ha, hb):
    if mode == "single":
        return ha
    if mode == "near_a":
        total = cadd(cscale(2, ha), hb)
    else:
        total = cadd(ha, cscale(2, hb))
    return cnar(cscale(INTERPOLATION_THIRD, total), 16, 16)


def gram(h, y):
    A = sum(norm(h[b][0]) for b in range(BEAMS))
    D = sum(norm(h[b][1]) for b in range(BEAMS))
    C = ZERO
    M0 = ZERO
    M1 = ZERO
    for b in range(BEAMS):
        C = cadd(C, cmul(conj(h[b][0]), h[b][1]))
        M0 = cadd(M0, cmul(conj(h[b][0]), y[b]))
        M1 = cadd(M1, cmul(conj(h[b][1]), y[b]))
    return A, D, C, M0, M1


def block_scale(A, D, C, M0, M1, sigma2):
    A_reg = A + sigma2
    D_reg = D + sigma2
    sh = max(0, bitlen(max(A_reg, D_reg)) - 16)
    a = usat(rnd(A_reg, sh), 16)
    d = usat(rnd(D_reg, sh), 16)
    c = cnar(C, sh, 17)
    s2 = usat(rnd(sigma2, sh), 16)
    m0 = cnar(M0, sh, 18)
    m1 = cnar(M1, sh, 18)
    return sh, a, d, c, s2, m0, m1


def determinant(a, d, c):
    det = a * d - c[0] * c[0] - c[1] * c[1]
    return max(det, 1)


def normalise(value):
    """(p, f) of a positive value, with 2^16 <= f < 2^17."""
    p = bitlen(value)
    if p <= 17:
        return p, value << (17 - p)
    return p, usat(rnd(value, p - 17), 17)


SEED = tuple(min((1 << 17) - 1, rdiv(1 << 33, (1 << 16) + 1024 * i + 512)) for i in range(64))


def recip(f):
    r = SEED[(f >> 10) & 63]
    for _ in range(2):
        g = nar((1 << 34) - f * r, 17, 18)
        r = usat(rnd(r * g, 16), 17)
    return r


def adjugate(a, d, c, m0, m1):
    u0 = csub(cscale(d, m0), cmul(c, m1))
    u1 = csub(cscale(a, m1), cmul(conj(c), m0))
    return u0, u1


def scale(u, p, r):
    q = p - 15
    narrowed = cnar(u, q, 18)
    return cnar(cscale(r, narrowed), 19, 16)


def sinr(den, p, f):
    """SINR of one layer from its denominator and the normalised determinant."""
    if den == 0:
        return 65535, None, None, None
    p_l, f_l = normalise(den)
    r_l = recip(f_l)
    v = f * r_l
    k = 29 + p_l - p
    if k <= 0:
        return 65535, p_l, f_l, r_l
    return usat(rnd(v, k) - 16, 16), p_l, f_l, r_l


def derotate(x, cs, sn):
    return (nar(x[0] * cs + x[1] * sn, 15, 16), nar(x[1] * cs - x[0] * sn, 15, 16))


def lane(y, h, sigma2, rotation):
    """Every value of the lane for one tone.

    y holds the four beams, h per beam the pair (H_b0, H_b1) after
    interpolation, rotation per layer the pair (cs, sn).
    """
    A, D, C, M0, M1 = gram(h, y)
    sh, a, d, c, s2, m0, m1 = block_scale(A, D, C, M0, M1, sigma2)
    det = determinant(a, d, c)
    p, f = normalise(det)
    r = recip(f)
    u0, u1 = adjugate(a, d, c, m0, m1)
    X = [scale(u0, p, r), scale(u1, p, r)]
    den = [s2 * d, s2 * a]
    results = [sinr(den[layer], p, f) for layer in range(2)]
    Xr = [derotate(X[layer], *rotation[layer]) for layer in range(2)]
    return {
        "H": h, "A": A, "D": D, "C": C, "M0": M0, "M1": M1,
        "sh": sh, "a": a, "d": d, "c": c, "s2": s2, "m0": m0, "m1": m1,
        "det": det, "p": p, "f": f, "r": r, "u0": u0, "u1": u1, "X": X,
        "den0": den[0], "den1": den[1],
        "p_l": [result[1] for result in results],
        "f_l": [result[2] for result in results],
        "r_l": [result[3] for result in results],
        "sinr": [result[0] for result in results],
        "cs": [rotation[0][0], rotation[1][0]],
        "sn": [rotation[0][1], rotation[1][1]],
        "Xr": Xr,
    }


# Common phase

def cordic(theta):
    quadrant = theta >> 14
    z = (theta & 16383) * 16
    x = CORDIC_START
    y = 0
    for i in range(16):
        if z >= 0:
            x, y, z = x - rnd(y, i), y + rnd(x, i), z - ATAN[i]
        else:
            x, y, z = x + rnd(y, i), y - rnd(x, i), z + ATAN[i]
    cx = sat(x, 16)
    cy = sat(y, 16)

    # Negation is a narrowing too, so -(-32768) gives 32767
    if quadrant == 0:
        return cx, cy
    if quadrant == 1:
        return sat(-cy, 16), cx
    if quadrant == 2:
        return sat(-cx, 16), sat(-cy, 16)
    return cy, sat(-cx, 16)


def phase_update(theta, sum_pi, sum_dd, phase_gain):
    """New theta and dq (None when sum_dd is not positive)."""
    if sum_dd <= 0:
        return theta, None
    dq = sat(rdiv(sum_pi * (1 << 14), sum_dd), 16)
    theta = (theta + nar(dq * phase_gain, 14, 16)) % (1 << 16)
    return theta, dq


# Measurement

def slice_part(v, modulation):
    u, lmax = SLICER[modulation]
    level = max(-lmax, min(lmax, 2 * (v // (2 * u)) + 1))
    d = level * u
    return d, v - d


def slice_tone(xr, modulation):
    """Decision d, error e and the four per-tone products of one layer."""
    d_i, e_i = slice_part(xr[0], modulation)
    d_q, e_q = slice_part(xr[1], modulation)
    return {
        "d": (d_i, d_q),
        "e": (e_i, e_q),
        "err": e_i * e_i + e_q * e_q,
        "sig": d_i * d_i + d_q * d_q,
        "cross": e_i * d_i + e_q * d_q,
        "pi": e_q * d_i - e_i * d_q,
    }


def accumulate(old, sums):
    """New accumulator word of one RB, old None on the first update of the slot."""
    if old is None:
        old = [0] * 6
    word = []
    for layer in range(2):
        err, sig, cross = sums[layer]
        word.append(usat(old[3 * layer] + err, 40))
        word.append(usat(old[3 * layer + 1] + sig, 40))
        word.append(sat(old[3 * layer + 2] + cross, 40))
    return word


# Report beats

def entry_beat(kind, slot, layer, rb, value):
    return (kind << 62) | (slot << 47) | (layer << 46) | (rb << 40) | (value & ((1 << 40) - 1))


def trailer_beat(slot, dropped, entries):
    return (3 << 62) | (slot << 47) | (int(dropped) << 9) | entries


# Slot and symbol state

def late_limit(tones):
    """Cycles from a DMRS symbol's first accepted tone by which its 16th accepted tone must come."""
    spacing = max(SYMBOL_SPACING, TONE_SPACING * tones)
    return 2 * spacing - TONE_SPACING * tones - LATE_DMRS_MARGIN


@dataclass(frozen=True)
class Config:
    alloc: int = 0
    modulation: int = 0
    sigma2: int = 0
    n_id: int = 0
    n_scid: int = 0
    first_rb: int = 0
    phase_gain: int = 0


class _Symbol:
    def __init__(self, number, first_cycle):
        self.number = number
        self.first_cycle = first_cycle
        self.beams = {}
        self.closed = False
        self.lost = False
        self.late = False
        self.late_start = False
        self.drops_previous = False
        self.points = None


class _Slot:
    def __init__(self, tag, config, copy, words, known, cycle):
        self.tag = tag
        self.config = config
        self.copy = copy
        self.words = words
        self.rbs = [rb for rb in range(RBS) if (config.alloc >> rb) & 1]
        self.tones = [12 * rb + i for rb in self.rbs for i in range(12)]
        self.ranks = {t: k for k, t in enumerate(self.tones)}
        self.last_tone = self.tones[-1] if self.tones else None
        self.known = all(known[4 * rb + b] for rb in self.rbs for b in range(BEAMS))
        self.symbols = {}
        self.open_symbol = None
        self.last_position = None
        self.activity = cycle
        self.next_data = 0
        self.theta = [0, 0]
        self.accumulators = {}

    def rb_words(self, rb):
        return self.words[4 * rb:4 * rb + 4]


class _Report:
    def __init__(self, slot):
        self.tag = slot.tag
        self.rbs = slot.rbs
        self.words = {rb: slot.accumulators.get(rb, [0] * 6) for rb in slot.rbs}
        self.known = slot.known
        self.sent = None

    def beats(self):
        entries = 2 * len(self.rbs) if self.sent is None else self.sent
        beats = []
        for n in range(entries):
            rb, layer = self.rbs[n // 2], n % 2
            for kind in range(3):
                beats.append((entry_beat(kind, self.tag, layer, rb, self.words[rb][3 * layer + kind]), 0))
        beats.append((trailer_beat(self.tag, self.sent is not None, entries), 1))
        return beats


class Analyzer:
    """The block at its ports, driven one event at a time.

    Within one cycle, call weight_beat before tone and tone before commit, as
    the interface orders beats, slot openings and commits that meet. With
    trace on, trace holds the lane values per (slot, symbol, tone), the
    despreading per (slot, DMRS symbol, 4m) and the phase update per
    (slot, symbol, None), so a later slot with the same tag replaces them.

    report_ready is the level at the report port: True, False, or None while
    it toggles at random. Reports leave whole while it is True. While it is
    False they are held in the readout, where a later slot's update of an RB
    still to be read cuts them. While it is None they leave whole too, but
    report_loose marks them, since a cut then depends on lane timing.
    """

    def __init__(self, trace=False):
        self.tracing = trace
        self.trace = {}
        self.eq = []
        self.eq_known = []
        self.reports = []
        self.report_known = []
        self.report_loose = []
        self._report_ready = True
        self.apb_config = Config()
        self.core_config = Config()
        self.words = [0] * WORDS
        self.word_known = [False] * WORDS
        self.cycle = None
        self.tones_from = None
        self._reset_core()

    def _reset_core(self):
        self.status = dict.fromkeys(
            ("tones_accepted", "drop_unallocated", "drop_order", "tones_missing",
             "symbols_discarded", "slots_cut", "weight_errors"), 0)
        self.slot = None
        self.copy = 1
        self.last_accepted = None
        self.in_load = False
        self.address = 0
        self.parts = []
        self.word_known = [False] * WORDS
        self.report_dropped = False
        self.on_port = None
        self.waiting = None
        self.trailers = []

    @property
    def weights_known(self):
        return all(self.word_known)

    def _count(self, name, n=1):
        self.status[name] = min(COUNTER_MAX, self.status[name] + n)

    # Configuration and resets

    def commit(self, config):
        self.apb_config = config
        self.core_config = config

    def core_reset(self, release):
        """A core reset whose rst_n rises in cycle release.

        The set is sent again, and tones before release + RESET_TONES are ignored and not counted.
        The two cycles before that bound depend on the reset synchronizer, so stimulus keeps out of them.
        """
        self._reset_core()
        self.core_config = self.apb_config
        self.tones_from = release + RESET_TONES

    def apb_reset(self):
        self.apb_config = Config()

    # Weight load

    def weight_beat(self, data64, first, last):
        if first:
            if self.parts:
                self._count("weight_errors")
            self.parts = []
            self.address = data64 & 0xFF
            self.in_load = not last
            return
        if not self.in_load:
            self._count("weight_errors")
            return
        self.parts.append(data64 & ((1 << 64) - 1))
        if len(self.parts) == 3:
            self.words[self.address] = self.parts[0] | (self.parts[1] << 64) | (self.parts[2] << 128)
            self.word_known[self.address] = True
            self.address = (self.address + 1) % WORDS
            self.parts = []
        if last:
            if self.parts:
                self._count("weight_errors")
            self.parts = []
            self.in_load = False

    # Time and tones

    def _set_cycle(self, cycle):
        assert self.cycle is None or cycle >= self.cycle, "cycles must not go back"
        self.cycle = cycle

    def advance(self, cycle):
        self._set_cycle(cycle)
        while self.slot is not None:
            slot = self.slot
            events = [(slot.activity + SLOT_TIMEOUT, "slot")]
            if slot.open_symbol is not None:
                events.append((slot.open_symbol.first_cycle + SYMBOL_TIMEOUT, "symbol"))
            when, kind = min(events)
            if when > cycle:
                break
            if kind == "symbol":
                self._close_and_continue(slot, slot.open_symbol)
            else:
                self._end_slot(cut=True)

    def tone(self, cycle, slot, symbol, index, data192):
        self.advance(cycle)
        if self.tones_from is not None and cycle < self.tones_from:
            return

        # Acceptance checks in order
        if self.last_accepted is not None and cycle - self.last_accepted < TONE_SPACING:
            self._count("drop_order")
            return
        if slot >= SLOT_TAGS or symbol >= SYMBOLS or index >= TONES:
            self._count("drop_order")
            return
        if self.slot is None or self.slot.tag != slot:
            if self.slot is not None:
                self._end_slot(cut=True)
            self._open_slot(slot, cycle)
        current = self.slot
        rb = index // 12
        if not (current.config.alloc >> rb) & 1:
            self._count("drop_unallocated")
            return
        position = (symbol, index)
        known = current.symbols.get(symbol)
        if (current.last_position is not None and position <= current.last_position) or \
                (known is not None and known.closed):
            self._count("drop_order")
            return

        # Accepted
        self._count("tones_accepted")
        self.last_accepted = cycle
        current.activity = cycle
        current.last_position = position

        # Later symbol closes the open one and every skipped one
        if current.open_symbol is not None and current.open_symbol.number != symbol:
            self._close(current, current.open_symbol)
        started = max(current.symbols) + 1 if current.symbols else 0
        for number in range(started, symbol):
            skipped = _Symbol(number, cycle)
            current.symbols[number] = skipped
            self._close(current, skipped)
        if symbol not in current.symbols:
            current.symbols[symbol] = _Symbol(symbol, cycle)
            current.open_symbol = current.symbols[symbol]
        target = current.symbols[symbol]
        target.beams[index] = combine(current.rb_words(rb), data192)
        if symbol in DMRS_SYMBOLS and len(target.beams) == LOST_DMRS_TONES:
            overdue = cycle - target.first_cycle > late_limit(len(current.tones))
            if current.ranks[index] >= LOST_DMRS_TONES:
                target.late = overdue
            else:
                target.late_start = overdue

        if index == current.last_tone:
            self._close_and_continue(current, target)
        else:
            self._process(current, final=False)

    # Slots

    def _open_slot(self, tag, cycle):
        self.copy ^= 1
        self.slot = _Slot(tag, self.core_config, self.copy, list(self.words),
                          list(self.word_known), cycle)

    def _end_slot(self, cut):
        slot = self.slot
        self.slot = None
        if slot.open_symbol is not None:
            self._close(slot, slot.open_symbol)
        if cut:
            self._count("slots_cut")
        self._process(slot, final=True)
        self._report(slot)

    def _close(self, slot, symbol):
        symbol.closed = True
        if slot.open_symbol is symbol:
            slot.open_symbol = None
        self._count("tones_missing", len(slot.tones) - len(symbol.beams))
        if symbol.number in DMRS_SYMBOLS:
            accepted = len(symbol.beams)
            symbol.lost = accepted < min(LOST_DMRS_TONES, len(slot.tones)) or symbol.late
            symbol.drops_previous = symbol.late_start and accepted < len(slot.tones)
            if not symbol.lost:
                self._estimate(slot, symbol)

    def _close_and_continue(self, slot, symbol):
        self._close(slot, symbol)
        if symbol.number == SYMBOLS - 1:
            self._end_slot(cut=False)
        else:
            self._process(slot, final=False)

    # DMRS estimator

    def _estimate(self, slot, symbol):
        config = slot.config
        g = dmrs_values(slot.tag, symbol.number, config.n_id, config.n_scid, config.first_rb)
        symbol.points = {}
        for m in range(POINTS):
            even = 4 * m
            odd = 4 * m + 2
            if even not in symbol.beams or odd not in symbol.beams:
                continue
            z0, z1, estimates = despread(symbol.beams[even], symbol.beams[odd], g[even], g[odd])
            symbol.points[m] = estimates
            if self.tracing:
                self.trace[(slot.tag, symbol.number, even)] = {"z0": z0, "z1": z1, "H": estimates}

    def _point(self, slot, number, m):
        if number is None:
            return None
        dmrs = slot.symbols[number]
        if dmrs.lost or m not in dmrs.points:
            return [(ZERO, ZERO)] * BEAMS
        return dmrs.points[m]

    # Lanes, in symbol order

    def _process(self, slot, final):
        while slot.next_data < len(DATA_SYMBOLS):
            number = DATA_SYMBOLS[slot.next_data]
            symbol = slot.symbols.get(number)
            if symbol is None or not symbol.closed:
                return
            wait = WAITS_FOR[number]
            if wait is not None:
                dmrs = slot.symbols.get(wait)
                if dmrs is None or not dmrs.closed:
                    if not final:
                        return
                    self._count("symbols_discarded")
                elif dmrs.lost or (dmrs.drops_previous and number == wait - 1):
                    self._count("symbols_discarded")
                else:
                    self._equalise_symbol(slot, symbol)
            else:
                self._equalise_symbol(slot, symbol)
            slot.next_data += 1

    def _equalise_symbol(self, slot, symbol):
        config = slot.config
        first, second, mode = CHANNEL[symbol.number]
        rotation = [cordic(theta) for theta in slot.theta]
        zero_beams = [ZERO] * BEAMS
        sum_pi = [0, 0]
        sum_dd = [0, 0]
        rb_sums = {}
        for t in slot.tones:
            y = symbol.beams.get(t, zero_beams)
            m = t // 4
            ha = self._point(slot, first, m)
            hb = self._point(slot, second, m)
            h = [tuple(interpolate(mode, ha[b][l], hb[b][l] if hb else None) for l in range(2))
                 for b in range(BEAMS)]
            values = lane(y, h, config.sigma2, rotation)
            decisions = [slice_tone(values["Xr"][l], config.modulation) for l in range(2)]

            # Measurement sums
            sums = rb_sums.setdefault(t // 12, [[0, 0, 0], [0, 0, 0]])
            for l in range(2):
                sums[l][0] += decisions[l]["err"]
                sums[l][1] += decisions[l]["sig"]
                sums[l][2] += decisions[l]["cross"]
                sum_pi[l] += decisions[l]["pi"]
                sum_dd[l] += decisions[l]["sig"]

            (l0i, l0q), (l1i, l1q) = values["Xr"]
            self.eq.append({"slot": slot.tag, "symbol": symbol.number, "tone": t,
                            "l0i": l0i, "l0q": l0q, "l1i": l1i, "l1q": l1q,
                            "sinr0": values["sinr"][0], "sinr1": values["sinr"][1]})
            self.eq_known.append(slot.known)
            if self.tracing:
                values["y"] = y
                values["decisions"] = decisions
                self.trace[(slot.tag, symbol.number, t)] = values

        # Accumulator store
        for rb, sums in rb_sums.items():
            slot.accumulators[rb] = accumulate(slot.accumulators.get(rb), sums)
            self._update_cuts(rb)

        # Phase tracker
        update = {"sum_pi": sum_pi, "sum_dd": sum_dd, "dq": [], "theta": [], "cs": [], "sn": []}
        for l in range(2):
            slot.theta[l], dq = phase_update(slot.theta[l], sum_pi[l], sum_dd[l], config.phase_gain)
            cs, sn = cordic(slot.theta[l])
            update["dq"].append(dq)
            update["theta"].append(slot.theta[l])
            update["cs"].append(cs)
            update["sn"].append(sn)
        if self.tracing:
            self.trace[(slot.tag, symbol.number, None)] = update

    # Readout

    @property
    def report_ready(self):
        return self._report_ready

    @report_ready.setter
    def report_ready(self, level):
        self._report_ready = level
        if level is not False:
            self._drain()

    def _report(self, slot):
        if not slot.accumulators:
            return
        report = _Report(slot)
        if self._report_ready is not False:
            self._send(report)
        elif self.on_port is None:
            self.on_port = report
        elif self.waiting is None:
            self.waiting = report
        else:
            # A third report cuts the waiting one down to its trailer
            if self.waiting.sent is None:
                self.waiting.sent = 0
            self.report_dropped = True
            if len(self.trailers) < QUEUED_TRAILERS:
                self.trailers.append(self.waiting)
            self.waiting = report

    def _update_cuts(self, rb):
        # A held readout has the first entry of its report on the port and has read nothing beyond it
        if self.on_port is not None and self.on_port.sent is None and rb in self.on_port.rbs:
            self.on_port.sent = 1
            self.report_dropped = True
        if self.waiting is not None and self.waiting.sent is None and rb in self.waiting.rbs:
            self.waiting.sent = 0
            self.report_dropped = True

    def _drain(self):
        for report in [self.on_port] + self.trailers + [self.waiting]:
            if report is not None:
                self._send(report)
        self.on_port = None
        self.waiting = None
        self.trailers = []

    def _send(self, report):
        self.reports.append(report.beats())
        self.report_known.append(report.known)
        self.report_loose.append(self._report_ready is None and report.sent is None)
