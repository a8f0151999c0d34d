"""Deterministic two-layer uplink stimulus for the analyzer."""

import numpy as np

from model.evm_model import (BEAMS, DMRS_SYMBOLS, RBS, STREAMS, SYMBOLS, WORDS,
                             dmrs_values, pack_samples, unpack_samples)

AMPLITUDE = 300
SAMPLE_MAX = 2047
WEIGHT_ONE = 2048
SYMBOL_PERIOD = 37_907
SLOT_PERIOD = 531_250
RB_SPACING_HZ = 12 * 30e3
PATHS = 6
DELAY_SPREAD_S = 300e-9
DRIFT = 0.05

# Unnormalised constellation energies of TS 38.211 section 5.1
BITS_PER_SYMBOL = {0: 2, 1: 4, 2: 6, 3: 8}
ENERGY = {0: 2, 1: 10, 2: 42, 3: 170}


def qam(bits, modulation):
    """Complex symbols of TS 38.211 section 5.1 from rows of bits."""
    b = 1 - 2 * np.asarray(bits, dtype=np.int64)
    if modulation == 0:
        i, q = b[:, 0], b[:, 1]
    elif modulation == 1:
        i = b[:, 0] * (2 - b[:, 2])
        q = b[:, 1] * (2 - b[:, 3])
    elif modulation == 2:
        i = b[:, 0] * (4 - b[:, 2] * (2 - b[:, 4]))
        q = b[:, 1] * (4 - b[:, 3] * (2 - b[:, 5]))
    else:
        i = b[:, 0] * (8 - b[:, 2] * (4 - b[:, 4] * (2 - b[:, 6])))
        q = b[:, 1] * (8 - b[:, 3] * (4 - b[:, 5] * (2 - b[:, 7])))
    return (i + 1j * q) / np.sqrt(ENERGY[modulation])


def complex_normal(rng, shape, variance=1.0):
    return np.sqrt(variance / 2) * (rng.standard_normal(shape) + 1j * rng.standard_normal(shape))


# Combining weights

def make_weights(rng, perturbation=0.05):
    """Four DFT beams over the eight streams per RB, perturbed, as 256 words."""
    streams = np.arange(STREAMS)
    words = []
    for _ in range(RBS):
        for b in range(BEAMS):
            beam = np.exp(-2j * np.pi * streams * 2 * b / STREAMS) / np.sqrt(STREAMS)
            beam = beam * (1 + complex_normal(rng, STREAMS, perturbation ** 2))
            scaled = np.clip(np.round(beam * WEIGHT_ONE), -SAMPLE_MAX, SAMPLE_MAX)
            words.append(pack_samples([(int(w.real), int(w.imag)) for w in scaled]))
    return words


def weight_beats(words, start=0):
    """One load: a header beat and three data beats per word."""
    if not words:
        return [(start & 0xFF, 1, 1)]
    beats = [(start & 0xFF, 1, 0)]
    for n, word in enumerate(words):
        for part in range(3):
            last = n == len(words) - 1 and part == 2
            beats.append(((word >> (64 * part)) & ((1 << 64) - 1), 0, int(last)))
    return beats


def sigma2_for(snr_db, weights=None):
    """Noise variance register value in beam units squared."""
    gain = 1.0
    if weights is not None:
        gain = np.mean([sum(i * i + q * q for i, q in unpack_samples(word)) for word in weights])
        gain /= WEIGHT_ONE ** 2
    return int(round(AMPLITUDE ** 2 * 10 ** (-snr_db / 10) * gain))


# Channel

def make_channel(rng):
    """8x2 channel per symbol and RB, smooth over RBs and drifting over symbols."""
    frequency = (np.arange(RBS) + 0.5) * RB_SPACING_HZ
    delays = np.sort(rng.uniform(0, DELAY_SPREAD_S, PATHS))
    power = np.exp(-delays / (DELAY_SPREAD_S / 2))
    power /= power.sum()
    phase = np.exp(-2j * np.pi * np.outer(frequency, delays))
    start = complex_normal(rng, (PATHS, STREAMS, 2)) * np.sqrt(power)[:, None, None]
    drift = complex_normal(rng, (PATHS, STREAMS, 2)) * np.sqrt(power)[:, None, None]
    channel = np.empty((SYMBOLS, RBS, STREAMS, 2), dtype=complex)
    for symbol in range(SYMBOLS):
        taps = start + DRIFT * symbol / (SYMBOLS - 1) * drift
        channel[symbol] = np.einsum("fp,psl->fsl", phase, taps)
    return channel


# Slot

def make_slot(rng, cfg, slot, snr_db, phase_step, channel=None, truth=None):
    """Allocated tones of all 14 symbols in order, as (symbol, index, data192).

    Data symbols of layer l are turned by (+1, -1)[l] * phase_step * (symbol + 1)
    radians against the DMRS. When truth is a dict it receives the sent layer
    symbols per (symbol, tone).
    """
    if channel is None:
        channel = make_channel(rng)
    noise_variance = 10 ** (-snr_db / 10)
    rbs = [rb for rb in range(RBS) if (cfg.alloc >> rb) & 1]
    tones = np.array([12 * rb + i for rb in rbs for i in range(12)], dtype=np.int64)
    out = []
    for symbol in range(SYMBOLS):
        h = channel[symbol][tones // 12]
        if symbol in DMRS_SYMBOLS:
            g = dmrs_values(slot, symbol, cfg.n_id, cfg.n_scid, cfg.first_rb)
            values = np.array([complex(*g[t]) for t in tones])
            occ = np.where(tones % 4 == 0, 1, -1)
            carried = (tones % 2 == 0)
            received = (h[:, :, 0] + occ[:, None] * h[:, :, 1]) * (values * carried)[:, None]
        else:
            bits = rng.integers(0, 2, (len(tones), 2, BITS_PER_SYMBOL[cfg.modulation]))
            layers = np.stack([qam(bits[:, l], cfg.modulation) for l in range(2)], axis=1)
            turn = np.exp(1j * phase_step * (symbol + 1) * np.array([1, -1]))
            received = np.einsum("tsl,tl->ts", h, layers * turn)
            if truth is not None:
                for n, t in enumerate(tones):
                    truth[(symbol, int(t))] = (layers[n, 0], layers[n, 1])
        received = received + complex_normal(rng, received.shape, noise_variance)
        samples = np.clip(np.round(AMPLITUDE * received.real), -SAMPLE_MAX, SAMPLE_MAX)
        samples_q = np.clip(np.round(AMPLITUDE * received.imag), -SAMPLE_MAX, SAMPLE_MAX)
        for n, t in enumerate(tones):
            pairs = [(int(samples[n, s]), int(samples_q[n, s])) for s in range(STREAMS)]
            out.append((symbol, int(t), pack_samples(pairs)))
    return out


def schedule(tones, start, spacing=16, period=SYMBOL_PERIOD):
    """Port cycles for a slot's tones: each symbol at its own period, tones evenly spaced."""
    cycles = []
    position = {}
    for symbol, index, data in tones:
        k = position.get(symbol, 0)
        position[symbol] = k + 1
        cycles.append((start + symbol * period + k * spacing, symbol, index, data))
    return cycles


def evm(analyzer, truth, slot=None):
    """EVM against the sent symbols and the mean SINR in dB, per layer."""
    errors = [0.0, 0.0]
    powers = [0.0, 0.0]
    sinr = [[], []]
    for eq in analyzer.eq:
        if slot is not None and eq["slot"] != slot:
            continue
        sent = truth[(eq["symbol"], eq["tone"])]
        got = [complex(eq["l0i"], eq["l0q"]) / 4096, complex(eq["l1i"], eq["l1q"]) / 4096]
        for l in range(2):
            errors[l] += abs(got[l] - sent[l]) ** 2
            powers[l] += abs(sent[l]) ** 2
            sinr[l].append(eq["sinr%d" % l] / 16)
    return ([float(np.sqrt(errors[l] / powers[l])) for l in range(2)],
            [float(10 * np.log10(np.mean(sinr[l]))) for l in range(2)])


def report_evm(report):
    """EVM per layer from a report's error and signal sums."""
    sums = [[0, 0], [0, 0]]
    for data, last in report[:-1]:
        kind = data >> 62
        layer = (data >> 46) & 1
        if kind < 2:
            sums[layer][kind] += data & ((1 << 40) - 1)
    return [float(np.sqrt(err / sig)) if sig else float("nan") for err, sig in sums]


if __name__ == "__main__":
    from model.evm_model import Analyzer, Config

    rng = np.random.default_rng(1)
    weights = make_weights(rng)
    snr_db = 25.0
    cfg = Config(alloc=(1 << 64) - 1, modulation=3, sigma2=sigma2_for(snr_db, weights),
                 n_id=17, n_scid=0, first_rb=0, phase_gain=5215)
    analyzer = Analyzer()
    for beat in weight_beats(weights):
        analyzer.weight_beat(*beat)
    analyzer.commit(cfg)
    truth = {}
    tones = make_slot(rng, cfg, 3, snr_db, 0.01, truth=truth)
    for cycle, symbol, index, data in schedule(tones, 1000):
        analyzer.tone(cycle, 3, symbol, index, data)
    layer_evm, layer_sinr = evm(analyzer, truth)
    decided = report_evm(analyzer.reports[0])
    print("256QAM %.0f dB: EVM %.2f%% %.2f%%, sliced EVM %.2f%% %.2f%%, SINR %.1f dB %.1f dB, %d tones, status %s"
          % (snr_db, 100 * layer_evm[0], 100 * layer_evm[1], 100 * decided[0], 100 * decided[1],
             layer_sinr[0], layer_sinr[1], len(analyzer.eq), analyzer.status))
