import contextlib
import sys
import traceback
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import generate_vectors, iqc, stimulus  # noqa: E402

CASES_DIR = ROOT / "tests" / "cases"
UNSEEN_STARTS = np.array([3, 250, 777, 1500, 2901, 4300])


def random_samples(rng, shape, bits=12):
    return rng.integers(-(1 << (bits - 1)), 1 << (bits - 1), shape)


# NUMBER FORMATS AND FFT
def test_twiddle_table():
    assert iqc.TWIDDLE_RE[0] == 16384 and iqc.TWIDDLE_IM[0] == 0
    assert iqc.TWIDDLE_RE[64] == 0 and iqc.TWIDDLE_IM[64] == -16384
    assert iqc.TWIDDLE_RE[128] == -16384

    # No entry may sit near a rounding tie, or float error could flip it.
    angle = 2 * np.pi * np.arange(iqc.POINTS) / iqc.POINTS
    for exact in (16384 * np.cos(angle), -16384 * np.sin(angle)):
        distance = np.abs(np.abs(exact - np.floor(exact)) - 0.5)
        assert distance.min() > 1e-6


def test_fft_matches_scaled_dft():
    rng = np.random.default_rng(1)
    x_re = random_samples(rng, (64, iqc.POINTS))
    x_im = random_samples(rng, (64, iqc.POINTS))
    out_re, out_im = iqc.fft256(x_re, x_im)
    reference = np.fft.fft(x_re + 1j * x_im, axis=-1) * 8 / iqc.POINTS
    error = np.abs(out_re + 1j * out_im - reference)
    assert error.max() < 3.0, error.max()


def test_fft_words_stay_below_23200():
    rng = np.random.default_rng(2)
    corner = np.full((1, iqc.POINTS), -2048)
    signs = rng.choice([-2048, 2047], (256, iqc.POINTS))
    n = np.arange(iqc.POINTS)
    tone_re = np.round(2047 * np.cos(2 * np.pi * 37 * n / iqc.POINTS))[None].astype(np.int64)
    tone_im = np.round(2047 * np.sin(2 * np.pi * 37 * n / iqc.POINTS))[None].astype(np.int64)
    peak = 0
    for x_re, x_im in ((corner, corner), (signs, signs[::-1]), (tone_re, tone_im)):
        _, _, stages = iqc.fft256(x_re, x_im, keep_stages=True)
        for stage_re, stage_im in stages:
            peak = max(peak, np.hypot(stage_re, stage_im).max())
    assert peak < 23200, peak


def test_fft_stage_pairs_cover_every_word_once():
    for stage in range(1, 9):
        top, bottom, m = iqc.fft_stage_pairs(stage)
        assert sorted(np.concatenate([top, bottom])) == list(range(iqc.POINTS))
        assert m.max() < iqc.PAIRS


# INPUT STAGE AND CORRECTOR
def test_dc_removal_settles_and_bypasses():
    samples = np.full((1, 4000), 300, np.int64)
    removed, estimate, clipped = iqc.dc_remove(samples, dc_shift=8)
    assert removed[0, 0] == 300 and abs(removed[0, -1]) <= 1 and clipped == 0
    assert abs(int(estimate[0]) - 300 * 4096) < 256

    removed_zero, _, _ = iqc.dc_remove(samples[:, :50], dc_shift=0)
    removed_one, _, _ = iqc.dc_remove(samples[:, :50], dc_shift=1)
    assert np.array_equal(removed_zero, removed_one)

    removed_bypass, estimate_bypass, _ = iqc.dc_remove(samples, bypass=True)
    assert np.array_equal(removed_bypass, samples) and estimate_bypass[0] == 0


def test_dc_removal_saturates():
    samples = np.concatenate([np.full(3000, 2047), np.full(10, -2048)])[None]
    removed, _, clipped = iqc.dc_remove(samples, dc_shift=8)
    assert removed[0, -10] == -2048 and clipped > 0


def test_zero_taps_give_the_delayed_input():
    rng = np.random.default_rng(3)
    d_re = random_samples(rng, (2, 300))
    d_im = random_samples(rng, (2, 300))
    zero = np.zeros((2, iqc.CONJ_TAPS), np.int64)
    y_re, y_im = iqc.correct(d_re, d_im, zero, zero)
    delay = iqc.direct_delay(iqc.CONJ_TAPS)
    start = iqc.CONJ_TAPS - 1 - delay
    assert np.array_equal(y_re, d_re[:, start:start + y_re.shape[-1]])
    assert np.array_equal(y_im, d_im[:, start:start + y_im.shape[-1]])


def test_corrector_matches_scalar_formula():
    rng = np.random.default_rng(4)
    d_re = random_samples(rng, 40)
    d_im = random_samples(rng, 40)
    w_re = random_samples(rng, iqc.CONJ_TAPS, bits=16)
    w_im = random_samples(rng, iqc.CONJ_TAPS, bits=16)
    y_re, y_im = iqc.correct(d_re, d_im, w_re, w_im)
    delay = iqc.direct_delay(iqc.CONJ_TAPS)
    for n in range(iqc.CONJ_TAPS - 1, 40):
        acc_re = int(d_re[n - delay]) << 15
        acc_im = int(d_im[n - delay]) << 15
        for k in range(iqc.CONJ_TAPS):
            acc_re += int(w_re[k]) * int(d_re[n - k]) + int(w_im[k]) * int(d_im[n - k])
            acc_im += int(w_im[k]) * int(d_re[n - k]) - int(w_re[k]) * int(d_im[n - k])
        expect_re = max(-2048, min(2047, (acc_re + (1 << 14)) >> 15))
        expect_im = max(-2048, min(2047, (acc_im + (1 << 14)) >> 15))
        assert (y_re[n - iqc.CONJ_TAPS + 1], y_im[n - iqc.CONJ_TAPS + 1]) == (expect_re, expect_im)


# STATISTICS
def test_pair_zero_and_first_snapshot_rule():
    rng = np.random.default_rng(5)
    x_re = random_samples(rng, iqc.POINTS, bits=14)
    x_im = random_samples(rng, iqc.POINTS, bits=14)
    increment = iqc.pair_products(x_re, x_im)
    assert increment[iqc.ACC_UP, 0] == increment[iqc.ACC_LO, 0]
    assert increment[iqc.ACC_RE, 0] == (int(x_re[0]) ** 2 - int(x_im[0]) ** 2 + 32) >> 6
    assert increment[iqc.ACC_LO, 1] == (int(x_re[255]) ** 2 + int(x_im[255]) ** 2 + 32) >> 6

    stale = np.full_like(increment, 12345)
    fresh, _ = iqc.accumulate(stale, increment, first=True)
    summed, _ = iqc.accumulate(stale, increment, first=False)
    assert np.array_equal(fresh, increment)
    assert np.array_equal(summed, stale + increment)


def test_pair_zero_pseudo_correlation_can_wrap():
    # The signed pair-0 sum reaches 2^31 and wraps.
    corner = np.full(iqc.POINTS, -2048)
    x_re, x_im = iqc.fft256(corner, corner)
    increment = iqc.pair_products(x_re, x_im)
    assert increment[iqc.ACC_IM, 0] == 1 << 23
    acc = increment
    wrapped = np.zeros(increment.shape, bool)
    for _ in range(255):
        acc, flag = iqc.accumulate(acc, increment, first=False)
        wrapped |= flag
    assert wrapped[iqc.ACC_IM, 0] and acc[iqc.ACC_IM, 0] == -(1 << 31)
    assert not wrapped[iqc.ACC_UP].any()


# TAP UPDATE AND IRR
def consistent_statistics(rng, snapshots=2):
    acc = None
    for snapshot in range(snapshots):
        x_re = random_samples(rng, (3, iqc.POINTS), bits=13)
        x_im = (x_re * 3 // 4 + random_samples(rng, (3, iqc.POINTS), bits=11))
        acc, _ = iqc.accumulate(acc, iqc.pair_products(x_re, x_im), first=snapshot == 0)
    return acc


def test_tap_tables_come_from_the_twiddle_table():
    m = np.arange(iqc.POINTS)
    angle = 2 * np.pi * m / iqc.POINTS
    assert np.array_equal(iqc.TAP_COSINE, np.round(16384 * np.cos(angle)).astype(np.int64))
    assert np.array_equal(iqc.TAP_SINE, np.round(16384 * np.sin(angle)).astype(np.int64))
    low = m[:iqc.PAIRS]
    assert np.array_equal(iqc.TAP_COSINE[low], iqc.TWIDDLE_RE[low])
    assert np.array_equal(iqc.TAP_SINE[low], -iqc.TWIDDLE_IM[low])
    assert np.array_equal(iqc.TAP_COSINE[low + 128], -iqc.TAP_COSINE[low])
    assert np.array_equal(iqc.TAP_SINE[low + 128], -iqc.TAP_SINE[low])

    # Signed k - D: tap 0 at T = 4 sits at m = -b mod 256.
    phase = iqc.tap_phase(4)
    assert phase[0, 0] == 255 and phase[1, 5] == 0 and phase[3, 126] == 254


def scalar_update(acc, working_re, working_im, step, taps):
    """The Tap update section line by line, on Python integers."""
    ptot = sum(int(acc[iqc.ACC_UP, b]) + int(acc[iqc.ACC_LO, b]) for b in range(1, iqc.PAIRS))
    if ptot < 1 << 16:
        return None
    h = ptot.bit_length() - 1 - 15
    delay = (taps - 1) // 2
    q = 0
    g = [[0, 0] for _ in range(taps)]
    for b in range(1, iqc.PAIRS):
        pu = int(acc[iqc.ACC_UP, b]) >> h
        pl = int(acc[iqc.ACC_LO, b]) >> h
        rr = int(acc[iqc.ACC_RE, b]) >> h
        ri = int(acc[iqc.ACC_IM, b]) >> h
        q += (pu + pl) * (pu + pl)
        for k in range(taps):
            m = (b * (k - delay)) % 256
            cosine = round(16384 * np.cos(2 * np.pi * m / 256))
            sine = round(16384 * np.sin(2 * np.pi * m / 256))
            vc = ((pl + pu) * cosine + (1 << 13)) >> 14
            vs = ((pl - pu) * sine + (1 << 13)) >> 14
            g[k][0] += rr * vc - ri * vs
            g[k][1] += rr * vs + ri * vc
    shift = q.bit_length() - 1 - 15
    reciprocal = (1 << 31) // (q >> shift)
    taps_out = []
    for k in range(taps):
        pair = []
        for part, working in ((0, working_re[k]), (1, working_im[k])):
            n = g[k][part] >> shift
            dw = -((n * reciprocal + (1 << (step + 9))) >> (step + 10))
            pair.append(max(-(1 << 23), min((1 << 23) - 1, int(working) + dw)))
        taps_out.append(pair)
    return taps_out, q, g


def test_tap_update_matches_scalar_formula():
    rng = np.random.default_rng(11)
    acc = consistent_statistics(rng, snapshots=3)
    for taps in (3, 4, 5):
        working_re = rng.integers(-(1 << 22), 1 << 22, (3, taps))
        working_im = rng.integers(-(1 << 22), 1 << 22, (3, taps))
        for step in (0, 1, 7):
            update = iqc.tap_update(acc, working_re, working_im, working_re >> 8, working_im >> 8, step)
            for chain in range(3):
                taps_out, q, g = scalar_update(acc[chain], working_re[chain], working_im[chain], step, taps)
                assert update["q"][chain] == q
                assert update["g_re"][chain].tolist() == [value[0] for value in g]
                assert update["g_im"][chain].tolist() == [value[1] for value in g]
                assert update["working_re"][chain].tolist() == [value[0] for value in taps_out]
                assert update["working_im"][chain].tolist() == [value[1] for value in taps_out]


def test_tap_update_is_the_normalized_lms_step():
    # The float step w - 2^-S g / (4 sum (Pu + Pl)^2) on the scaled words pu, pl, rr and ri, in working-tap LSBs.
    rng = np.random.default_rng(6)
    acc = consistent_statistics(rng)
    zero = np.zeros((3, iqc.CONJ_TAPS), np.int64)
    delay = iqc.direct_delay(iqc.CONJ_TAPS)
    pairs = np.arange(1, iqc.PAIRS)
    for step in (0, 2, 4, 15):
        update = iqc.tap_update(acc, zero, zero, zero, zero, step)
        assert update["applied"].all()
        upper = update["pu"].astype(float)
        lower = update["pl"].astype(float)
        correlation = update["rr"] + 1j * update["ri"]
        normal = ((upper + lower) ** 2).sum(axis=-1)

        # Error budget: the rounding of vc and vs with the table's own, one LSB of n(k), the floors of M and R.
        vc_error = 0.5 + (lower + upper) / 32768
        rounding = np.sqrt(2) * ((np.abs(update["rr"]) + np.abs(update["ri"])) * vc_error).sum(axis=-1)
        for k in range(iqc.CONJ_TAPS):
            phi = 2 * np.pi * pairs * (k - delay) / iqc.POINTS
            gradient = (correlation * ((lower + upper) * np.cos(phi) + 1j * (lower - upper) * np.sin(phi))).sum(axis=-1)
            expect = -2.0 ** -step * gradient / (4 * normal) * 2 ** 23
            dw = update["dw_re"][:, k] + 1j * update["dw_im"][:, k]
            slack = (2.0 ** (21 - step) * rounding / normal + np.sqrt(2) * (2.0 ** (6 - step) + 1)
                     + 2.0 ** -13 * np.abs(expect))
            assert np.all(np.abs(dw - expect) <= slack), (step, k, np.abs(dw - expect), slack)


def test_tap_update_threshold_and_saturation():
    acc = np.zeros((2, 4, iqc.PAIRS), np.int64)
    acc[0, iqc.ACC_UP, 5] = (1 << 15) - 1
    acc[0, iqc.ACC_LO, 5] = 1 << 15
    acc[1, iqc.ACC_UP, 5] = 1 << 15
    acc[1, iqc.ACC_LO, 5] = 1 << 15
    acc[:, iqc.ACC_RE, 5] = 1 << 12
    working = np.full((2, iqc.CONJ_TAPS), 1000, np.int64)
    shadow = np.full((2, iqc.CONJ_TAPS), 7, np.int64)
    update = iqc.tap_update(acc, working, working, shadow, shadow, 0)
    assert update["applied"].tolist() == [False, True]
    assert np.all(update["working_re"][0] == 1000) and np.all(update["shadow_re"][0] == 7)
    assert update["exponent"][1] == 16 and update["q"][1] == 1 << 30
    assert update["mantissa"][1] == 1 << 15 and update["reciprocal"][1] == 1 << 16

    # Pair 9 at |R| = Pu = Pl moves tap D by exactly 2^20 against the sign of R, which holds a tap at its limit.
    zero = np.zeros((1, iqc.CONJ_TAPS), np.int64)
    for sign, limit, shadow_limit in ((-1, (1 << 23) - 1, 32767), (1, -(1 << 23), -32768)):
        acc = np.zeros((1, 4, iqc.PAIRS), np.int64)
        acc[0, iqc.ACC_UP, 9] = 1 << 20
        acc[0, iqc.ACC_LO, 9] = 1 << 20
        acc[0, iqc.ACC_RE, 9] = sign * (1 << 20)
        edge = np.full((1, iqc.CONJ_TAPS), limit, np.int64)
        update = iqc.tap_update(acc, edge, zero, edge >> 8, zero, 0)
        assert update["dw_re"][0, 1] == -sign * (1 << 20)
        assert update["working_re"][0, 1] == limit and update["shadow_re"][0, 1] == shadow_limit


def test_q_shift_is_never_negative():
    # The smallest Q for Ptot = 2^16: every word odd, so the shift by h = 1 drops the most.
    acc = np.zeros((1, 4, iqc.PAIRS), np.int64)
    acc[0, iqc.ACC_UP, 1:] = 259
    acc[0, iqc.ACC_LO, 1:] = 259
    acc[0, iqc.ACC_UP, 1] += (1 << 16) - 254 * 259
    zero = np.zeros((1, iqc.CONJ_TAPS), np.int64)
    update = iqc.tap_update(acc, zero, zero, zero, zero, 0)
    assert update["ptot"][0] == 1 << 16
    assert update["q"][0] > 1 << 21 and update["applied"][0]


def test_widths_are_checked():
    # Accumulators that no statistics pass can write: |acc_re| far above the pair's power.
    acc = np.zeros((1, 4, iqc.PAIRS), np.int64)
    acc[0, iqc.ACC_UP, 3] = 1 << 16
    acc[0, iqc.ACC_RE, 3] = (1 << 31) - 1
    zero = np.zeros((1, iqc.CONJ_TAPS), np.int64)
    try:
        iqc.tap_update(acc, zero, zero, zero, zero, 0)
    except AssertionError as error:
        assert "rr, ri" in str(error)
    else:
        raise AssertionError("a 30-bit rr passed the width check")


def test_software_tap_write():
    tap_i, tap_q, working_i, working_q = iqc.software_tap_write(0x8001_7FFF)
    assert (tap_i, tap_q, working_i, working_q) == (-32767, 32767, -32767 * 256, 32767 * 256)


def test_irr_codes():
    assert iqc.log_code(1) == 0 and iqc.log_code(7) == 16 + 0 and iqc.log_code(8) == 24
    assert iqc.log_code(15) == 31 and iqc.log_code(1 << 20) == 160
    acc = np.zeros((3, 4, iqc.PAIRS), np.int64)
    acc[1, iqc.ACC_UP, 40] = 1 << 20
    acc[2, iqc.ACC_UP, 40] = 1 << 20
    acc[2, iqc.ACC_RE, 40] = -(1 << 10)
    acc[2, iqc.ACC_IM, 40] = 1 << 9
    irr = iqc.irr_estimate(acc)
    assert irr[0].tolist() == [0, 0, 0, 0]
    assert irr[1, 1] == 32767
    assert irr[2, 1] == 2 * (160 - iqc.log_code((1 << 10) + (1 << 8)))


# LOOP
def run_case(name, starts=UNSEEN_STARTS, seed=7):
    return generate_vectors.run_case(stimulus.CASES[name], starts, np.random.default_rng(seed))


def test_outer_taps_move_independently():
    record = run_case("mismatch")
    members = list(stimulus.CASES["mismatch"].chains)
    difference = (record["working_re"][..., 0] - record["working_re"][..., 2])[:, -1, members]
    assert np.all(np.abs(difference) > 1 << 8)


def test_one_tone_pair_is_a_newton_step():
    # A frequency-flat mismatch of 5% and 4 degrees leaves 27 dB. At S = 0 a
    # period takes T / 4 of a Newton step, so T = 4 removes it in one period
    # and T = 3 leaves a quarter of the image after each.
    periods = 2 if iqc.CONJ_TAPS >= 4 else 4
    for bin_index in (1, 50, -100):
        signal = stimulus.ChainSignal(tones=[(bin_index, 1.0)], gain=1.05, phase_deg=4.0)
        case = stimulus.Case("tone", (0,), 0, 0, periods, [signal, None, None, None], streamed=(0,), seed=3)
        record = generate_vectors.run_case(case, np.array([2000]), np.random.default_rng(3))
        image = generate_vectors.tone_image_db(case, record["acc"])[0, :, 0]
        assert image[0] < 30 and image[-1] > 55, (bin_index, image)
        if iqc.CONJ_TAPS == 3:
            assert abs(image[1] - image[0] - 20 * np.log10(4)) < 1.5, (bin_index, image)


def test_freeze_and_chain_mask():
    case = stimulus.CASES["mismatch"]
    starts = generate_vectors.capture_schedule(case, UNSEEN_STARTS[:2], np.random.default_rng(8))
    removed, _ = generate_vectors.removed_stream(case, int(starts.max()) + iqc.POINTS + 1)
    frozen = iqc.run_loop(removed[0], removed[1], starts, 2, 1, 2, freeze=True)
    assert not frozen["taps_re"].any() and not frozen["working_im"].any()
    assert np.all(frozen["irr"] > 0)

    masked = iqc.run_loop(removed[0], removed[1], starts, 2, 1, 2, chains=(0, 2))
    assert not masked["taps_re"][:, :, [1, 3]].any() and not masked["irr"][:, :, [1, 3]].any()
    assert masked["taps_re"][:, :, [0, 2]].any()


def test_stepmax_image_falls_every_period():
    # The image is taken from the active taps, because the accumulators of one
    # capture carry rounding noise of about 0.15 dB from period to period.
    case = stimulus.CASES["stepmax"]
    record = run_case("stepmax")
    taps = record["taps_re"] + 1j * record["taps_im"]
    image = generate_vectors.corrected_image_db(case, taps)
    start = generate_vectors.corrected_image_db(case, np.zeros((iqc.CHAINS, iqc.CONJ_TAPS)))
    image = np.concatenate([np.broadcast_to(start, (image.shape[0], 1, iqc.CHAINS)), image], axis=1)
    assert np.all(np.diff(image, axis=1) > 0)
    assert np.all(image[:, 1] - image[:, 0] > 4)


def test_largest_step_keeps_every_mode_within_t_over_4():
    # One pair near DC with independent content on its two sides, from expected statistics.
    violations = []
    for taps in (3, 4, 5):
        for label, powers in (("upper side only", {1: (4e6, 0)}), ("both sides", {1: (2e6, 2e6)})):
            ratio, correlation = stimulus.expected_loop(taps, 0, 1.05, 4.0, powers, 4)
            gain = 1 - (correlation[1] / correlation[0]).real
            if gain > taps / 4 + 0.01:
                violations.append(f"T = {taps}, {label}: mode gain {gain:.3f} above T / 4")
            if np.any(np.diff(20 * np.log10(ratio)) > 0.01):
                violations.append(f"T = {taps}, {label}: image " + " ".join(f"{20 * np.log10(r):.1f}" for r in ratio)
                                  + " dB does not fall")
    assert not violations, "; ".join(violations)


# COMMITTED VECTORS
def test_committed_files_have_the_stated_format():
    for name, case in stimulus.CASES.items():
        for suffix, lines, digits in (("stim", 1024, 6), ("irr_min", case.periods * 16, 4),
                                      ("taps_min", case.periods * 16, 8), ("taps_max", case.periods * 16, 8)):
            text = (CASES_DIR / f"{name}.{suffix}.hex").read_text().splitlines()
            assert text[0] == generate_vectors.HEADER
            assert len(text) == lines + 1
            for line in text[1:]:
                assert len(line) == digits and int(line, 16) >= 0


def test_committed_stimulus_matches_the_generator():
    for name, case in stimulus.CASES.items():
        period_i, period_q = stimulus.case_period(case)
        words = generate_vectors.read_hex(CASES_DIR / f"{name}.stim.hex")
        assert np.array_equal(generate_vectors.to_signed(words >> 12, 12), period_i.reshape(-1))
        assert np.array_equal(generate_vectors.to_signed(words & 0xFFF, 12), period_q.reshape(-1))


def test_unseen_alignments_stay_inside_the_bounds():
    for name, case in stimulus.CASES.items():
        bounds = generate_vectors.read_bounds(case, CASES_DIR)
        record = run_case(name, seed=9)
        assert generate_vectors.bound_violations(record, bounds) == (0, 0), name


# MUTANTS
@contextlib.contextmanager
def patched(**replacements):
    saved = {name: getattr(iqc, name) for name in replacements}
    for name, value in replacements.items():
        setattr(iqc, name, value)
    try:
        yield
    finally:
        for name, value in saved.items():
            setattr(iqc, name, value)


def mutant_patches(name):
    original_update = iqc.tap_update
    original_correct = iqc.correct_unsaturated
    original_accumulate = iqc.accumulate

    def late_commit():
        held = {}

        def update(acc, working_re, working_im, shadow_re, shadow_im, step):
            result = original_update(acc, working_re, working_im, shadow_re, shadow_im, step)
            previous = held.get("shadow", (shadow_re, shadow_im))
            held["shadow"] = (result["shadow_re"], result["shadow_im"])
            result["shadow_re"], result["shadow_im"] = previous
            return result
        return update

    def truncating_butterfly(a_re, a_im, b_re, b_im, w_re, w_im):
        p_re = w_re * b_re - w_im * b_im
        p_im = w_re * b_im + w_im * b_re
        return ((((a_re << 14) + p_re) >> 15, ((a_im << 14) + p_im) >> 15),
                (((a_re << 14) - p_re) >> 15, ((a_im << 14) - p_im) >> 15))

    def narrow_accumulate(acc, increment, first):
        total = increment if first else acc + increment
        stored = total.copy()
        stored[..., :2, :] = iqc.wrap(total[..., :2, :], 29, signed=True)
        stored[..., 2:, :] = iqc.wrap(total[..., 2:, :], 29, signed=False)
        return stored, np.zeros(total.shape, bool)

    patches = {
        "step_plus_one": lambda: {"tap_update": lambda acc, a, b, c, d, step: original_update(acc, a, b, c, d, step + 1)},
        "no_first_snapshot_clear": lambda: {"accumulate": lambda acc, inc, first: original_accumulate(acc, inc, False)},
        "tap_q_negated": lambda: {"correct_unsaturated": lambda d_re, d_im, w_re, w_im: original_correct(d_re, d_im, w_re, -w_im)},
        "taps_i_q_swapped": lambda: {"correct_unsaturated": lambda d_re, d_im, w_re, w_im: original_correct(d_re, d_im, w_im, w_re)},
        "direct_delay_zero": lambda: {"direct_delay": lambda taps: 0},
        "butterfly_truncates": lambda: {"butterfly": truncating_butterfly},
        "statistics_shift_7": lambda: {"pair_products": lambda x_re, x_im: iqc.round_shift(iqc.exact_products(x_re, x_im), 7)},
        "commit_one_period_late": lambda: {"tap_update": late_commit()},
        "accumulator_29_bits": lambda: {"accumulate": narrow_accumulate},
        "statistics_of_the_next_chain": lambda: {"accumulate": lambda acc, inc, first: original_accumulate(
            acc, np.roll(inc, 1, axis=1) if inc.shape[1] > 1 else inc, first)},
        "update_sine_negated": lambda: {"TAP_SINE": -iqc.TAP_SINE},
        "update_without_sine": lambda: {"TAP_SINE": np.zeros_like(iqc.TAP_SINE)},
        "update_phase_of_magnitude": lambda: {"tap_phase": lambda taps=iqc.CONJ_TAPS: (
            np.arange(1, iqc.PAIRS)[None, :] * np.abs(np.arange(taps)[:, None] - iqc.direct_delay(taps))) % iqc.POINTS},
    }
    return patches[name]


MUTANTS = ("step_plus_one", "no_first_snapshot_clear", "tap_q_negated", "taps_i_q_swapped",
           "direct_delay_zero", "butterfly_truncates", "commit_one_period_late", "accumulator_29_bits",
           "statistics_of_the_next_chain", "statistics_shift_7", "update_sine_negated",
           "update_without_sine", "update_phase_of_magnitude")


def mutant_violations(name):
    found = {}
    for case_name, case in stimulus.CASES.items():
        bounds = generate_vectors.read_bounds(case, CASES_DIR)
        with patched(**mutant_patches(name)()):
            record = run_case(case_name, starts=UNSEEN_STARTS[:3], seed=10)
        found[case_name] = generate_vectors.bound_violations(record, bounds)
    return found


def test_bounds_catch_every_mutant():
    missed = []
    for name in MUTANTS:
        found = mutant_violations(name)
        print(f"  mutant {name}: " + ", ".join(f"{case} {counts[0]} IRR, {counts[1]} taps"
                                               for case, counts in found.items()))
        if not any(sum(counts) for counts in found.values()):
            missed.append(name)
    assert not missed, f"mutants inside every bound: {missed}"


def main():
    tests = [(name, value) for name, value in globals().items() if name.startswith("test_") and callable(value)]
    passed = 0
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
        else:
            passed += 1
            print(f"PASS {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
