# Case impulse: whitened sum overflowing 16 bits before saturation

# Clean training with a weak modulated tone and tiny taps gives a large row-0
# whitening gain. Three data symbol periods are then set so that the whitened
# phase-0 I sum of symbol 100 lands just above 2^(17 + sw + e - 1), while the
# other three parts of that whitened sample stay near zero. This reaches the
# saturation of the rounding unit above 2^16, which no channel case does.
import itertools
import os
import sys

import numpy as np

MODEL_DIR = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(MODEL_DIR)
sys.path.insert(0, MODEL_DIR)

import eq_block_model as bm  # noqa: E402
import eq_fit_model as fm  # noqa: E402
import eq_trellis_model as tm  # noqa: E402
import gen_cases as gc  # noqa: E402


def build(tsc, shape, rng):
    known = tm.known_symbols(tsc)
    symbols = [known[k] if known[k] is not None else int(rng.integers(0, 8)) for k in range(148)]
    s = np.exp(1j * np.pi * np.array(symbols) / 4)
    h = np.zeros((6, 2), dtype=complex)
    h[0, 0] = 6 - 3j
    h[0, 1] = 4 + 5j
    h[1, 0] = -2 + 2j
    h[1, 1] = 3 - 1j
    clean = np.zeros((148, 2), dtype=complex)
    for k in range(148):
        for j in range(6):
            clean[k] += h[j] * (s[k - j] if k >= j else 1.0)
    received = clean + shape
    r = [[gc.quantize(received[k, p]) for p in range(2)] for k in range(148)]
    taps = [[gc.quantize(h[j, p]) for p in range(2)] for j in range(6)]
    return r, taps


target = 100
offset = 1024
k = np.arange(148)
omega, theta, amp0, amp1, omega1, theta1 = 0.2498958088141665, 0.8932942903023449, 2.9835799053667538, 0.7178472345828049, 0.2806244843075234, -1.9481104386113284
t0 = amp0 * np.cos(omega * k) * np.exp(1j * theta * k)
t1 = amp1 * np.cos(omega1 * k + 1.0) * np.exp(1j * theta1 * k)
tsc = 0
r, taps = build(tsc, np.stack([t0, t1], axis=1), np.random.default_rng(5))
fit = fm.fit_burst(r, taps, tsc, 0)
mats, sw, extra = fit["mats"], fit["sw"], fit["extra"]
shift = sw + extra
goal = ((1 << 18) + offset) << (shift - 1)

# the four whitened sums as linear forms of the twelve sample components
keys = [(target - lag, q, part) for lag in range(3) for q in range(2) for part in range(2)]
rows = np.zeros((4, 12))
for n, key in enumerate(keys):
    trial = [[list(v) for v in r[kk]] for kk in (target, target - 1, target - 2)]
    zero = [[[0, 0], [0, 0]] for _ in range(3)]
    lag = target - key[0]
    zero[lag][key[1]][key[2]] = 1
    sums = fm.filter_sums(mats, [tuple(v) for v in zero[0]], [tuple(v) for v in zero[1]], [tuple(v) for v in zero[2]])
    rows[:, n] = [sums[0][0], sums[0][1], sums[1][0], sums[1][1]]

want = np.array([goal, 0.0, 0.0, 0.0])
best = None
for free in itertools.combinations(range(12), 4):
    fixed = [n for n in range(12) if n not in free]
    sub = rows[:, list(free)]
    if abs(np.linalg.det(sub)) < 1e-6:
        continue
    v = np.zeros(12)
    for n in fixed:
        v[n] = 2047 if rows[0, n] >= 0 else -2048
    rest = want - rows[:, fixed] @ v[fixed]
    solution = np.linalg.solve(sub, rest)
    if np.all(solution <= 2047) and np.all(solution >= -2048):
        v[list(free)] = np.round(solution)
        margin = min(2047 - solution.max(), solution.min() + 2048)
        if best is None or margin > best[0]:
            best = (margin, v.copy())
if best is None:
    raise SystemExit("no setting reaches the goal with the other components near zero")
v = best[1]
for n, (kk, q, part) in enumerate(keys):
    vec = list(r[kk][q])
    vec[part] = int(v[n])
    r[kk][q] = tuple(vec)
sums = fm.filter_sums(mats, r[target], r[target - 1], r[target - 2])
print("impulse: phase 0 I sum after the shift", sums[0][0] >> (shift - 1))

descriptor = bm.pack_descriptor(1, tsc, bm.MODE_FIT)
tap_beats = [(descriptor, 0)] + [(bm.pack_beat(t), 1 if n == 5 else 0) for n, t in enumerate(taps)]
sample_beats = [(bm.pack_beat(vec), 1 if kk == 147 else 0) for kk, vec in enumerate(r)]
block = bm.EqBlock()
block.run(tap_beats, sample_beats)
print("impulse: w around the target", block.bursts[0]["fit"]["w"][target - 1:target + 3])
folder = os.path.join(ROOT, "tests", "cases", "impulse")
os.makedirs(folder, exist_ok=True)
gc.CASES_DIR = os.path.dirname(folder)
gc.write_case(os.path.basename(folder), tap_beats, sample_beats, block)
