import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import generate_vectors, iqc, stimulus  # noqa: E402

LONG_PERIODS = 400
LONG_RUNS = np.array([0, 37, 150, 300, 611, 1000, 2000, 4200])


def floor_periods(image, tolerance=1.0, tail=40):
    """Settled level (mean of the last periods) and the first period within tolerance of it."""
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


def report_long_runs():
    case = stimulus.CASES["mismatch"]
    print(f"mismatch stimulus, L = {case.avg_len}, {LONG_PERIODS} periods, {len(LONG_RUNS)} alignments")
    print("  S | chain | after 8 | after 32 | after 128 | settled, dB | periods to within 1 dB | settled IRR codes")
    for step in (0, 2, 4):
        record, image = long_run(case, step)
        median = np.median(image, axis=0)
        for chain in case.chains:
            settled, first = floor_periods(median[:, chain])
            codes = record["irr"][:, -1, chain]
            print(f"  {step} | {chain} | {median[7, chain]:5.1f} | {median[31, chain]:5.1f} | "
                  f"{median[127, chain]:5.1f} | {settled:5.1f} | {first:4d} | "
                  f"{codes.min(axis=0).tolist()} to {codes.max(axis=0).tolist()}")
        equal = np.array_equal(record["working_re"][..., 0], record["working_re"][..., 2]) and \
            np.array_equal(record["working_im"][..., 0], record["working_im"][..., 2])
        print(f"  S = {step}: working taps k = 0 and k = 2 equal in every period and run: {equal}")


# FLOAT REFERENCE
def float_optimum(case, chain):
    """Tone image rejection in floating point: no taps, best free taps, best with w(0) = w(2), loop fixed point."""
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
    paired = np.stack([basis[:, 0] + basis[:, 2], basis[:, 1], basis[:, 3]], axis=1)
    v = np.linalg.lstsq(paired[mirrors], -direct[mirrors], rcond=None)[0]
    symmetric = np.array([v[0], v[1], v[0], v[2]])

    w = np.zeros(iqc.CONJ_TAPS, complex)
    pairs = np.arange(1, iqc.PAIRS)
    angle = 2 * np.pi * pairs / iqc.POINTS
    for _ in range(4000):
        spectrum = direct + basis @ w
        upper = spectrum[pairs]
        lower = spectrum[iqc.POINTS - pairs]
        correlation = upper * lower
        total = np.sum(np.abs(upper) ** 2 + np.abs(lower) ** 2)
        for k in range(iqc.CONJ_TAPS):
            w[k] -= 0.25 * np.sum(correlation * np.cos(angle * abs(k - delay))) / total
    return rejection(np.zeros(iqc.CONJ_TAPS)), rejection(free), rejection(symmetric), rejection(w)


def report_float_optimum():
    case = stimulus.CASES["mismatch"]
    print("mismatch stimulus in floating point, tone image rejection in dB")
    print("  chain | no correction | best 4 free taps | best with w(0) = w(2) | loop fixed point")
    for chain in case.chains:
        values = float_optimum(case, chain)
        print(f"  {chain} | " + " | ".join(f"{v:6.1f}" for v in values))


# STEP STABILITY
def report_stepmax_monotonic():
    case = stimulus.CASES["stepmax"]
    rng = np.random.default_rng(case.seed)
    record = generate_vectors.run_case(case, generate_vectors.FIRST_STARTS, rng)
    image = generate_vectors.tone_image_db(case, record["acc"])
    rise = np.diff(image, axis=1)
    irr_drop = -np.diff(record["irr"], axis=1)
    ratio = iqc.image_ratio(record["acc"])
    ratio_rise = np.diff(20 * np.log10(ratio), axis=1)
    print(f"stepmax, {len(generate_vectors.FIRST_STARTS)} alignments, {case.periods} periods")
    print(f"  tone image rejection falls between periods in {np.count_nonzero(rise < 0)} of {rise.size} steps, "
          f"smallest change {rise.min():+.2f} dB")
    print(f"  sum |pseudo-correlation| / Ptot rises in {np.count_nonzero(ratio_rise > 0)} of {ratio_rise.size} steps, "
          f"by at most {ratio_rise.max():.2f} dB")
    print(f"  a subband IRR code falls in {np.count_nonzero(irr_drop > 0)} of {irr_drop.size} steps, "
          f"by at most {irr_drop.max()} codes ({0.376 * irr_drop.max():.1f} dB)")
    below = record["irr"][:, :-1] < 120
    print(f"  from codes below 120 (45 dB): falls in {np.count_nonzero(irr_drop[below] > 0)} of "
          f"{np.count_nonzero(below)} steps, by at most {irr_drop[below].max()} codes")
    worst = np.unravel_index(np.argmax(irr_drop), irr_drop.shape)
    print(f"  largest IRR fall: run {worst[0]}, period {worst[1]} to {worst[1] + 1}, chain {worst[2]}, "
          f"subband {worst[3]}: {record['irr'][worst[0], worst[1], worst[2], worst[3]]} to "
          f"{record['irr'][worst[0], worst[1] + 1, worst[2], worst[3]]}")


def report_single_tone_gain():
    print("single tone, frequency-flat mismatch (5% gain, 4 degrees), S = 0, L = 0")
    print("  bin | image rejection after periods 0, 1, 2, 3 (dB)")
    for bin_index in (1, 8, 32, 64, 100, -3, -50):
        signal = stimulus.ChainSignal(tones=[(bin_index, 1.0)], gain=1.05, phase_deg=4.0)
        case = stimulus.Case("tone", (0,), 0, 0, 4, [signal, None, None, None], streamed=(0,), seed=3)
        rng = np.random.default_rng(3)
        record = generate_vectors.run_case(case, np.array([2000]), rng)
        image = generate_vectors.tone_image_db(case, record["acc"])[0, :, 0]
        print(f"  {bin_index:4d} | " + " ".join(f"{v:6.1f}" for v in image))


# WIDTHS
def report_widths():
    print("widths")
    for name in ("mismatch", "stepmax"):
        case = stimulus.CASES[name]
        rng = np.random.default_rng(case.seed)
        record = generate_vectors.run_case(case, generate_vectors.FIRST_STARTS[::16], rng)
        n_peak = max(np.abs(record["n_re"]).max(), np.abs(record["n_im"]).max())
        print(f"  {name}: largest |n(k)| {n_peak}, largest |dw(k)| "
              f"{max(np.abs(record['dw_re']).max(), np.abs(record['dw_im']).max())}, "
              f"Ptot / 2^16 per chain from {np.round(record['ptot'].min(axis=(0, 1)) / 65536, 2).tolist()} "
              f"to {np.round(record['ptot'].max(axis=(0, 1)) / 65536, 2).tolist()}")

    # A real input (Q rail at zero) is all image, which is the largest n(D) that statistics can give.
    signal = stimulus.ChainSignal(tones=[(5, 1.0), (-40, 0.8), (77, 0.7), (-110, 0.9)], peak=1500.0)
    case = stimulus.Case("real", (0,), 0, 0, 1, [signal, None, None, None], streamed=(0,), seed=4)
    period_i, _ = stimulus.case_period(case)
    samples = np.zeros((2, iqc.CHAINS, 4096), np.int64)
    samples[0, 0] = period_i[0][np.arange(4096) % iqc.POINTS]
    removed, _, _ = iqc.dc_remove(samples)
    record = iqc.run_loop(removed[0], removed[1], np.full((1, 1, iqc.CHAINS), 3000), 1, 0, 0, chains=(0,))
    print(f"  I-only input: Ptot {record['ptot'][0, 0, 0]}, n(D) = {record['n_re'][0, 0, 0, 1]} "
          f"{record['n_im'][0, 0, 0, 1]:+d}j, dw(D) = {record['dw_re'][0, 0, 0, 1]} {record['dw_im'][0, 0, 0, 1]:+d}j")

    # Constant corner input with the DC estimator bypassed, 256 snapshots.
    y = np.full((1, 1, iqc.POINTS), -2048, np.int64)
    x_re, x_im = iqc.fft256(y, y)
    increment = iqc.pair_products(x_re, x_im)
    acc = np.zeros_like(increment)
    wrapped = np.zeros(increment.shape, bool)
    for snapshot in range(256):
        acc, flag = iqc.accumulate(acc, increment, first=snapshot == 0)
        wrapped |= flag
    print(f"  I = Q = -2048 for 256 snapshots: X[0] = {x_re[0, 0, 0]} {x_im[0, 0, 0]:+d}j, pair 0 increments "
          f"{increment[0, 0, :, 0].tolist()}, acc_im[0] = {acc[0, 0, iqc.ACC_IM, 0]}, wrapped: {bool(wrapped.any())}")

    # Ptot against level: Ptot is about 2^L times the mean power of the captured samples.
    level = []
    for amplitude in (128, 256, 512):
        signal = stimulus.ChainSignal(tones=[(20, 1.0)], peak=float(amplitude))
        case = stimulus.Case("level", (0,), 0, 0, 1, [signal, None, None, None], streamed=(0,), seed=5)
        period_i, period_q = stimulus.case_period(case)
        y_re = period_i[:, None, :]
        y_im = period_q[:, None, :]
        x_re, x_im = iqc.fft256(y_re[0:1], y_im[0:1])
        increment = iqc.pair_products(x_re, x_im)
        ptot = int((increment[..., iqc.ACC_UP, 1:] + increment[..., iqc.ACC_LO, 1:]).sum())
        level.append(f"{amplitude} counts: {ptot}")
    print("  Ptot of one snapshot of a tone, L = 0: " + ", ".join(level))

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
    report_long_runs()
    report_float_optimum()
    report_stepmax_monotonic()
    report_single_tone_gain()
    report_widths()
    report_bounds()
    return 0


if __name__ == "__main__":
    sys.exit(main())
