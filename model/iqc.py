import numpy as np

CHAINS = 4
POINTS = 256
PAIRS = 128
SUBBANDS = 4
CONJ_TAPS = 3

ACC_RE, ACC_IM, ACC_UP, ACC_LO = range(4)


# FIXED-POINT ARITHMETIC
def saturate(value, bits):
    return np.clip(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def wrap(value, bits, signed):
    value = np.asarray(value, dtype=np.int64) & ((1 << bits) - 1)
    if signed:
        value = np.where(value >= 1 << (bits - 1), value - (1 << bits), value)
    return value


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def leading_one(value):
    # The float conversion is exact below 2^53, and every caller stays below 2^41.
    value = np.asarray(value, dtype=np.int64)
    assert np.all(value < 1 << 53)
    _, exponent = np.frexp(value.astype(np.float64))
    return exponent.astype(np.int64) - 1


def direct_delay(taps):
    return (taps - 1) // 2


# INPUT STAGE
def dc_step(estimate, sample, dc_shift=8, bypass=False):
    """Returns the unsaturated difference as well, so that callers can see clipping."""
    if bypass:
        return sample, estimate, sample
    shift = max(int(dc_shift), 1)
    difference = sample - (estimate >> 12)
    estimate = estimate + (((sample << 12) - estimate) >> shift)
    return saturate(difference, 12), estimate, difference


def dc_remove(samples, dc_shift=8, bypass=False, estimate=None):
    """Returns the removed samples, the final estimate and the number of clipped samples."""
    samples = np.asarray(samples, dtype=np.int64)
    if estimate is None:
        estimate = np.zeros(samples.shape[:-1], dtype=np.int64)
    removed = np.empty_like(samples)
    clipped = 0
    for n in range(samples.shape[-1]):
        removed[..., n], estimate, difference = dc_step(estimate, samples[..., n], dc_shift, bypass)
        clipped += int(np.count_nonzero(removed[..., n] != difference))
    return removed, estimate, clipped


# WIDELY-LINEAR CORRECTOR
def correct_unsaturated(d_re, d_im, w_re, w_im):
    """The sample axis of d starts with T - 1 history samples, so the result is T - 1 shorter."""
    taps = w_re.shape[-1]
    delay = direct_delay(taps)
    length = d_re.shape[-1] - (taps - 1)

    def lagged(x, k):
        return x[..., taps - 1 - k:taps - 1 - k + length]

    acc_re = lagged(d_re, delay) << 15
    acc_im = lagged(d_im, delay) << 15
    for k in range(taps):
        wi = w_re[..., k:k + 1]
        wq = w_im[..., k:k + 1]
        di = lagged(d_re, k)
        dq = lagged(d_im, k)
        acc_re = acc_re + wi * di + wq * dq
        acc_im = acc_im + wq * di - wi * dq
    return round_shift(acc_re, 15), round_shift(acc_im, 15)


def correct(d_re, d_im, w_re, w_im):
    y_re, y_im = correct_unsaturated(d_re, d_im, w_re, w_im)
    return saturate(y_re, 12), saturate(y_im, 12)


# FFT
def twiddle(m):
    angle = 2.0 * np.pi * np.asarray(m) / POINTS
    w_re = np.round(16384.0 * np.cos(angle)).astype(np.int64)
    w_im = np.round(-16384.0 * np.sin(angle)).astype(np.int64)
    return w_re, w_im


def bit_reverse(index, bits=8):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (index & 1)
        index >>= 1
    return result


BIT_REVERSED = np.array([bit_reverse(i) for i in range(POINTS)])
TWIDDLE_RE, TWIDDLE_IM = twiddle(np.arange(POINTS))


def butterfly(a_re, a_im, b_re, b_im, w_re, w_im):
    p_re = w_re * b_re - w_im * b_im
    p_im = w_re * b_im + w_im * b_re
    half = 1 << 14
    top = (((a_re << 14) + p_re + half) >> 15, ((a_im << 14) + p_im + half) >> 15)
    bottom = (((a_re << 14) - p_re + half) >> 15, ((a_im << 14) - p_im + half) >> 15)
    return top, bottom


def fft_stage_pairs(stage):
    h = 1 << (stage - 1)
    index = np.arange(POINTS)
    top = index[(index % (2 * h)) < h]
    return top, top + h, (top % h) * (POINTS // 2 // h)


def fft256(x_re, x_im, keep_stages=False):
    """Capture words in natural order in, X[0] to X[255] out, as 16-bit words."""
    a_re = np.asarray(x_re, dtype=np.int64)[..., BIT_REVERSED] << 3
    a_im = np.asarray(x_im, dtype=np.int64)[..., BIT_REVERSED] << 3
    stages = []
    for stage in range(1, 9):
        top, bottom, m = fft_stage_pairs(stage)
        (t_re, t_im), (b_re, b_im) = butterfly(
            a_re[..., top], a_im[..., top], a_re[..., bottom], a_im[..., bottom],
            TWIDDLE_RE[m], TWIDDLE_IM[m])
        a_re = a_re.copy()
        a_im = a_im.copy()
        a_re[..., top] = t_re
        a_im[..., top] = t_im
        a_re[..., bottom] = b_re
        a_im[..., bottom] = b_im
        if keep_stages:
            stages.append((a_re, a_im))
    if keep_stages:
        return a_re, a_im, stages
    return a_re, a_im


# STATISTICS
UPPER_BIN = np.arange(PAIRS)
LOWER_BIN = (POINTS - UPPER_BIN) % POINTS


def exact_products(x_re, x_im):
    """Pseudo-correlation and both powers of every pair, stacked on axis -2."""
    ur = x_re[..., UPPER_BIN]
    ui = x_im[..., UPPER_BIN]
    lr = x_re[..., LOWER_BIN]
    li = x_im[..., LOWER_BIN]
    return np.stack([ur * lr - ui * li, ur * li + ui * lr,
                     ur * ur + ui * ui, lr * lr + li * li], axis=-2)


def pair_products(x_re, x_im):
    return round_shift(exact_products(x_re, x_im), 6)


def accumulate(acc, increment, first):
    """Returns the new banks and a flag per bank word that is set where the 32-bit sum wrapped."""
    total = increment if first else acc + increment
    stored = np.empty_like(total)
    stored[..., :2, :] = wrap(total[..., :2, :], 32, signed=True)
    stored[..., 2:, :] = wrap(total[..., 2:, :], 32, signed=False)
    return stored, stored != total


# TAP UPDATE
# C(m) and Sn(m) are the FFT's table entries 0 to 127, negated for m + 128.
TAP_COSINE = np.concatenate([TWIDDLE_RE[:PAIRS], -TWIDDLE_RE[:PAIRS]])
TAP_SINE = np.concatenate([-TWIDDLE_IM[:PAIRS], TWIDDLE_IM[:PAIRS]])


def tap_phase(taps=CONJ_TAPS):
    """m = (b (k - D)) mod 256 for k = 0 to T - 1 and b = 1 to 127, (T, 127)."""
    delay = direct_delay(taps)
    pairs = np.arange(1, PAIRS)
    return (pairs[None, :] * (np.arange(taps)[:, None] - delay)) % POINTS


def update_weights(taps=CONJ_TAPS):
    m = tap_phase(taps)
    return TAP_COSINE[m], TAP_SINE[m]


def check_width(name, value, bits, signed):
    low, high = (-(1 << (bits - 1)), (1 << (bits - 1)) - 1) if signed else (0, (1 << bits) - 1)
    value = np.asarray(value)
    assert np.all((value >= low) & (value <= high)), \
        f"{name} outside {bits} bits {'signed' if signed else 'unsigned'}: {value.min()} to {value.max()}"


def tap_update(acc, working_re, working_im, shadow_re, shadow_im, step):
    """acc is (..., 4, 128), taps are (..., T). Returns every intermediate of the update."""
    taps = working_re.shape[-1]
    cosine, sine = update_weights(taps)
    pairs = slice(1, PAIRS)

    # Power scale
    ptot = (acc[..., ACC_UP, pairs] + acc[..., ACC_LO, pairs]).sum(axis=-1)
    check_width("Ptot", ptot, 40, signed=False)
    powered = ptot >= 1 << 16
    exponent = np.where(powered, leading_one(np.maximum(ptot, 1)), 16)
    h = (exponent - 15)[..., None]
    pu = acc[..., ACC_UP, pairs] >> h
    pl = acc[..., ACC_LO, pairs] >> h
    rr = acc[..., ACC_RE, pairs] >> h
    ri = acc[..., ACC_IM, pairs] >> h

    # Gradient
    a = (pl + pu)[..., None, :]
    d = (pl - pu)[..., None, :]
    vc = round_shift(a * cosine, 14)
    vs = round_shift(d * sine, 14)
    rr = rr[..., None, :]
    ri = ri[..., None, :]
    g_re = (rr * vc - ri * vs).sum(axis=-1)
    g_im = (rr * vs + ri * vc).sum(axis=-1)

    # Normalization
    q_sum = ((pl + pu) * (pl + pu)).sum(axis=-1)
    applied = powered
    q_exponent = np.where(applied, leading_one(np.maximum(q_sum, 1)), 15)
    mantissa = q_sum >> (q_exponent - 15)
    reciprocal = np.where(applied, (1 << 31) // np.maximum(mantissa, 1), 0)
    scale = (q_exponent - 15)[..., None]
    n_re = g_re >> scale
    n_im = g_im >> scale

    # Stated widths
    scaled = powered[..., None]
    used = applied[..., None]
    check_width("pu, pl", np.where(scaled, np.concatenate([pu, pl], axis=-1), 0), 16, signed=False)
    check_width("rr, ri", np.where(scaled, np.concatenate([rr[..., 0, :], ri[..., 0, :]], axis=-1), 0), 17, signed=True)
    check_width("vc, vs", np.where(scaled[..., None], np.concatenate([vc, vs], axis=-1), 0), 18, signed=True)
    check_width("G(k)", np.where(scaled, np.concatenate([g_re, g_im], axis=-1), 0), 41, signed=True)
    check_width("Q", np.where(powered, q_sum, 0), 40, signed=False)
    assert np.all(np.where(powered, q_sum, 1 << 16) >= 1 << 16), "Q below 2^16 with Ptot at 2^16 or more"
    check_width("R", reciprocal, 17, signed=False)
    check_width("n(k)", np.where(used, np.concatenate([n_re, n_im], axis=-1), 0), 18, signed=True)

    # Step
    half = 1 << (step + 9)
    dw_re = -((n_re * reciprocal[..., None] + half) >> (step + 10))
    dw_im = -((n_im * reciprocal[..., None] + half) >> (step + 10))

    new_re = saturate(working_re + dw_re, 24)
    new_im = saturate(working_im + dw_im, 24)
    keep = ~used
    result = {
        "ptot": ptot,
        "applied": applied,
        "exponent": exponent,
        "pu": pu,
        "pl": pl,
        "rr": rr[..., 0, :],
        "ri": ri[..., 0, :],
        "vc": vc,
        "vs": vs,
        "g_re": g_re,
        "g_im": g_im,
        "q": q_sum,
        "q_exponent": q_exponent,
        "mantissa": mantissa,
        "reciprocal": reciprocal,
        "n_re": n_re,
        "n_im": n_im,
        "dw_re": dw_re,
        "dw_im": dw_im,
        "working_re": np.where(keep, working_re, new_re),
        "working_im": np.where(keep, working_im, new_im),
        "shadow_re": np.where(keep, shadow_re, saturate(round_shift(new_re, 8), 16)),
        "shadow_im": np.where(keep, shadow_im, saturate(round_shift(new_im, 8), 16)),
    }
    return result


def software_tap_write(value):
    """TAP register word to (shadow I, shadow Q, working I, working Q)."""
    tap_i = wrap(value >> 16, 16, signed=True)
    tap_q = wrap(value, 16, signed=True)
    return tap_i, tap_q, tap_i << 8, tap_q << 8


# IMAGE-REJECTION ESTIMATE
SUBBAND_PAIRS = [np.arange(max(1, 32 * s), 32 * s + 32) for s in range(SUBBANDS)]


def log_code(x):
    x = np.asarray(x, dtype=np.int64)
    exponent = leading_one(x)
    fraction = np.where(exponent >= 3, (x >> np.maximum(exponent - 3, 0)) & 7, 0)
    return 8 * exponent + fraction


def subband_sums(acc):
    magnitude_re = np.abs(acc[..., ACC_RE, :])
    magnitude_im = np.abs(acc[..., ACC_IM, :])
    approx = np.maximum(magnitude_re, magnitude_im) + (np.minimum(magnitude_re, magnitude_im) >> 1)
    power = acc[..., ACC_UP, :] + acc[..., ACC_LO, :]
    a = np.stack([power[..., p].sum(axis=-1) for p in SUBBAND_PAIRS], axis=-1)
    b = np.stack([approx[..., p].sum(axis=-1) for p in SUBBAND_PAIRS], axis=-1)
    return a, b


def irr_estimate(acc):
    # A = 0 forces B = 0, so the A = 0 rule is applied last to let it take effect.
    a, b = subband_sums(acc)
    irr = saturate(2 * (log_code(np.maximum(a, 1)) - log_code(np.maximum(b, 1))), 16)
    irr = np.where(b == 0, 32767, irr)
    irr = np.where(a == 0, 0, irr)
    return irr


# SNAPSHOT AND PERIOD LOOP
def gather_windows(d, starts, taps):
    """d is (chains, N) and starts is (..., chains). Windows carry T - 1 history samples."""
    offsets = np.arange(-(taps - 1), POINTS)
    index = starts[..., None] + offsets
    assert np.all(index < d.shape[-1])
    chain = np.arange(d.shape[0]).reshape((1,) * (starts.ndim - 1) + (d.shape[0], 1))
    values = d[chain, np.maximum(index, 0)]
    return np.where(index >= 0, values, 0)


UPDATE_RECORDS = ("ptot", "q", "applied", "g_re", "g_im", "n_re", "n_im", "dw_re", "dw_im")
LOOP_RECORDS = ("irr", "taps_re", "taps_im", "working_re", "working_im", "acc") + UPDATE_RECORDS


def run_loop(d_re, d_im, starts, periods, avg_len, step, chains=range(CHAINS),
             freeze=False, taps=CONJ_TAPS):
    """Runs the averaging-period loop for a batch of capture schedules.

    d_re and d_im are the DC-removed samples of every chain, (CHAINS, N).
    starts is (runs, periods * 2^L, CHAINS): the sample index of each chain's
    first captured sample in every snapshot. Every record is (runs, periods,
    CHAINS, ...), and chains outside the mask keep their reset values.
    """
    runs = starts.shape[0]
    snapshots = 1 << min(avg_len, 8)
    assert starts.shape[1] >= periods * snapshots
    members = np.array(sorted(chains))
    d_re = d_re[members]
    d_im = d_im[members]

    shape = (runs, len(members), taps)
    active_re = np.zeros(shape, np.int64)
    active_im = np.zeros(shape, np.int64)
    shadow_re = np.zeros(shape, np.int64)
    shadow_im = np.zeros(shape, np.int64)
    working_re = np.zeros(shape, np.int64)
    working_im = np.zeros(shape, np.int64)
    acc = np.zeros((runs, len(members), 4, PAIRS), np.int64)

    record = {key: [] for key in LOOP_RECORDS}
    flags = {"wrapped": False, "clipped": False, "fft_peak": 0}

    for period in range(periods):

        # Snapshots
        for snapshot in range(snapshots):
            index = period * snapshots + snapshot
            window_re = gather_windows(d_re, starts[:, index][:, members], taps)
            window_im = gather_windows(d_im, starts[:, index][:, members], taps)
            y_re, y_im = correct_unsaturated(window_re, window_im, active_re, active_im)
            flags["clipped"] |= bool(np.any(saturate(y_re, 12) != y_re) or np.any(saturate(y_im, 12) != y_im))
            x_re, x_im = fft256(saturate(y_re, 12), saturate(y_im, 12))
            flags["fft_peak"] = max(flags["fft_peak"], int(np.abs(x_re).max()), int(np.abs(x_im).max()))
            acc, wrapped = accumulate(acc, pair_products(x_re, x_im), first=snapshot == 0)
            flags["wrapped"] |= bool(np.any(wrapped))

        # Period end
        irr = irr_estimate(acc)
        update = tap_update(acc, working_re, working_im, shadow_re, shadow_im, step)
        if not freeze:
            working_re = update["working_re"]
            working_im = update["working_im"]
            shadow_re = update["shadow_re"]
            shadow_im = update["shadow_im"]
            active_re = shadow_re.copy()
            active_im = shadow_im.copy()

        values = {"irr": irr, "taps_re": active_re, "taps_im": active_im,
                  "working_re": working_re, "working_im": working_im, "acc": acc}
        values.update({key: update[key] for key in UPDATE_RECORDS})
        for key, value in values.items():
            full = np.zeros((runs, CHAINS) + value.shape[2:], value.dtype)
            full[:, members] = value
            record[key].append(full)

    result = {key: np.stack(value, axis=1) for key, value in record.items()}
    result.update(flags)
    return result


def image_ratio(acc):
    """Sum of |pseudo-correlation| over total power, pairs 1 to 127, per chain."""
    pairs = slice(1, PAIRS)
    magnitude = np.hypot(acc[..., ACC_RE, pairs].astype(float), acc[..., ACC_IM, pairs].astype(float))
    power = (acc[..., ACC_UP, pairs] + acc[..., ACC_LO, pairs]).sum(axis=-1).astype(float)
    return magnitude.sum(axis=-1) / np.maximum(power, 1.0)
