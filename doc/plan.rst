=====================================================
Uplink beam-domain EVM and SINR analyzer: the plan
=====================================================

The analyzer takes the frequency-domain grid of one two-layer uplink user
group on a 64-RB slice (768 tones) of a 100 MHz carrier with 30 kHz spacing.
It combines eight receive streams into four beams, estimates the channel from
the DMRS, equalizes both layers with a per-tone 2x2 MMSE, removes a common
phase per layer, and measures error and signal power per RB and layer. It is
one flat block, ``evm_analyzer``, closed on ASAP7 at 1.0625 GHz (941 ps).
The baseband chip carries 20 instances.

This document is the specification. ``doc/interface.rst`` gives the ports,
the framing of each stream and the registers. The Python model in
``model/evm_model.py`` follows this text line by line and is the reference
for every bit-exact comparison.

Air interface
=============

A normal symbol lasts 4384 samples at 122.88 MHz, which is 37,907 core
cycles. A slot has 14 symbols and lasts 531,250 cycles. The DMRS is type 1,
CDM group 0, ports 0 and 1 (layers 0 and 1), single-symbol, at symbols 2, 5,
8 and 11. Both CDM groups are without data, so DMRS symbols feed the
estimator only and are never equalized. The other ten symbols are data
symbols and leave the block in symbol order.

A data symbol uses the DMRS symbols around it:

============ ================= =============================
symbols      DMRS used         channel
============ ================= =============================
0, 1         2                 ``H2``
3            2 and 5           ``(2 H2 + H5) / 3``
4            2 and 5           ``(H2 + 2 H5) / 3``
6, 7         5 and 8           as for 3 and 4
9, 10        8 and 11          as for 3 and 4
12, 13       11                ``H11``
============ ================= =============================

The tone stream brings at most one tone per 16 cycles, so a full symbol takes
at least 12,288 cycles, and the input contract requires every tone of a
symbol within 25,000 cycles of its first tone.

Number formats
==============

All values are two's complement integers. Two operations narrow a value, and
every narrowing in this document uses them:

``rnd(x, n)``
  For ``n > 0``, ``sign(x) * ((|x| + 2^(n-1)) >> n)``, which is division by
  ``2^n`` rounded half away from zero. For ``n <= 0`` it is ``x * 2^(-n)``.

``sat(x, w)`` and ``usat(x, w)``
  ``x`` clamped to ``[-2^(w-1), 2^(w-1)-1]``, or to ``[0, 2^w-1]``.

``nar(x, n, w)`` is ``sat(rnd(x, n), w)``. ``bitlen(x)`` of ``x >= 0`` is the
number of bits of ``x`` (``bitlen(0) = 0``, ``bitlen(1) = 1``).
``rdiv(a, b)`` for ``b > 0`` is ``sign(a) * ((2|a| + b) div 2b)``, the
quotient rounded half away from zero. A complex value has I and Q parts of
the same width, and every complex operation applies to both parts.

============================ ======== ==================================
quantity                     bits     scale
============================ ======== ==================================
input sample ``x``           12 + 12  integer
weight ``w``                 12 + 12  ``2^11`` is 1.0
beam ``y``                   16 + 16  integer
channel estimate ``H``       16 + 16  integer, beam units per unit symbol
equalized symbol ``X``       16 + 16  ``2^12`` is 1.0
reciprocal ``r``             18       ``2^16`` is 1.0, always positive
SINR                         16       unsigned, ``2^4`` is 1.0 (linear)
accumulators                 40       the per-tone products summed
============================ ======== ==================================

Combiner
========

The weights of RB ``r`` and beam ``b`` are word ``4r+b`` of the weight store.
Weight ``s`` (receive stream ``s``) lies in bits ``24s+23:24s`` of the word,
I in the low 12 bits and Q in the high 12 bits, the same layout as
``tone_data``. For each tone of RB ``r``::

    acc_b = sum over s of w[4r+b][s] * x_s          (complex product, exact)
    y_b   = nar(acc_b, 11, 16)                      (I and Q)

The combiner starts one tone per 16 cycles and runs two complex 12x12
multiply-accumulates per cycle. It reads the tone's four beam words in the
first four cycles of the tone.

A slot uses the weight store as it stands when the slot's first tone is
accepted. Loads are taken only between slots (``doc/interface.rst``, Weight
load), so no slot sees a change.

DMRS estimator
==============

Sequence
--------

The pseudo-random sequence is the Gold sequence of TS 38.211 section 5.2.1::

    x1(0) = 1, x1(1..30) = 0, x1(n+31) = x1(n+3) xor x1(n)
    x2(0..30) = bits 0..30 of c_init
    x2(n+31) = x2(n+3) xor x2(n+2) xor x2(n+1) xor x2(n)
    c(n) = x1(n+1600) xor x2(n+1600)

with, for slot number ``n_s`` (the ``tone_slot`` tag) and DMRS symbol ``l``,
the initialisation of TS 38.211 section 6.4.1.1.1.1 for CDM group 0::

    c_init = (2^17 * (14 n_s + l + 1) * (2 N_ID + 1) + 2 N_ID + n_SCID) mod 2^31

``N_ID`` and ``n_SCID`` come from the slot's configuration. The sequence is
counted from subcarrier 0 of common resource block 0, so a DMRS tone ``t`` of
the slice (``t`` even) sits at carrier subcarrier ``k = 12 * first_rb + t``
and uses the two bits ``c(k)`` and ``c(k+1)``. The unit QPSK value is taken
without its ``1/sqrt(2)``::

    g(t) = (1 - 2 c(k)) + j (1 - 2 c(k+1))        (each part +1 or -1)

Despreading
-----------

Point ``m`` (0 to 191) covers tones ``4m`` to ``4m+3``. Its DMRS resource
elements are tones ``4m`` (frequency OCC +1 for both ports) and ``4m+2``
(OCC +1 for port 0, -1 for port 1). Tones ``4m+1`` and ``4m+3`` carry CDM
group 1 and are ignored. For every beam ``b``::

    z0 = y_b(4m)   * conj(g(4m))
    z1 = y_b(4m+2) * conj(g(4m+2))
    H_b0 = nar(z0 + z1, 2, 16)
    H_b1 = nar(z0 - z1, 2, 16)

Because both CDM groups are without data, the DMRS is sent 3 dB above the
data (the factor beta of TS 38.211 section 6.4.1.1.3, with the value of
TS 38.214 section 6.2.2). The received tone is then
``sqrt(2) * (h0 +- h1) * g / sqrt(2)``, and ``y * conj(g) = 2 (h0 +- h1)``,
so the division by 4 above already takes the boost out and ``H`` is the
channel per unit data symbol. The stimulus in ``tests/cases`` is generated
with the boost.

A point forms only if both of its DMRS tones were accepted. A point that did
not form reads as zero for both layers.

Because a product of two 12-bit complex values has ``|I| + |Q|`` of at most
``2^23``, a beam has ``|I| + |Q|`` of at most 32,768, and every estimate
lies within 16,384. The saturation of ``H`` and of the interpolation never
acts, and it stays in for the rule that every narrowing saturates.

Tone lane
=========

Each lane equalizes one tone per 32 cycles. The steps below give every
value that the lane computes for one tone of data symbol ``s``. ``y_b`` are
the tone's four beams and ``Ha``, ``Hb`` the two estimates of point
``floor(t/4)`` for beam ``b`` and layer ``l``.

Interpolation::

    single:  H = Ha
    near a:  H = nar((2 Ha + Hb) * 21845, 16, 16)
    near b:  H = nar((Ha + 2 Hb) * 21845, 16, 16)

Gram matrix and matched filter, exact::

    A  = sum_b |H_b0|^2            D = sum_b |H_b1|^2
    C  = sum_b conj(H_b0) H_b1
    M0 = sum_b conj(H_b0) y_b      M1 = sum_b conj(H_b1) y_b

Regularisation and block scaling, with ``sigma2`` the slot's noise variance
(32-bit unsigned, beam units squared)::

    A' = A + sigma2                D' = D + sigma2
    sh = max(0, bitlen(max(A', D')) - 16)
    a  = usat(rnd(A', sh), 16)     d  = usat(rnd(D', sh), 16)
    c  = nar(C, sh, 17)            s2 = usat(rnd(sigma2, sh), 16)
    m0 = nar(M0, sh, 18)           m1 = nar(M1, sh, 18)

Determinant and its normalisation::

    det = a d - c.I^2 - c.Q^2
    det = max(det, 1)
    p   = bitlen(det)
    f   = det * 2^(17-p)                   if p <= 17
    f   = usat(rnd(det, p-17), 17)         if p >  17      (2^16 <= f < 2^17)

The reciprocal ``recip(f)`` gives ``r``, close to ``2^33 / f``. A seed from
a 64-entry table is refined by two Newton-Raphson steps::

    seed[i] = min(2^17 - 1, rdiv(2^33, 2^16 + 1024 i + 512))     i = 0..63
    r = seed[(f >> 10) & 63]
    twice:
        g = nar(2^34 - f r, 17, 18)          (2 - f r / 2^33, with 2^16 as 1.0)
        r = usat(rnd(r g, 16), 17)

Equalization. With ``adj`` the adjugate of ``[[a, c], [conj(c), d]]``::

    u0 = d m0 - c m1
    u1 = a m1 - conj(c) m0
    q  = p - 15
    X_l = nar(nar(u_l, q, 18) * r, 19, 16)          l = 0, 1

so that ``X`` is ``u / det`` with ``2^12`` as 1.0.

SINR per layer, ``det / (sigma2 G'_jj) - 1`` with ``j`` the other layer::

    den0 = s2 d                    den1 = s2 a
    if den_l = 0:   sinr_l = 65535
    else:
        p_l = bitlen(den_l), f_l and r_l = recip(f_l) as for det
        v   = f r_l
        k   = 29 + p_l - p
        sinr_l = 65535                          if k <= 0
        sinr_l = usat(rnd(v, k) - 16, 16)       otherwise

Derotation by the layer's common phase (``cs``, ``sn`` from the phase
tracker, 16 bits each)::

    Xr.I = nar(X.I cs + X.Q sn, 15, 16)
    Xr.Q = nar(X.Q cs - X.I sn, 15, 16)

``Xr`` of both layers and ``sinr`` of both layers leave on the east edge.

Resources and schedule
----------------------

Every product above with two variable operands runs on one of the lane's
shared 18x18 signed multipliers, which have two pipeline stages. Every
operand fits 18 signed bits (``a``, ``d``, ``s2``, ``f`` and ``r`` are at
most 17 bits unsigned). One tone needs 107 products: 32 for the Gram
matrix, 32 for the matched filter, 3 for the determinant, 4 for each of the
three reciprocals, 12 for the adjugate, 4 for scaling, 2 for the SINR
denominators, 2 for the SINR quotients and 8 for derotation. The
interpolation uses the constant 21845 and is built from adders.

Each operation has a fixed start cycle relative to the tone's start, and
each multiplier's uses must differ modulo 32, because two tones overlap in a
lane. The reservation table is found offline by ``scripts/lane_schedule.py``
with the greedy and branch-and-bound methods of Cherif-Darte-Feautrier
reservation-table scheduling (section 2.2, forbidden distances), and the
result, ``doc/lane_schedule.rst``, is generated by that script and is part of
the hand-off.

Lane latency ``L`` runs from the cycle in which a tone's grid word is
presented to the SRAM to the tone's cycle on ``eq_valid``. It is the same for
every tone and at most 64. It includes the SRAM read, the capture and
transport registers and the east-edge output register.

Operand isolation holds each multiplier's operand registers in the slots
where the table leaves it idle. Operand selects and register enables come
from a registered decode of the slot counter, one cycle ahead, ANDed with a
tone-present bit that travels with the tone, so a lane with no tone in
flight clocks nothing. The unit gate of each lane, of the combiner and of
the estimator, open while a tone is in flight, sits ahead of their fine
gates (Clock structure).

Common phase
============

Each layer keeps a phase ``theta`` of 16 bits (``2^16`` is one turn), zero at
the start of each slot. After the last tone of a data symbol has been
decided, the measurement unit delivers, per layer, the sums over that
symbol's tones of ``Im(e conj(d)) = e.Q d.I - e.I d.Q`` (``sum_pi``) and of
``|d|^2`` (``sum_dd``), both 40-bit signed. The update is::

    if sum_dd > 0:
        dq    = sat(rdiv(sum_pi * 2^14, sum_dd), 16)       radians, 2^14 = 1.0
        theta = (theta + nar(dq * phase_gain, 14, 16)) mod 2^16

``phase_gain`` is a register (16 bits unsigned). A gain of ``mu`` turns
radians into phase steps as ``mu * 10430`` (for example 5215 for
``mu = 0.5``).

``cs`` and ``sn`` come from ``theta`` by a CORDIC in rotation mode. With
``z`` in units of ``2^-20`` turn::

    quadrant = theta >> 14;  z = (theta & 16383) * 16
    x = 19898;  y = 0
    for i = 0..15 (old values on the right):
        if z >= 0:  x, y, z = x - rnd(y, i), y + rnd(x, i), z - atan[i]
        else:       x, y, z = x + rnd(y, i), y - rnd(x, i), z + atan[i]
    (cx, cy) = (sat(x, 16), sat(y, 16))
    quadrant 0: (cs, sn) = (cx, cy)      1: (-cy, cx)
             2: (-cx, -cy)               3: (cy, -cx)

with ``atan[i] = round(2^20 * atan(2^-i) / (2 pi))``, the table::

    131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
    652, 326, 163, 81, 41, 20, 10, 5

(The negation in quadrants 1 to 3 is also a narrowing, so ``-(-32768)``
saturates to 32767.)

The phase applied to data symbol ``s`` is the state after the update from
the previous processed data symbol of the same slot. At every symbol boundary
the lanes drain: the first tone of the next symbol starts only after the
last tone of the previous one has left the lanes and the phase tracker has
updated. The phase, the noise variance, the modulation and the interpolation
mode are then one set of registers for all tones in flight.

Measurement
===========

Each equalized tone is sliced per layer to the slot's modulation. With unit
``u`` and largest level ``Lmax``:

=========== ====== ======
modulation  ``u``  Lmax
=========== ====== ======
QPSK        2896   1
16QAM       1295   3
64QAM       632    7
256QAM      314    15
=========== ====== ======

``u`` is ``round(4096 / sqrt(E))`` with ``E`` the mean energy of the
unnormalised constellation of TS 38.211 section 5.1. For each part ``v`` of
``Xr``::

    level = clamp(2 * floor(v / (2u)) + 1, -Lmax, Lmax)      (floor toward -inf)
    d     = level * u
    e     = v - d

Per tone and layer we form ``|e|^2``, ``|d|^2``, the cross term
``Re(e conj(d)) = e.I d.I + e.Q d.Q`` and ``Im(e conj(d))``. The twelve tones
of an RB are summed in registers, and once per symbol the RB's word in the
accumulator store is updated::

    err   = usat(err_old + sum |e|^2, 40)
    sig   = usat(sig_old + sum |d|^2, 40)
    cross = sat(cross_old + sum Re(e conj(d)), 40)

A 64-bit mask in flip-flops marks the RBs updated in the current slot. The
first update of an RB in a slot writes the sums in place of the old word, so
the store needs no clearing. ``Im(e conj(d))`` and ``|d|^2`` are also summed
over the whole symbol for the phase tracker.

Every equalized tone is measured, including tones equalized from zero
samples.

Readout
-------

When a slot has ended and its last processed symbol has been measured, and
at least one RB was updated, its report is sent: for each allocated RB in
increasing order, layer 0 then layer 1, three beats (error, signal, cross),
and then one trailer beat with ``report_last``. An allocated RB that was
never updated reports zero. The beat formats are in ``doc/interface.rst``.

The readout takes the slot's allocation, updated RBs and tag when the slot's
last symbol has left the lanes, so it holds no configuration copy and a
report is never cut for one. It reads an RB's word of the accumulator
store once for each of the RB's two entries, and it holds the entry's three
values from that read until the entry's last beat is taken. With
``report_ready`` at 1 an entry takes seven cycles (select, read, two cycles
of read latency and three beats), so a report of 64 updated RBs has read its
last entry 896 cycles after the slot has left the lanes.

The next slot's updates write over the words of the store. An update cuts
the report if its RB still has an entry to be read: an allocated RB that the
readout has not reached, or the RB in progress before its layer 1 entry has
been read. The test is registered, so it uses the readout's position in the
cycle before the update. When a report is cut, an entry already on the port
is still sent whole, since its values are held, and no further entry is
sent. The trailer follows. It carries the truncated flag, and the sticky
``report_dropped`` bit is set, if any entry of the report was left unsent.
An update of an RB whose two entries have both been read, such as the RB
whose layer 1 entry is on the port, does not cut the report.

To keep the next slot's updates behind the readout, the lanes start the
first symbol of a slot no earlier than H = 704 cycles after the slot before
it has left the lanes, when that slot has a report. The symbol's first
update comes at least 256 cycles after it starts (11 tone spacings of 16
cycles to its first RB's last tone, the lane latency of 63, and 17 cycles to
issue the first tone and measure the RB), so H = 896 - 256 = 640 would just
do, and we add 64 cycles of margin. With three lanes the tones are 10 or 11
cycles apart and H is 763. The hold is counted from the slot's end in the
lanes, never from the readout's progress, so a low ``report_ready`` never
stalls the lanes, and a report can be cut only while ``report_ready`` is low.

A slot that ends while a report is still out waits with its allocation,
updated RBs and tag. A report that is cut while it waits (by an update of
one of its RBs) is sent as its trailer alone, with the truncated flag set
and no entries. When another slot with a report ends while one waits, the
waiting report is cut in the same way: ``report_dropped`` is set, its
trailer joins a queue of up to 16 trailers, and the new slot's report waits
in its place. Reports and trailers leave in slot order, first the report on
the port, then the queued trailers, oldest first, and then the waiting
report. A trailer that finds 16 already queued is lost, and only
``report_dropped`` records it. For example, with ``report_ready`` low and
three slots of one RB each, the first report stays on the port, the second
waits and is cut when the third ends. When ``report_ready`` rises, the first
report leaves whole, then the second slot's trailer alone, and then the
third report whole.

Slots, symbols and missing input
================================

Tone acceptance
---------------

``tone_input`` registers the port and checks each tone in this order. A tone
that fails a check is dropped and counted once, in the first counter that
applies:

1. less than 16 cycles after the previous accepted tone (``drop_order``);
2. ``tone_slot > 19``, ``tone_symbol > 13`` or ``tone_index > 767``
   (``drop_order``);
3. its slot tag differs from the current slot's, or no slot is open: the
   current slot ends and a new slot opens with this tone;
4. its RB (``tone_index / 12``) is not allocated in the slot's configuration
   (``drop_unallocated``);
5. it is not after the last accepted position of its slot in (symbol, tone)
   order, or its symbol has already closed (``drop_order``).

The tone input keeps two configuration copies and tags everything of a slot
with the index of the copy it uses. A slot that opens with no set committed
since the last latch shares the copy of the slot before it. Otherwise it
latches the committed set into the other copy. A queued symbol reads its
set from its copy when it starts, and the lane scheduler then keeps the
symbol's allocation, noise variance, modulation and phase gain for as long
as its tones are in the lanes. A copy is therefore in use while the open
slot uses it or a queued symbol or slot-end marker of an older slot refers
to it, and neither the symbol in the lanes nor the readout needs one.

The core takes a new set from COMMIT only while the copy that the next slot
would latch (the one that the open or newest slot does not use) is free, and
never in the cycle in which a slot opens. Until then the COMMIT write waits.
Only an opening takes a copy, so that copy stays free until the next slot
opens, and a new slot always finds its copy free. For example, a full slot
at the peak rate is followed at one spacing by a slot of RB 63 with symbols
0 to 2 at the minimum spacing, and then by two slots of one RB. The RB 63
slot opens while the full slot's symbol 13 is still queued, so a set
committed after that is taken only when symbol 13 starts, a few hundred
cycles later, and the next slot latches it into the full slot's copy. A set
committed after that opening waits until the RB 63 symbols have started,
about 13,000 cycles after they arrived. The slot that opens meanwhile shares
the copy of the slot before it, and the waiting set applies from the first
slot that opens after it was taken.

Closing a symbol
----------------

A symbol that has started closes when its last allocated tone is accepted,
when a tone of a later symbol of the same slot is accepted, when its slot
ends, or 25,000 cycles after its first accepted tone, so a tone that comes
25,000 or more cycles after that finds it closed. Allocated tones that were
not accepted by then are missing.

A symbol of the slot that got no tone at all, but lies before a symbol that
did, is also closed, as a symbol whose tones are all missing. It takes no
room in the grid or the estimate store. Symbols after the last one that
started are never produced.

A missing data tone is equalized from zero samples. A DMRS point that did not
form is zero. When a symbol closes, its allocated tones that were not accepted
are added to ``tones_missing``, for DMRS and data symbols alike.

A DMRS symbol that closes with fewer than 16 accepted tones (odd tones
included), or fewer than 12 when the allocation is a single RB, is lost. The
lanes start no data symbol that uses a DMRS symbol before it has that many
accepted tones or has closed. The data symbols that wait for it (the two
before it) are discarded without output and counted in ``symbols_discarded``.
Its estimates read as zero for the data symbols after it.

A DMRS symbol is also lost when its 16th accepted tone comes late after a
missing tone. Let ``n`` be the number of allocated tones,
``S = max(2048, 16 n)`` the symbol spacing and ``T = 2 S - 16 n - 256``,
which is ``16 n - 256`` from 128 tones on and ``3840 - 16 n`` below. Ranks
count the allocated tones in tone order, as in the grid's address map. If the
16th accepted tone has a rank above 15 (a tone before it is missing) and
comes more than ``T`` cycles after the symbol's first accepted tone, the
symbol is lost. The decision is made as that tone is accepted, where the
lanes would otherwise start on the data symbols that wait for it, so none of
their output has left. The tone itself is accepted and counted as usual.
With a single RB the 12 tones needed are all the tones, so the rule never
applies, and input without missing tones never meets it either.

The bound keeps the lanes' start early enough to read both buffered data
symbols before the symbol two data symbols later writes their grid words,
which it can do from ``2 S + 32`` cycles after the DMRS symbol's first tone.
With the 16th tone at ``T`` the first read of the older symbol comes by about
``T + 16 n + 163 = 2 S - 93`` cycles.

For example, with all 64 RBs (``n = 768``, ``S = 12,288``, ``T = 12,032``),
take a DMRS symbol that brings tones 0 to 14 at 16 cycles and then tone 767,
12,272 cycles after its first tone. Its 16th accepted tone has rank 767 and
comes after ``T``, so the symbol is lost. The two data symbols before it are
discarded and counted, and the two after it read its estimates as zero. With
tone 767 at 12,032 cycles the symbol is kept.

A 16th accepted tone of rank 15 (no missing tone before it) that comes after
``T`` keeps the symbol, and the lanes start on the older of the two data
symbols before it at that tone. They must, because the remaining tones may
still come within the symbol's 25,000 cycles and the lanes then follow them
as they arrive. If the symbol then closes with fewer accepted tones than
allocated, its points past rank 15 become final only at the close, and the
lanes cannot read both data symbols before the symbol two data symbols later
writes the newer one's grid words. The newer data symbol is therefore shed.
It is discarded at the close and counted in ``symbols_discarded``, and the
older one is produced with the missing points read as zero. The DMRS symbol
itself is not lost, so the data symbols after it use its points as usual.
Like the rule above, this never applies to a single RB or to input without
missing tones.

For example, with all 64 RBs take a DMRS symbol that brings tones 0 to 3 at
its start and tones 4 to 15 at 16 cycles up to 12,272 cycles, and no other
tone before the next symbol arrives at 12,288 cycles. Its 16th tone came
after ``T = 12,032`` and it closes with 752 tones missing, so the data
symbol just before it is discarded and counted, and the one before that is
produced.

Ending a slot
-------------

A slot ends when symbol 13 closes, when a tone with another slot tag opens a
new slot, or after 75,814 cycles (two symbol periods) without an accepted
tone, so a tone that comes 75,814 or more cycles after the last accepted one
finds the slot ended. When it ends, every open symbol closes, and data symbols
that wait for a DMRS symbol that will not come are discarded and counted.
Symbols that have their estimates are still equalized. A slot that ends by
another slot tag or by its 75,814 cycles is counted in ``slots_cut``, also
when that closes its symbol 13. One that ends because symbol 13 closes, by its
last tone or its own time-out, is not. Either way the slot's report is sent if
any RB was updated, whole or cut as described under Readout. The weight port
opens once the last tone of the slot has been combined.

Buffering and scheduling
========================

The grid is a ring of 768 words of two tones, the room of two full symbols.
Each data symbol with tones takes the next 6 words per allocated RB, from
where the data symbol before it ended, and its allocated tone of rank ``k``
(counted in tone order over the allocated RBs only) lies in word ``k/2`` of
that range. A full symbol takes 384 words, and a symbol of one RB 6. The
estimate store is a ring of 384 points in the same way, the room of two full
DMRS symbols. Each DMRS symbol with tones takes the next 3 points per
allocated RB, from where the DMRS symbol before it ended, and its point of
rank ``p`` (``p = k/4``, with ``k`` the rank of the point's tone ``4m``) lies
in point ``p`` of that range. A symbol without tones takes no room in either.

A valid bit per grid word and per estimate point, kept in flip-flops, is set
when the word or point is written, and a read of a word or point whose bit is
clear returns zero. A grid word whose first or second tone is missing is
written with zeros in that half. A data symbol without tones is still read
tone by tone, by rank from the ring's next free word, where the next data
symbol with tones will start. These reads return zero regardless of the
valid bits and clear none of them, so the symbol that later fills those
words keeps its bits.

A grid word's bit is cleared by the read of its odd tone, which is the last
read of the word, because both tones of a word lie in one RB. A word is
written again only once 768 words of later symbols have been placed, and the
lanes read it before then. With a full allocation that is the symbol two data
symbols later, as with two fixed slots: at the peak rate it starts 211 cycles
before the last tones of the old symbol are read when that is the first of the
two data symbols before a DMRS symbol, and 339 cycles before when it is the
second. It writes the old symbol's first words first. When the allocation
shrinks from one slot to the next, the new symbols land in the first words of
the last full symbols, which the lanes read first. For example, at the peak
rate a full slot's symbol 12 is still being read when the next slot's first
symbol arrives, 12,304 cycles after symbol 13's. A next slot of RB 63 alone
then sends a symbol every 2,048 cycles. Its symbols 0, 1, 3, 4 and 6 take the
30 words after symbol 13's, which held the start of symbol 12, and wait there
while the lanes finish symbol 13 and hold for the readout, about 13,700
cycles.

The words of discarded data symbols are cleared by a sweep. It runs through
the ring in increasing word order (word 767 is followed by word 0), from the
first word of the oldest discarded symbol up to the ring's next free word,
which it leaves alone. A shed symbol is swept from its own first word, so the
sweep misses the words of the data symbol before it, which the lanes are
still reading. When the discarded symbols fill the whole ring, the
two words are the same and the sweep covers all 768 words. In each cycle it
clears what is left of one group of 16 words (words ``16g`` to ``16g+15``).
Where the range starts or ends inside a group, the words of that group
outside the range are masked, because they can belong to symbols that are
kept. A range of 384 words therefore takes 24 cycles if it
starts on a group boundary and 25 if it does not. When the discarded
symbols filled more than half the ring, the next symbol takes some of their
words. It starts at the ring's next free word and wraps into the range at
its first word, and it takes at most 384 words, so the words it shares with
the range are among the first 384 that the sweep clears. Its first write
comes at least 26 cycles after the discard, while the sweep clears those 384
words in 25 cycles. Every grid bit is cleared at reset.

A DMRS symbol clears the bit of each of its points that it passes without
forming it, and at its close those it has not reached. The points of its
range past its progress keep the bits of the older DMRS symbol that lay
there, because the last data symbols that use that one may still be read.
A point is written again only once 384 points of later DMRS symbols have
been placed, and the lanes read it before then. With a full allocation
that is the DMRS symbol two later, as with two fixed slots. When the
allocation shrinks, the new DMRS symbols take the points of the last full
DMRS symbol but one, whose data symbols have all been read. For example,
after a full slot at the peak rate a slot of RBs 54 to 63 at its minimum
spacing keeps the lanes about 13,700 cycles behind. Its DMRS 2 and 5 arrive
while symbol 13 still reads the points of the full slot's DMRS 11, and its
DMRS 8 before symbols 3 and 4 have read those of DMRS 2 and 5. At 30 points
each, its four DMRS symbols take the 120 points after the 192 of DMRS 11 and
write none of the points that are still to be read. The data symbols that
follow a lost DMRS symbol are marked in the lane scheduler, which zeroes
their reads of its estimates. Every estimate bit is cleared at reset.

The lanes take the data symbols in order, from a queue of up to eight
symbols and slot-end markers. In the example above it holds symbol 13 and
the next slot's symbols 0, 1, 3, 4 and 6. A discarded symbol leaves the
queue at once. The discarded symbols are always the newest ones, because a
DMRS symbol closes before the next symbol starts and a slot end discards
only the symbols after its last DMRS symbol. A shed takes the newest alone,
while the one before it stays in the lanes. Tone ``t`` of data symbol ``s``
is read as soon as the tone is final in the grid and the points that cover it are
final in every estimate it uses (written, or known to be missing because a
later tone arrived or the symbol closed). Lane ``i`` starts at offset
``32 i / LANES`` (0 and 16 for two lanes, 0, 11 and 22 for three) of a
32-cycle frame, and the lanes take the allocated tones of a symbol in
increasing order, so the output leaves in tone order.

With two lanes, the two buffered symbols are cleared about 25,000 cycles
after the DMRS symbol's first tone at the peak rate, and at most about
25,000 + 12,288 + 155 + 63 = 37,506 cycles after it when the DMRS symbol is
spread over its 25,000 cycles (the 155 cycles are the estimate path, the
symbol-boundary drain and the phase update, and 63 is the lane latency),
which fits in one symbol period (37,907). The testbench measures 25,010 and
37,506 cycles.

Memories
========

All eight SRAMs are single port, behind wrappers that gate the macro's clock
in every cycle without an access. Every macro output is captured in a
register next to the macro.

============ ==================== ====== =================================
instance     macro                count  content
============ ==================== ====== =================================
grid         ``fakeram7_256x256``  3     ring of 768 words (two tones)
estimates    ``fakeram_256x128``   3     ring of 384 points (two layers)
weights      ``fakeram7_256x256``  1     64 RBs x 4 beams
accumulators ``fakeram7_64x256``   1     64 RBs
============ ==================== ====== =================================

Address maps:

* Grid: word ``w = (b + k/2) mod 768`` for tone ``t`` of a symbol whose
  range starts at word ``b``, with rank ``k = 12 a + t mod 12`` and ``a`` the
  allocated RBs below the tone's RB, in SRAM ``w / 256`` at address
  ``w mod 256``. A tone of even rank lies in bits 127:0 and one of odd rank
  in bits 255:128. Within a tone, beam ``b`` has I in bits ``32b+15:32b``
  and Q in ``32b+31:32b+16``.
* Estimates: word ``w = 2 ((q + p) mod 384) + l`` for layer ``l`` and the
  point of rank ``p`` of a DMRS symbol whose range starts at point ``q``,
  in SRAM ``w / 256`` at address ``w mod 256``. Beam ``b`` lies as in a grid
  tone.
* Weights: word ``4r+b``, weight ``s`` in bits ``24s+23:24s``.
* Accumulators: word ``r``. Layer ``l`` has error power in bits
  ``120l+39:120l``, signal power in ``120l+79:120l+40`` and the cross term in
  ``120l+119:120l+80``. Bits 255:240 are zero.

The kit ships no simulation model for ``fakeram7_64x256``, so
``tb/macros/fakeram7_64x256.sv`` is the project's own, and the project's
models of the other two macros sit beside it. The views are typical only
(clock to output 218 ps, setup and hold 50 ps), so sign-off derates them by
10%.

Clocks, resets and modes
========================

======= ====== =================== ======================
clock   port   period              uncertainty setup/hold
======= ====== =================== ======================
core    clk    0.941 ns            30 / 8 ps
APB     pclk   10 ns, asynchronous 0.3 / 0.3 ns
======= ====== =================== ======================

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and
``scan_mode`` are 1 and both clocks run at 10 ns. Scan is full scan with
clock gating: every clock gate has its test enable on ``scan_en``. Chains
stay within one clock domain (eight core chains and one APB chain), and no
chain ends on a synchronizer's first stage.

Clock structure
---------------

The core clock reaches its flip-flops through three levels of gates. The
first level is in ``clock_units`` (instance ``u_clock_units``): one gate per
unit, named ``u_gate_<unit>``, and one always-on gate, ``u_gate_always_on``.
The second level sits below each of these: the gate of each SRAM wrapper
and the register-enable gates that synthesis infers. The flip-flops hang below
those, or directly below a first-level gate where a register has no enable.
When nothing is allocated, only the path from ``clk`` to the first level and
the always-on branch run, apart from single cycles of the status counters
and of the units that see a slot end, and the weight store's gate while a
weight beat is offered. A source that offers a beat during a slot holds that
gate open until the window opens and the beat is taken.

Every gate is the kit's ICG with its test enable on ``scan_en``. The
always-on gate takes ``~scan_en`` as its enable, which is 1 in ``func`` and
leaves the gate open in ``shift`` through the test enable. A constant 1 would
serve the function as well, but OpenSTA passes no rising edge through an ICG
whose enable is a constant, and the registers below it would go untimed.

A unit gate opens on an enable register clocked by the always-on branch, so
its enable path is a clock-to-output and a wire. An ICG latches its enable
while the clock is low, so the register's value in cycle ``t`` decides the
edge that ends cycle ``t``. The register therefore samples, in cycle
``t-1``, a request that covers every load of the unit in cycle ``t``. Each
unit's inputs are registers of its upstream units, so the request takes the
D inputs of those registers (for example the tone input's ``emit_accept``
for the combiner's ``accept_valid``) together with the unit's own state
away from rest. A unit at rest with no input strobe in cycle ``t-1`` is
still at rest in cycle ``t``, which is why one cycle of lead is enough. The
enable registers are set during reset, so every unit takes its synchronous
reset on each reset edge after the first. The requests of each unit and the
always-on set are listed in "Units and their links", section Clock gating.

Two inputs cannot be predicted. The tone stream is valid-only, so the port,
the checks, the slot state and the timers of the tone input are always on,
and only the payload of accepted tones waits for an allocated RB. A weight
beat can come at any time, so a register on ``weight_valid`` opens the
weight store's gate and ``weight_ready`` waits for it ("Ports and
registers", section Weight load).

``rst_n`` (core) and ``presetn`` (APB) are asserted asynchronously and
released through a two-stage synchronizer in their own domain. Datapath
registers have no reset. Control registers take the synchronized reset
synchronously, because ASAP7 has no scan flip-flop with an asynchronous
reset. ``weight_ready``, ``report_valid`` and ``apb_ready`` are the AND of a
register and their domain's reset input, so no transfer is taken or offered
from the first cycle of a reset. Each reset must be held for at least four
``pclk`` cycles (40 ns), which covers the synchronizers of both domains and
the crossing handshakes.

Configuration crosses from ``pclk`` to ``clk`` as held data qualified by a
synchronized request toggle, and the core answers with an acknowledge
toggle once it has taken the set, which it may hold back as Tone acceptance
describes. A core reset empties the queue, so the set sent again after it is
never held. The ``pclk`` side keeps the last committed set in registers that
only ``presetn`` clears, and sends it again after every core reset. Status reads
cross the other way by the same request and acknowledge scheme. A reset of
either domain clears both sides of each handshake.

The re-send after a core reset starts once the ``pclk`` side has seen the
synchronized core reset end, which takes two or three ``pclk`` edges. The
toggle then needs one more ``pclk`` edge, and the core's synchronizer and
capture three or four core cycles. The set is therefore in the core at most
four ``pclk`` cycles and four core cycles, about 47 core cycles, after the
synchronized release. The tone input ignores tones for 61 cycles after that
release, which leaves 14 cycles of margin. We count cycles rather than wait
for the capture, because an APB reset during the re-send would then stop
every tone until the next COMMIT.

An APB reset clears the request toggle while the core's copy of it can
still be 1, and both changes reach the core through synchronizers of their
own. If they arrive at the same edge, the toggle and its copy differ for one
cycle and would look like a new request. The core therefore takes a set only
while its synchronized view of ``presetn`` is 1, and the ``pclk`` side clears
the request and the committed set one ``pclk`` cycle after its synchronized
reset falls. The core has seen the reset within three core cycles, well
inside that ``pclk`` cycle, so the held set never changes under a capture
edge, and an APB reset during a COMMIT leaves the old set or the new one,
whole.

Floorplan
=========

The outline is a 2:1 rectangle, long axis west to east, sized at 53%
starting utilization from the netlist after the scan swap. Utilization is
standard-cell plus macro area over core area. At RTL freeze the scan-swapped
netlist held about 20,100 um2 of standard cells and the macros 16,941 um2,
so 53% asks for about 69,900 um2 of core. The core is 375.84 x 187.92 um
(70,628 um2, 6,960 sites by 696 rows), and the die adds 2.16 um north and
south and 4.32 um west and east, 384.48 x 192.24 um (73,912 um2). The
outline is fixed at RTL freeze, and the locked limits carry the die area.
The clock tree, the hold buffers and the repairs take the routed layout of
release 1.0 (run 33) to 57.0% of the core.

Macros keep their pin edge vertical, because their pins are M4 stubs on
one vertical edge, and they are turned over (MX facing west, R180 facing
east), so that the clock pin, at one end of that edge, sits at the mouth of
its channel. Release 1.0 (run 33) was built with the macros upright (R0 and
MY), the clock pins 82 um up the channels from the nearest row, and there
they read 102 to 182 ps at TT against the 60 ps limit. Turned over, run 34's
global-route estimate gives them 55.1 to 55.7 ps at SS, and its routed
extraction 36.8 to 38.0 ps at TT. The read data pins
then sit at the channel heads, up to 84 um from the capture registers at the
mouths, and placement spreads those registers (setup -183.1 ps after
placement in run 34), which the clock tree stage and global route repair to
+5.8 ps. Spread, they miss the port-register bound after the route (67.8
ps from the mean at TT in run 34), so they are to be kept at the mouths. A turned macro sits 0.024 um below the core's top edge, since
flush with it the M4 pins would lie half a track off the grid. All eight
form one row along the north edge, in data-flow order from west to east,
as facing pairs across shared pin channels: weights, grid 0 facing grid 1, grid 2 facing estimates 0,
estimates 1 facing estimates 2, accumulators. The logic band below, about
65 um high, follows the data flow: tone input and combiner at the west, the
estimator, the lanes in the middle, measurement and the output stage at the
east. The APB block sits by its pins on the south edge, and the clock root is
at the south centre.

Each pin channel is 12.096 um wide (28 steps of 0.432 um, common to the site
and the M3 and M5 pitches). It has no rows except in a band of 8.64 um at its
mouth, which is softly blocked for repair buffers. The SRAM gates sit at the
mouths, about 5 um of wire from the macros' clock pins (82 um in the
release's upright row).

The power grid uses the kit's M1 and M2 rails, straps on M5 to M7 and a
mesh on M8 and M9, fed at supply bumps on a 50 um pitch per rail. Signals
route on M1 to M7. Static IR drop is at most 3% per rail.

======== ================ ========= =========================================
layer    width            pitch     note
======== ================ ========= =========================================
M1, M2   0.018 um         0.54 um   the rows' rails
M5       0.12 um          5.4 um    0.216 um at 2.7 um over the macros
M6       0.288 um         5.4 um    runs on over the macros' M4 rails
M7       0.544 um         10.8 um   carries M6 up to M8, over the SRAMs too
M8, M9   1.8 um           6.0 um    one strap of each net in every 6 um
======== ================ ========= =========================================

The upper layers are sized from the drop. M8 and M9 have the sheet
resistance of M7, and with 1.6 um straps every 25 um most of an early
run's drop sat in them, so they are now nearly half filled. Without M7 the
SRAMs' current ran sideways along M6 to the nearest stack beside the macro
row, which gave 38.7 mV at a grid buffer SRAM. The vias from M6 to M9 use
a cut pitch of 0.114 um, since the default arrays break the deck's via
spacing. At the IR analysis's 53.6 mW (40.6 mW of it in the SRAMs, the
specification's figures) release 1.0 drops 0.56% on ``VDD`` and 0.72% on
``VSS``, which leaves the chip's own grid most of the 3%.

Clock tree
==========

The clock tree stage (``flow/scripts/cts.tcl`` with ``clock_balance.tcl``,
``clock_slew.tcl`` and ``port_balance.tcl``) builds the three levels of the
clock structure. Each unit gate first moves to the centre of its branch's
loads. The tree builder then gives ``clk`` a short tree to the unit gates
and the always-on gate, and each gate's output a tree of its own. The
balancing works only below the unit gates. A register-enable gate whose
registers come more than 25 ps after the registers on its unit's own branch
takes its clock from an earlier net of that branch through a balance
buffer placed halfway between that net's driver and the gate, and each unit
branch then gets delay buffers at its gate's output up to the latest
branch. Every gate is first sized so that its own net stays within 70 ps of
slew at SS, since all later latencies are measured on it. The slew step
then gives every buffer net of one to three gates or registers that reaches
over 45 um a buffer halfway, whatever its estimated slew, since the
placement estimate does not tell the long one-load gate nets from the
short ones; beside the driver, a balance buffer drove up to 91 um of
minimum-width wire to its gate alone.

The SRAM clocks are an early branch. Each SRAM gate sits at the mouth of
its pin channel and takes its clock from the net of its unit's branch that
puts the macro's clock pin about 60 ps ahead of the unit's registers at FF.
With the macros turned over, the clock pin is at the mouth too, and the gate
drives it over about 5 um of minimum-width wire. In release 1.0 the pin sat
at the channel head, 82 um up a channel without rows. That wire's
resistance of about 1.6 kOhm into the pin's 25 fF gave 184.4 ps of slew at
TT in run 17, and a wide-wire rule on it bought nothing (below). The macros
hold their inputs 50 ps (55 ps with the derate) against paths of some 30 ps at FF, so an
early clock meets hold without padding, and the setup on the input pins
keeps about 780 ps at SS. A late macro clock would have raised the hold
requirement by its lateness.

The budgets are at SS unless a corner is named.

=================================== ============ =========================================
quantity                            budget       derivation
=================================== ============ =========================================
``clk`` to the unit gates           100 ps       three buffer stages of about 30 ps over
                                                 the 190 um from the south centre to the
                                                 farthest gate
unit gate to its registers          150 ps       the gate, one register-enable gate and
                                                 two buffer stages
registers within a unit             40 ps        hold uncertainty (8 ps) and hold time
                                                 (about 10 ps) against a clock-to-output
                                                 of 45 ps and one gate at FF
port registers from the mean        47.05 ps     5% of the period, at every corner; the
                                                 flow aims at 20 ps
clock-pin slew at registers         50 ps at TT  the limit is 60 ps at TT; the flow holds
                                                 62 ps at SS, since wire-bound slews
                                                 change by a factor 0.88 from SS to TT
                                                 and buffer-bound ones by about 0.66
SRAM clock lead at FF               40 to 75 ps  55 ps of hold and 8 ps of uncertainty
                                                 less a path of about 30 ps
SRAM clock-pin slew                 60 ps at TT  the registers' limit; about 5 um of wire
                                                 into 25 fF, so the gate's own edge
=================================== ============ =========================================

After detailed routing, the ECO stage (``flow/scripts/eco.tcl``) may give
clock cells their SLVT twins, which have the same outline and pins: the
driver of each register or clock-gate clock pin over 68 ps at SS (60 ps at
TT over the factor 0.88 of wire-bound slews), and, for a hold miss at FF,
the clock cell nearest the capture register that the launching register
does not share, where every register below it keeps 8 ps of setup and hold.
On run 29's route it swapped 20 clock drivers for slew and 32 clock cells
for hold (``runs/eco_rounds.rst``). It changes no wire. The routed ECO
after it (``flow/scripts/eco_route.tcl``) adds the cells that no swap can
give: a clock buffer at the centre of register clock pins that still read
over 68 ps at SS, BUFx2 cells in front of hold endpoints under 3 ps at FF,
and a BUFx4f at the driver of a net whose far loads still miss the slew
limit. Its detailed route holds every net more than 2 um from a new cell
as fixed wiring, so that the rest of the route stays as it was. On run
30's database it added one cell of each kind for slew and clock and two for
hold, and took the two register pins of ``u_estimate_buffer.lost`` from
76.5 to 10.7 ps at SS.

As built
--------

The tree as built misses most of these budgets. ``make clock-levels``
(``scripts/clock_levels.tcl``) reads the late arrivals on the final layout
of release 1.0 (run 33, whose layout equals run 31's) in ``func``, with
its extraction:

=================================== ============ ================================
quantity                            budget       run 33
=================================== ============ ================================
``clk`` to the unit gates           100 ps       170 to 255 ps
unit gate to its registers (mean)   150 ps       266 to 412 ps
registers within a unit             40 ps        55 to 181 ps
registers, mean                     about 250 ps 486 ps
port registers from the mean        47.05 ps     27.4 ps
clock-pin slew at registers         50 ps at TT  53.5 ps at TT
SRAM clock lead at FF               40 to 75 ps  50 to 123 ps (125 to 253 at SS)
SRAM clock-pin slew                 60 ps at TT  102 to 182 ps at TT
=================================== ============ ================================

The first tree built this way (run 22, ``runs/unit_clock_tree.rst``) put
the unit gates at about 218 ps and the registers at a mean of 547 ps, and
that record gives the causes. Hold is met within a unit through hold
buffers rather than skew (11,296 after global route in run 29), and the
port registers, which the sign-off command judges, stay within their
bound.

In release 1.0 the SRAM clock-pin slew had a cause of its own. The global
router gives the clock layers (M4 to M7) only to clock nets that drive no register or
macro clock pin. An SRAM clock net drives the macro's clock pin, so it
takes the signal layers, and the router ran each 82 um vertical run on M3
at minimum width, where the wide-wire rule gives no width. The rule
therefore never applied, and the pins see the minimum-width slew. Routed
on M7 in a trial, the same nets read 60 to 110 ps at TT, because the
flow's extraction has one width per layer and gives wide wire the
resistance of minimum width (``runs/clock_pin_slew.rst``). The 0.33 kOhm
that the wide rule was to give is therefore not what the checks read,
and the pins needed a shorter wire, which the turned macros give.
