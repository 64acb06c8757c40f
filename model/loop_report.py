import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import generate_vectors, iqc, stimulus  # noqa: E402

LONG_PERIODS = 400
LONG_RUNS = np.array([0, 37, 150, 300, 611, 1000, 2000, 4200])
MARKS = (0, 8, 32, 128)


def floor_periods(image, tolerance=1.0, tail=40):
    """Settled level (mean of the last periods) and the first period from which every later one is within tolerance."""
    settled = image[-tail:].mean()
    inside = np.abs(image - settled) <= tolerance
    first = len(image) - np.argmin(inside[::-1]) if not inside.all() else 0
    return settled, first


# LONG RUNS
def long_run(case, step, periods=LONG_PERIODS):
    long_case = stimulus.Case(case.name, case.chains, step, case.avg_len, periods, case.signals,
                              case.streamed, case.seed)
    rng = np.random.default_rng(case.seed)
    record = generate_vectors.run_case(long_case, LONG_RUNS, rng)
    return record, generate_vectors.tone_image_db(long_case, record["acc"])


def report_long_runs(name, steps):
    case = stimulus.CASES[name]
    settled_levels = {}
    print(f"{name} stimulus, L = {case.avg_len}, {LONG_PERIODS} periods, {len(LONG_RUNS)} alignments, "
          f"tone image rejection in dB, median over alignments, period p captured with the taps of p updates")
    print("  S | chain | start | after 8 | after 32 | after 128 | settled | periods to within 1 dB | "
          "settled from the taps | settled IRR codes")
    for step in steps:
        record, image = long_run(case, step)
        median = np.median(image, axis=0)
        taps = record["taps_re"][:, -1] + 1j * record["taps_im"][:, -1]
        from_taps = np.median(generate_vectors.corrected_image_db(case, taps), axis=0)
        for chain in case.chains:
            settled, first = floor_periods(median[:, chain])
            settled_levels[(step, chain)] = settled
            codes = record["irr"][:, -1, chain]
            print(f"  {step} | {chain} | " + " | ".join(f"{median[p, chain]:5.1f}" for p in MARKS)
                  + f" | {settled:5.1f} | {first:4d} | {from_taps[chain]:5.1f} | "
                  f"{codes.min(axis=0).tolist()} to {codes.max(axis=0).tolist()}")

        members = list(case.chains)
        apart = np.abs(record["working_re"][:, -1, members, 0] - record["working_re"][:, -1, members, 2]) + \
            np.abs(record["working_im"][:, -1, members, 0] - record["working_im"][:, -1, members, 2])
        print(f"  S = {step}: settled |w(0) - w(2)| from {apart.min() / 256:.0f} to {apart.max() / 256:.0f} tap LSB")

        # Taps of period p are used in period p + 1, so the start is the image with no taps.
        taps = record["taps_re"] + 1j * record["taps_im"]
        from_taps = generate_vectors.corrected_image_db(case, taps)[:, :, members]
        start = generate_vectors.corrected_image_db(case, np.zeros((iqc.CHAINS, iqc.CONJ_TAPS)))[members]
        series = np.concatenate([np.broadcast_to(start, (len(LONG_RUNS), 1, len(members))), from_taps], axis=1)
        change = np.diff(series, axis=1)
        for label, region in (("below 60 dB", series[:, :-1] < 60), ("from 60 dB", series[:, :-1] >= 60)):
            falls = change[region] < 0
            largest = max(0.0, -float(change[region].min(initial=0.0)))
            print(f"  S = {step}: image from the taps, {label}: falls in {np.count_nonzero(falls)} of "
                  f"{np.count_nonzero(region)} period steps, by at most {largest:.3f} dB")
    return settled_levels


# FLOAT REFERENCE
def float_optimum(case, chain, iterations=2000):
    """Tone image rejection in floating point: no taps, best four free taps, fixed point of the update at S = 0."""
    period_i, period_q = stimulus.case_period(case)
    d = period_i[chain] - period_i[chain].mean() + 1j * (period_q[chain] - period_q[chain].mean())
    tones = [b % iqc.POINTS for b, _ in case.signals[chain].tones]
    mirrors = [(iqc.POINTS - b) % iqc.POINTS for b in tones]
    delay = iqc.direct_delay(iqc.CONJ_TAPS)
    direct = np.fft.fft(np.roll(d, delay))
    basis = np.stack([np.fft.fft(np.roll(np.conj(d), k)) for k in range(iqc.CONJ_TAPS)], axis=1)

    def rejection(w):
        spectrum = direct + basis @ w
        return 10 * np.log10(np.sum(np.abs(spectrum[tones]) ** 2) / np.sum(np.abs(spectrum[mirrors]) ** 2))

    free = np.linalg.lstsq(basis[mirrors], -direct[mirrors], rcond=None)[0]

    w = np.zeros(iqc.CONJ_TAPS, complex)
    pairs = np.arange(1, iqc.PAIRS)
    phi = 2 * np.pi * pairs[:, None] * (np.arange(iqc.CONJ_TAPS)[None, :] - delay) / iqc.POINTS
    for _ in range(iterations):
        spectrum = direct + basis @ w
        upper = np.abs(spectrum[pairs]) ** 2
        lower = np.abs(spectrum[iqc.POINTS - pairs]) ** 2
        correlation = spectrum[pairs] * spectrum[iqc.POINTS - pairs]
        weight = (lower + upper)[:, None] * np.cos(phi) + 1j * (lower - upper)[:, None] * np.sin(phi)
        w = w - (correlation[:, None] * weight).sum(axis=0) / (4 * np.sum(upper ** 2 + lower ** 2))
    return rejection(np.zeros(iqc.CONJ_TAPS)), rejection(free), rejection(w)


def report_float_optimum(settled_levels):
    case = stimulus.CASES["mismatch"]
    print("mismatch stimulus in floating point, tone image rejection in dB")
    print("  chain | no correction | best 4 free taps | update fixed point | model settled at S = 0")
    for chain in case.chains:
        values = float_optimum(case, chain)
        print(f"  {chain} | " + " | ".join(f"{v:6.1f}" for v in values) + f" | {settled_levels[(0, chain)]:6.1f}")


# STEP STABILITY
def report_stepmax_monotonic():
    case = stimulus.CASES["stepmax"]
    rng = np.random.default_rng(case.seed)
    record = generate_vectors.run_case(case, generate_vectors.FIRST_STARTS, rng)
    members = list(case.chains)
    print(f"stepmax, {len(generate_vectors.FIRST_STARTS)} alignments, {case.periods} periods")

    taps = record["taps_re"] + 1j * record["taps_im"]
    from_taps = generate_vectors.corrected_image_db(case, taps)[:, :, members]
    start = generate_vectors.corrected_image_db(case, np.zeros((iqc.CHAINS, iqc.CONJ_TAPS)))[members]
    series = np.concatenate([np.broadcast_to(start, (from_taps.shape[0], 1, len(members))), from_taps], axis=1)
    rise = np.diff(series, axis=1)
    print(f"  image from the taps: falls in {np.count_nonzero(rise < 0)} of {rise.size} steps, "
          f"first step {rise[:, 0].min():.1f} to {rise[:, 0].max():.1f} dB, later steps {rise[:, 1:].min():+.3f} "
          f"to {rise[:, 1:].max():+.3f} dB")

    image = generate_vectors.tone_image_db(case, record["acc"])
    change = np.diff(image, axis=1)
    print(f"  image from the accumulators: falls in {np.count_nonzero(change < 0)} of {change.size} steps, "
          f"by at most {-change.min():.2f} dB")
    acc = record["acc"][:, :, members].astype(float)
    objective = (acc[..., iqc.ACC_RE, 1:] ** 2 + acc[..., iqc.ACC_IM, 1:] ** 2).sum(axis=-1) / \
        (acc[..., iqc.ACC_UP, 1:] ** 2 + acc[..., iqc.ACC_LO, 1:] ** 2).sum(axis=-1)
    objective_rise = np.diff(10 * np.log10(objective), axis=1)
    print(f"  sum R^2 / sum (Pu^2 + Pl^2) from the accumulators: rises in {np.count_nonzero(objective_rise > 0)} "
          f"of {objective_rise.size} steps, by at most {objective_rise.max():.2f} dB")
    irr_drop = -np.diff(record["irr"][:, :, members], axis=1)
    print(f"  a subband IRR code falls in {np.count_nonzero(irr_drop > 0)} of {irr_drop.size} steps, "
          f"by at most {irr_drop.max()} codes ({0.376 * irr_drop.max():.1f} dB)")


def report_single_tone_gain():
    print("single tone, frequency-flat mismatch (5% gain, 4 degrees), S = 0, L = 0")
    print("  bin | image rejection in periods 0, 1, 2, 3 (dB)")
    for bin_index in (1, 8, 32, 64, 100, -3, -50):
        signal = stimulus.ChainSignal(tones=[(bin_index, 1.0)], gain=1.05, phase_deg=4.0)
        case = stimulus.Case("tone", (0,), 0, 0, 4, [signal, None, None, None], streamed=(0,), seed=3)
        rng = np.random.default_rng(3)
        record = generate_vectors.run_case(case, np.array([2000]), rng)
        image = generate_vectors.tone_image_db(case, record["acc"])[0, :, 0]
        print(f"  {bin_index:4d} | " + " ".join(f"{v:6.1f}" for v in image))


def report_mode_gain():
    print("expected statistics (independent content on the two sides), flat mismatch 5% and 4 degrees, S = 0")
    print("  T | signal | mode gain of the first step | sum |R| / Ptot before updates 0 to 5, dB")
    band = {pair: (2e6, 2e6) for pair in range(1, 17)}
    for taps in (3, 4, 5):
        for label, powers in (("pair 1, upper side", {1: (4e6, 0)}), ("pair 1, both sides", {1: (2e6, 2e6)}),
                              ("pair 64, both sides", {64: (2e6, 2e6)}), ("pairs 1 to 16, both sides", band)):
            ratio, correlation = stimulus.expected_loop(taps, 0, 1.05, 4.0, powers, 6)
            gain = 1 - (correlation[1] / correlation[0]).real if len(powers) == 1 else np.nan
            print(f"  {taps} | {label} | {gain:6.3f} | " + " ".join(f"{20 * np.log10(r):6.1f}" for r in ratio))


# WIDTHS
def update_widths(acc):
    zero = np.zeros(acc.shape[:-2] + (iqc.CONJ_TAPS,), np.int64)
    update = iqc.tap_update(acc, zero, zero, zero, zero, 0)
    used = update["applied"]
    peak = {
        "pu, pl": max(update["pu"][used].max(initial=0), update["pl"][used].max(initial=0)),
        "rr, ri": max(np.abs(update["rr"][used]).max(initial=0), np.abs(update["ri"][used]).max(initial=0)),
        "vc, vs": max(np.abs(update["vc"][used]).max(initial=0), np.abs(update["vs"][used]).max(initial=0)),
        "G": max(np.abs(update["g_re"][used]).max(initial=0), np.abs(update["g_im"][used]).max(initial=0)),
        "Q": update["q"][used].max(initial=0),
        "n": max(np.abs(update["n_re"][used]).max(initial=0), np.abs(update["n_im"][used]).max(initial=0)),
        "dw at S = 0": max(np.abs(update["dw_re"][used]).max(initial=0), np.abs(update["dw_im"][used]).max(initial=0)),
    }
    return peak, update["q"][used].min(initial=1 << 41)


def raw_step_deviation(acc):
    """Largest |dw - float step on the raw accumulators| over the largest |float step|, at S = 0."""
    zero = np.zeros(acc.shape[:-2] + (iqc.CONJ_TAPS,), np.int64)
    update = iqc.tap_update(acc, zero, zero, zero, zero, 0)
    used = update["applied"]
    acc = acc[used]
    correlation = acc[:, iqc.ACC_RE, 1:] + 1j * acc[:, iqc.ACC_IM, 1:]
    upper = acc[:, iqc.ACC_UP, 1:].astype(float)
    lower = acc[:, iqc.ACC_LO, 1:].astype(float)
    delay = iqc.direct_delay(iqc.CONJ_TAPS)
    pairs = np.arange(1, iqc.PAIRS)
    phi = 2 * np.pi * pairs[:, None] * (np.arange(iqc.CONJ_TAPS)[None, :] - delay) / iqc.POINTS
    weight = (lower + upper)[..., None] * np.cos(phi) + 1j * (lower - upper)[..., None] * np.sin(phi)
    gradient = (correlation[..., None] * weight).sum(axis=-2)
    expect = -gradient / (4 * (upper ** 2 + lower ** 2).sum(axis=-1))[:, None] * 2 ** 23
    dw = update["dw_re"][used] + 1j * update["dw_im"][used]
    return float(np.abs(dw - expect).max() / np.abs(expect).max())


def report_widths():
    print("widths of the update (stated: pu 16 unsigned, rr 17, vc 18, G 43, Q 41 unsigned, n 18 signed)")
    sources = []
    for name in ("mismatch", "stepmax", "fullscale"):
        case = stimulus.CASES[name]
        rng = np.random.default_rng(case.seed)
        record = generate_vectors.run_case(case, generate_vectors.FIRST_STARTS[::16], rng)
        sources.append((name, record["acc"][:, :, list(case.chains)]))

    # A real input (Q rail at zero) is all image.
    signal = stimulus.ChainSignal(tones=[(5, 1.0), (-40, 0.8), (77, 0.7), (-110, 0.9)], peak=1500.0)
    case = stimulus.Case("real", (0,), 0, 0, 1, [signal, None, None, None], streamed=(0,), seed=4)
    period_i, _ = stimulus.case_period(case)
    samples = np.zeros((2, iqc.CHAINS, 4096), np.int64)
    samples[0, 0] = period_i[0][np.arange(4096) % iqc.POINTS]
    removed, _, _ = iqc.dc_remove(samples)
    record = iqc.run_loop(removed[0], removed[1], np.full((1, 1, iqc.CHAINS), 3000), 1, 0, 0, chains=(0,))
    sources.append(("I-only input", record["acc"][:, :, :1]))

    # Pairs at the Cauchy-Schwarz limit |R| = sqrt(Pu Pl), all of the same sign.
    acc = np.zeros((1, 4, iqc.PAIRS), np.int64)
    acc[0, iqc.ACC_UP, 1:] = 1 << 24
    acc[0, iqc.ACC_LO, 1:] = 1 << 24
    acc[0, iqc.ACC_RE, 1:] = -(1 << 24)
    sources.append(("every pair at |R| = Pu = Pl", acc))

    for name, acc in sources:
        peak, smallest_q = update_widths(acc)
        print(f"  {name}: " + ", ".join(f"{key} {int(value)}" for key, value in peak.items())
              + f", smallest Q {int(smallest_q)}, dw against the float step on the raw words "
              f"{100 * raw_step_deviation(acc):.2f}% of the largest")

    case = stimulus.CASES["mismatch"]
    record = generate_vectors.run_case(case, generate_vectors.FIRST_STARTS[::16], np.random.default_rng(case.seed))
    print(f"  mismatch Ptot / 2^16 per chain: from {np.round(record['ptot'].min(axis=(0, 1)) / 65536, 2).tolist()} "
          f"to {np.round(record['ptot'].max(axis=(0, 1)) / 65536, 2).tolist()}")

    # Ptot against level: Ptot is about 2^L times the mean power of the captured samples.
    level = []
    for amplitude in (128, 256, 512):
        signal = stimulus.ChainSignal(tones=[(20, 1.0)], peak=float(amplitude))
        case = stimulus.Case("level", (0,), 0, 0, 1, [signal, None, None, None], streamed=(0,), seed=5)
        period_i, period_q = stimulus.case_period(case)
        x_re, x_im = iqc.fft256(period_i[0:1], period_q[0:1])
        increment = iqc.pair_products(x_re, x_im)
        ptot = int((increment[..., iqc.ACC_UP, 1:] + increment[..., iqc.ACC_LO, 1:]).sum())
        level.append(f"{amplitude} counts: {ptot}")
    print("  Ptot of one snapshot of a tone, L = 0: " + ", ".join(level))

    # Constant corner input with the DC estimator bypassed, 256 snapshots.
    y = np.full((1, iqc.POINTS), -2048, np.int64)
    increment = iqc.pair_products(*iqc.fft256(y, y))
    acc = np.zeros_like(increment)
    wrapped = np.zeros(increment.shape, bool)
    for snapshot in range(256):
        acc, flag = iqc.accumulate(acc, increment, first=snapshot == 0)
        wrapped |= flag
    print(f"  I = Q = -2048 for 256 snapshots: pair 0 increments {increment[0, :, 0].tolist()}, "
          f"acc_im[0] = {acc[0, iqc.ACC_IM, 0]}, wrapped only in pair 0: {not wrapped[..., 1:].any()}")

    n = np.arange(iqc.POINTS)
    tone_re = np.round(2047 * np.cos(2 * np.pi * 96 * n / iqc.POINTS)).astype(np.int64)
    tone_im = np.round(2047 * np.sin(2 * np.pi * 96 * n / iqc.POINTS)).astype(np.int64)
    increment = iqc.pair_products(*iqc.fft256(tone_re, tone_im))
    print(f"  2,047-count tone at bin 96: acc_up after 256 snapshots {256 * increment[iqc.ACC_UP, 96]}")


def report_bounds():
    print("committed IRR bounds, rise from the first to the last period")
    for name, case in stimulus.CASES.items():
        irr_low, _, _ = generate_vectors.read_bounds(case, ROOT / "tests" / "cases")
        rise = irr_low[-1] - irr_low[0]
        members = list(case.chains)
        print(f"  {name}: {rise[members].min()} to {rise[members].max()} codes")


def main():
    settled_levels = report_long_runs("mismatch", (0, 1, 2))
    report_long_runs("stepmax", (0,))
    report_float_optimum(settled_levels)
    report_stepmax_monotonic()
    report_single_tone_gain()
    report_mode_gain()
    report_widths()
    report_bounds()
    return 0


if __name__ == "__main__":
    sys.exit(main())
