"""Noise-predictive fit and sample whitening, bit-exact reference."""

import math

K_GAIN = 9385
LOAD_SHIFT = 7
F_FRAC = 10
P_FRAC = 12
A_FRAC = 11

TSC_BITS = [
    "00100101110000100010010111",
    "00101101110111100010110111",
    "01000011101110100100001110",
    "01000111101101000100011110",
    "00011010111001000001101011",
    "01001110101100000100111010",
    "10100111110110001010011111",
    "11101111000100101110111100",
]

TRAIN_FIRST = 61
RESID_FIRST = 66
RESID_LAST = 86
BURST_LEN = 148


def rnd(x, n):
    return (x + (1 << (n - 1))) >> n


def sat(x, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, x))


def sat16(x):
    return sat(x, 16)


def sat12(x):
    return sat(x, 12)


def recip(x):
    """Normalized reciprocal: 1/x is about inv * 2**(z - 29)."""
    x = max(1, x)
    z = 0
    while (x << z) < (1 << 14):
        z += 1
    inv = min(32767, (1 << 29) // (x << z))
    return inv, z


def div(n, d, frac):
    """Restoring divider: floor(|n| * 2**frac / d) with the sign of n, saturated."""
    d = max(1, d)
    q = min(32767, (abs(n) << frac) // d)
    return -q if n < 0 else q


def isqrt(n):
    return math.isqrt(max(0, n))


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def training_symbols(tsc):
    return [1 if bit == "0" else -1 for bit in TSC_BITS[tsc]]


def residuals(r, h, tsc):
    sign = training_symbols(tsc)
    e = {}
    for k in range(RESID_FIRST, RESID_LAST + 1):
        vec = []
        for p in range(2):
            acc_i = r[k][p][0]
            acc_q = r[k][p][1]
            for j in range(6):
                t = sign[k - j - TRAIN_FIRST]
                acc_i -= t * h[j][p][0]
                acc_q -= t * h[j][p][1]
            vec.append((acc_i, acc_q))
        e[k] = vec
    return e


def covariances(e):
    """R[l][p][q] = sum of e[k][p] conj(e[k-l][q]); R0[0][1] is taken as conj(R0[1][0])."""
    cov = []
    for lag in range(3):
        mat = [[(0, 0), (0, 0)], [(0, 0), (0, 0)]]
        for p in range(2):
            for q in range(2):
                acc_re = 0
                acc_im = 0
                for k in range(RESID_FIRST + lag, RESID_LAST + 1):
                    prod = cmul(e[k][p], conj(e[k - lag][q]))
                    acc_re += prod[0]
                    acc_im += prod[1]
                mat[p][q] = (acc_re, acc_im)
        cov.append(mat)
    cov[0][0][0] = (cov[0][0][0][0], 0)
    cov[0][1][1] = (cov[0][1][1][0], 0)
    cov[0][0][1] = conj(cov[0][1][0])
    return cov


def scale_and_load(cov):
    top = max(cov[0][0][0][0], cov[0][1][1][0])
    shift = 0
    while (top >> shift) >= (1 << 14):
        shift += 2
    scaled = []
    for lag in range(3):
        mat = [[None, None], [None, None]]
        for p in range(2):
            for q in range(2):
                mat[p][q] = (cov[lag][p][q][0] >> shift, cov[lag][p][q][1] >> shift)
        scaled.append(mat)
    scaled[0][0][1] = conj(scaled[0][1][0])
    load = ((scaled[0][0][0][0] + scaled[0][1][1][0]) >> LOAD_SHIFT) + 1
    scaled[0][0][0] = (scaled[0][0][0][0] + load, 0)
    scaled[0][1][1] = (scaled[0][1][1][0] + load, 0)
    return scaled, shift, load


def solve(rs):
    """Eliminate [[R0, R1], [R1^H, R0]] X = [R1^H; R2^H] and return P1, P2 (Q3.12)."""
    r0, r1, r2 = rs
    t = [[(0, 0)] * 6 for _ in range(4)]
    for p in range(2):
        for q in range(2):
            t[p][q] = r0[p][q]
            t[p][2 + q] = r1[p][q]
            t[2 + p][q] = conj(r1[q][p])
            t[2 + p][2 + q] = r0[p][q]
            t[p][4 + q] = conj(r1[q][p])
            t[2 + p][4 + q] = conj(r2[q][p])
    pivots = []
    for j in range(4):
        inv, z = recip(t[j][j][0])
        pivots.append((inv, z))
        for i in range(j + 1, 4):
            f = (sat16(rnd(t[i][j][0] * inv, 19 - z)), sat16(rnd(t[i][j][1] * inv, 19 - z)))
            for k in range(j + 1, 6):
                prod = cmul(f, t[j][k])
                t[i][k] = (sat16(rnd((t[i][k][0] << F_FRAC) - prod[0], F_FRAC)),
                           sat16(rnd((t[i][k][1] << F_FRAC) - prod[1], F_FRAC)))
    x = [[(0, 0), (0, 0)] for _ in range(4)]
    for j in range(3, -1, -1):
        inv, z = pivots[j]
        for c in range(2):
            num_re = t[j][4 + c][0] << P_FRAC
            num_im = t[j][4 + c][1] << P_FRAC
            for k in range(j + 1, 4):
                prod = cmul(t[j][k], x[k][c])
                num_re -= prod[0]
                num_im -= prod[1]
            n_re = sat16(rnd(num_re, P_FRAC))
            n_im = sat16(rnd(num_im, P_FRAC))
            x[j][c] = (sat16(rnd(n_re * inv, 17 - z)), sat16(rnd(n_im * inv, 17 - z)))
    p1 = [[conj(x[q][p]) for q in range(2)] for p in range(2)]
    p2 = [[conj(x[2 + q][p]) for q in range(2)] for p in range(2)]
    return p1, p2, t


def innovation(rs, p1, p2):
    """Q = R0 - P1 R1^H - P2 R2^H; only Q00, Q10 and Q11 are formed."""
    r0, r1, r2 = rs
    out = {}
    for p, q in ((0, 0), (1, 0), (1, 1)):
        acc_re = r0[p][q][0] << P_FRAC
        acc_im = r0[p][q][1] << P_FRAC
        for r in range(2):
            for pm, rm in ((p1, r1), (p2, r2)):
                prod = cmul(pm[p][r], conj(rm[q][r]))
                acc_re -= prod[0]
                acc_im -= prod[1]
        out[(p, q)] = (sat16(rnd(acc_re, P_FRAC)), sat16(rnd(acc_im, P_FRAC)))
    q00 = max(1, out[(0, 0)][0])
    q10 = out[(1, 0)]
    q11 = max(1, out[(1, 1)][0])
    return q00, q10, q11


def whitening_matrices(q00, q10, q11, p1, p2):
    l00 = isqrt(q00 << 14)
    l10 = (div(q10[0], l00, 14), div(q10[1], l00, 14))
    s11 = (q11 << 14) - (l10[0] * l10[0] + l10[1] * l10[1])
    s11 = max(1 << 14, s11)
    l11 = isqrt(s11)
    a0 = div(K_GAIN, l00, A_FRAC)
    c0 = div(K_GAIN, l11, A_FRAC)
    b0 = (-div(rnd(l10[0] * c0, 15), l00, 15), -div(rnd(l10[1] * c0, 15), l00, 15))
    a_zero = [[(a0, 0), (0, 0)], [b0, (c0, 0)]]
    a_one = product(a_zero, p1)
    a_two = product(a_zero, p2)
    factor = {"l00": l00, "l10": l10, "l11": l11, "s11": s11}
    return a_zero, a_one, a_two, factor


def product(a_zero, pm):
    """A0 * P, with A0 lower triangular and P in Q3.12."""
    out = [[None, None], [None, None]]
    for q in range(2):
        top = cmul(a_zero[0][0], pm[0][q])
        out[0][q] = (sat16(rnd(top[0], P_FRAC)), sat16(rnd(top[1], P_FRAC)))
        left = cmul(a_zero[1][0], pm[0][q])
        right = cmul(a_zero[1][1], pm[1][q])
        out[1][q] = (sat16(rnd(left[0] + right[0], P_FRAC)), sat16(rnd(left[1] + right[1], P_FRAC)))
    return out


def apply_filter(mats, sw, cur, prev1, prev2):
    """A0 v[n] - A1 v[n-1] - A2 v[n-2] for one 2-vector, rounded by sw and saturated to 12 bits."""
    out = []
    for p in range(2):
        acc_re = 0
        acc_im = 0
        for sign, mat, vec in ((1, mats[0], cur), (-1, mats[1], prev1), (-1, mats[2], prev2)):
            for q in range(2):
                prod = cmul(mat[p][q], vec[q])
                acc_re += sign * prod[0]
                acc_im += sign * prod[1]
        out.append((sat12(rnd(acc_re, sw)), sat12(rnd(acc_im, sw))))
    return out


ZERO_VEC = [(0, 0), (0, 0)]


def filter_sums(mats, cur, prev1, prev2):
    """Exact sums of A0 v[n] - A1 v[n-1] - A2 v[n-2] for one 2-vector."""
    out = []
    for p in range(2):
        acc_re = 0
        acc_im = 0
        for sign, mat, vec in ((1, mats[0], cur), (-1, mats[1], prev1), (-1, mats[2], prev2)):
            for q in range(2):
                prod = cmul(mat[p][q], vec[q])
                acc_re += sign * prod[0]
                acc_im += sign * prod[1]
        out.append((acc_re, acc_im))
    return out


def tap_sums(mats, h):
    taps = list(h) + [ZERO_VEC, ZERO_VEC]
    sums = []
    for j in range(8):
        prev1 = taps[j - 1] if j >= 1 else ZERO_VEC
        prev2 = taps[j - 2] if j >= 2 else ZERO_VEC
        cur = taps[j] if j < 6 else ZERO_VEC
        sums.append(filter_sums(mats, cur, prev1, prev2))
    return sums


def gain_cap(sums, sw):
    """Extra shift that keeps the noiseless whitened signal under 1024 on every component."""
    top = 0
    for p in range(2):
        total = 0
        for tap in sums:
            total += abs(tap[p][0]) + abs(tap[p][1])
        top = max(top, total)
    extra = 0
    while top >= (1024 << (sw + extra)):
        extra += 1
    return extra


def whitened_taps(mats, sw, h):
    sums = tap_sums(mats, h)
    extra = gain_cap(sums, sw)
    g = [[(sat12(rnd(re, sw + extra)), sat12(rnd(im, sw + extra))) for re, im in tap] for tap in sums]
    return g, extra


def whitened_samples(mats, sw, r):
    w = []
    for k in range(BURST_LEN):
        prev1 = r[k - 1] if k >= 1 else ZERO_VEC
        prev2 = r[k - 2] if k >= 2 else ZERO_VEC
        w.append(apply_filter(mats, sw, r[k], prev1, prev2))
    return w


def field(value, bits=16):
    return value & ((1 << bits) - 1)


def pack_fields(values):
    word = 0
    for index, value in enumerate(values):
        word |= field(value) << (16 * index)
    return word


def pack_vec(vec):
    """A 2-vector of complex 12-bit values in the 48-bit sample format."""
    return (field(vec[0][0], 12) | field(vec[0][1], 12) << 12
            | field(vec[1][0], 12) << 24 | field(vec[1][1], 12) << 36)


def unpack_vec(word):
    def s12(v):
        v &= 0xFFF
        return v - 4096 if v & 0x800 else v
    return [(s12(word), s12(word >> 12)), (s12(word >> 24), s12(word >> 36))]


def tap_words(g):
    bits = 0
    for j, vec in enumerate(g):
        bits |= pack_vec(vec) << (48 * j)
    return [(bits >> (64 * n)) & ((1 << 64) - 1) for n in range(6)]


def make_record(mats, sw, shift, extra, g):
    a_zero, a_one, a_two = mats
    words = [pack_fields([a_zero[0][0][0], a_zero[1][0][0], a_zero[1][0][1], a_zero[1][1][0]])]
    for mat in (a_one, a_two):
        for p in range(2):
            words.append(pack_fields([mat[p][0][0], mat[p][0][1], mat[p][1][0], mat[p][1][1]]))
    words += tap_words(g)
    words.append((sw & 0x3F) | ((shift & 0x3F) << 8) | ((extra & 0x3F) << 16))
    return words


def s16(v):
    v &= 0xFFFF
    return v - 65536 if v & 0x8000 else v


def unpack_record(words):
    def fields(word):
        return [s16(word >> (16 * n)) for n in range(4)]
    f0 = fields(words[0])
    a_zero = [[(f0[0], 0), (0, 0)], [(f0[1], f0[2]), (f0[3], 0)]]
    mats = [a_zero]
    for base in (1, 3):
        mat = []
        for p in range(2):
            f = fields(words[base + p])
            mat.append([(f[0], f[1]), (f[2], f[3])])
        mats.append(mat)
    sw = words[11] & 0x3F
    shift = (words[11] >> 8) & 0x3F
    return mats, sw, shift


def fit_burst(r, h, tsc, mode, stored=None):
    """One burst through the fit. mode: 0 fit, 1 reuse (stored must be a record), 2 bypass."""
    out = {"mode": mode}
    if mode == 1:
        mats, sw, shift = unpack_record(stored)
    else:
        e = residuals(r, h, tsc)
        cov = covariances(e)
        rs, shift, load = scale_and_load(cov)
        if mode == 0:
            p1, p2, elim = solve(rs)
        else:
            zero = [[(0, 0), (0, 0)], [(0, 0), (0, 0)]]
            p1, p2, elim = zero, zero, None
        q00, q10, q11 = innovation(rs, p1, p2)
        a_zero, a_one, a_two, factor = whitening_matrices(q00, q10, q11, p1, p2)
        mats = [a_zero, a_one, a_two]
        sw = A_FRAC + shift // 2
        out.update({"residuals": e, "cov": cov, "scaled": rs, "load": load, "p1": p1, "p2": p2,
                    "q": (q00, q10, q11), "factor": factor, "elim": elim})
    g, extra = whitened_taps(mats, sw, h)
    w = whitened_samples(mats, sw + extra, r)
    out.update({"mats": mats, "sw": sw, "shift": shift, "extra": extra, "g": g, "w": w,
                "record": make_record(mats, sw, shift, extra, g)})
    return out


def float_predictor(e):
    """Floating-point order-2 vector predictor from the same residuals, for accuracy checks."""
    import numpy as np
    ks = sorted(e)
    vec = {k: np.array([complex(*e[k][0]), complex(*e[k][1])]) for k in ks}
    rmat = []
    for lag in range(3):
        acc = np.zeros((2, 2), dtype=complex)
        for k in ks:
            if k - lag in vec:
                acc += np.outer(vec[k], np.conj(vec[k - lag]))
        rmat.append(acc)
    big = np.block([[rmat[0], rmat[1]], [rmat[1].conj().T, rmat[0]]])
    rhs = np.hstack([rmat[1], rmat[2]])
    p = rhs @ np.linalg.inv(big)
    return p[:, 0:2], p[:, 2:4], rmat
