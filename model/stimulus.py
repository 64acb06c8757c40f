from dataclasses import dataclass

import numpy as np

from model import iqc

PERIOD = iqc.POINTS


@dataclass
class ChainSignal:
    tones: list                      # (signed bin, relative amplitude)
    rail_fir_i: tuple = (0.0, 1.0, 0.0)
    rail_fir_q: tuple = (0.0, 1.0, 0.0)
    gain: float = 1.0                # Q rail against I rail
    phase_deg: float = 0.0
    dc: tuple = (0, 0)
    peak: float = 1500.0             # largest rail value before the DC offset


@dataclass
class Case:
    name: str
    chains: tuple
    step: int
    avg_len: int
    periods: int
    signals: list
    streamed: tuple = (0, 1, 2, 3)
    seed: int = 1


def circular_fir(taps, x):
    # Centre tap at index 1, applied circularly so that the period stays exactly 256 samples.
    return sum(h * np.roll(x, k - 1) for k, h in enumerate(taps))


def chain_period(signal, rng):
    n = np.arange(PERIOD)
    baseband = np.zeros(PERIOD, dtype=complex)
    for bin_index, amplitude in signal.tones:
        phase = rng.uniform(0.0, 2.0 * np.pi)
        baseband += amplitude * np.exp(1j * (2.0 * np.pi * bin_index * n / PERIOD + phase))

    # IQ mismatch
    phi = np.deg2rad(signal.phase_deg)
    rail_i = circular_fir(signal.rail_fir_i, baseband.real)
    rail_q = signal.gain * circular_fir(signal.rail_fir_q,
                                        baseband.imag * np.cos(phi) - baseband.real * np.sin(phi))

    # Scale, offset, quantize
    scale = signal.peak / max(np.abs(rail_i).max(), np.abs(rail_q).max())
    sample_i = np.round(rail_i * scale + signal.dc[0]).astype(np.int64)
    sample_q = np.round(rail_q * scale + signal.dc[1]).astype(np.int64)
    assert sample_i.min() >= -2048 and sample_i.max() <= 2047
    assert sample_q.min() >= -2048 and sample_q.max() <= 2047
    return sample_i, sample_q


def case_period(case):
    rng = np.random.default_rng(case.seed)
    period_i = np.zeros((iqc.CHAINS, PERIOD), np.int64)
    period_q = np.zeros((iqc.CHAINS, PERIOD), np.int64)
    for chain, signal in enumerate(case.signals):
        if signal is not None:
            period_i[chain], period_q[chain] = chain_period(signal, rng)
    return period_i, period_q


# EXPECTED PAIR STATISTICS
def flat_mismatch(gain, phase_deg):
    """Direct and image gains of a frequency-flat gain and phase error on Q."""
    phi = np.deg2rad(phase_deg)
    return (1 + gain * np.exp(-1j * phi)) / 2, (1 - gain * np.exp(1j * phi)) / 2


def corrected_gains(taps, gain, phase_deg, bin_index):
    """Gain of the corrected output at a bin for the signal there and for its mirror (conjugated)."""
    direct, image = flat_mismatch(gain, phase_deg)
    delay = iqc.direct_delay(len(taps))
    theta = 2 * np.pi * bin_index / PERIOD
    conjugate = np.sum(taps * np.exp(-1j * theta * np.arange(len(taps))))
    return (np.exp(-1j * theta * delay) * direct + conjugate * np.conj(image),
            np.exp(-1j * theta * delay) * image + conjugate * np.conj(direct))


def expected_statistics(taps, gain, phase_deg, powers):
    """Accumulator words that a long average converges to when the content on the
    two sides of each pair is independent. taps in units of 1.0, powers maps a
    pair to its upper and lower signal power."""
    acc = np.zeros((4, iqc.PAIRS))
    for pair, (upper, lower) in powers.items():
        upper_direct, upper_image = corrected_gains(taps, gain, phase_deg, pair)
        lower_direct, lower_image = corrected_gains(taps, gain, phase_deg, -pair)
        correlation = upper_direct * lower_image * upper + upper_image * lower_direct * lower
        acc[iqc.ACC_RE, pair] = correlation.real
        acc[iqc.ACC_IM, pair] = correlation.imag
        acc[iqc.ACC_UP, pair] = abs(upper_direct) ** 2 * upper + abs(upper_image) ** 2 * lower
        acc[iqc.ACC_LO, pair] = abs(lower_direct) ** 2 * lower + abs(lower_image) ** 2 * upper
    return np.round(acc).astype(np.int64)


def expected_loop(taps, step, gain, phase_deg, powers, periods):
    """Tap updates on expected statistics. Returns sum |R| / Ptot and the complex
    sum of R over the pairs, both before each update."""
    working_re = np.zeros((1, taps), np.int64)
    working_im = np.zeros((1, taps), np.int64)
    shadow_re = np.zeros((1, taps), np.int64)
    shadow_im = np.zeros((1, taps), np.int64)
    ratios = []
    correlations = []
    for _ in range(periods):
        acc = expected_statistics((shadow_re[0] + 1j * shadow_im[0]) / 32768, gain, phase_deg, powers)
        ratios.append(iqc.image_ratio(acc))
        correlations.append(acc[iqc.ACC_RE, 1:].sum() + 1j * acc[iqc.ACC_IM, 1:].sum())
        update = iqc.tap_update(acc[None], working_re, working_im, shadow_re, shadow_im, step)
        working_re, working_im = update["working_re"], update["working_im"]
        shadow_re, shadow_im = update["shadow_re"], update["shadow_im"]
    return np.array(ratios), np.array(correlations)


# TEST CASES
MISMATCH_SIGNALS = [
    ChainSignal(tones=[(3, 1.0), (-21, 0.8), (37, 0.7), (-58, 0.9), (70, 0.6), (-93, 0.8), (104, 0.7), (-121, 0.6)],
                rail_fir_i=(0.03, 1.0, -0.02), rail_fir_q=(-0.01, 1.0, 0.04),
                gain=1.04, phase_deg=3.0, dc=(35, -20)),
    ChainSignal(tones=[(-6, 0.9), (27, 1.0), (-41, 0.6), (50, 0.8), (-77, 0.7), (88, 0.9), (-110, 0.6), (117, 0.7)],
                rail_fir_i=(-0.02, 1.0, 0.03), rail_fir_q=(0.02, 1.0, -0.02),
                gain=0.97, phase_deg=-2.0, dc=(-15, 40)),
    ChainSignal(tones=[(9, 0.8), (-15, 0.7), (45, 1.0), (-62, 0.6), (66, 0.9), (-99, 0.7), (113, 0.8), (-125, 0.6)],
                rail_fir_i=(0.01, 1.0, 0.02), rail_fir_q=(-0.03, 1.0, 0.01),
                gain=1.02, phase_deg=4.0, dc=(25, 25)),
    # Ptot of this chain is about 1.4 times 2^16 at L = 0, so a statistics scale
    # error of two shows as a chain that stops updating.
    ChainSignal(tones=[(-2, 0.7), (30, 0.9), (-34, 0.8), (55, 1.0), (-83, 0.6), (94, 0.7), (-107, 0.9), (126, 0.6)],
                rail_fir_i=(0.04, 1.0, -0.01), rail_fir_q=(0.0, 1.0, 0.03),
                gain=0.95, phase_deg=-3.0, dc=(-30, -10), peak=710.0),
]

# One strong tone per chain carries most of the power, so the largest step is
# close to a full Newton step on its pair.
STEPMAX_SIGNALS = [
    ChainSignal(tones=[(2, 1.0), (-24, 0.25), (-47, 0.25), (81, 0.25), (-115, 0.25)],
                rail_fir_i=(0.02, 1.0, 0.0), rail_fir_q=(0.0, 1.0, 0.02),
                gain=1.05, phase_deg=4.0, dc=(-40, 30)),
    ChainSignal(tones=[(-1, 1.0), (18, 0.25), (52, 0.25), (-70, 0.25), (100, 0.25)],
                rail_fir_i=(0.0, 1.0, 0.03), rail_fir_q=(0.01, 1.0, 0.0),
                gain=0.96, phase_deg=-3.0, dc=(20, 50)),
    ChainSignal(tones=[(4, 1.0), (-29, 0.25), (40, 0.25), (-90, 0.25), (122, 0.25)],
                rail_fir_i=(0.01, 1.0, 0.01), rail_fir_q=(0.0, 1.0, -0.01),
                gain=1.03, phase_deg=-5.0, dc=(10, -45)),
    ChainSignal(tones=[(-3, 1.0), (11, 0.25), (-60, 0.25), (73, 0.25), (-108, 0.25)],
                rail_fir_i=(0.0, 1.0, -0.02), rail_fir_q=(0.03, 1.0, 0.0),
                gain=0.98, phase_deg=5.0, dc=(-25, -35)),
]

# No offset and a small mismatch, so that the tone pair has a pseudo-correlation
# and a wrapped power sum shows in IRR. The DC estimator raises a tone by about
# 0.2%, and twice its ripple while it settles from reset, so the rails peak at
# 2039 counts to keep the DC-removed samples inside 12 bits.
FULLSCALE_SIGNALS = [
    ChainSignal(tones=[(96, 1.0)], gain=1.01, phase_deg=1.0, peak=2039.0),
    None,
    None,
    None,
]

CASES = {
    "mismatch": Case("mismatch", chains=(0, 1, 2, 3), step=1, avg_len=0, periods=8,
                     signals=MISMATCH_SIGNALS, seed=11),
    "stepmax": Case("stepmax", chains=(0, 1, 2, 3), step=0, avg_len=0, periods=10,
                    signals=STEPMAX_SIGNALS, seed=12),
    "fullscale": Case("fullscale", chains=(0,), step=2, avg_len=8, periods=1,
                      signals=FULLSCALE_SIGNALS, streamed=(0,), seed=13),
}
