# Trellis and traceback reference model

BURST_LENGTH = 148
TRAINING_FIRST = 61
TRAINING_LENGTH = 26
METRIC_BITS = 14
METRIC_MASK = (1 << METRIC_BITS) - 1
METRIC_HALF = 1 << (METRIC_BITS - 1)
RELIABILITY_MAX = 31

# symbol index to bits d(3i), d(3i+1), d(3i+2)
SYMBOL_BITS = (
    (1, 1, 1),
    (0, 1, 1),
    (0, 1, 0),
    (0, 0, 0),
    (0, 0, 1),
    (1, 0, 1),
    (1, 0, 0),
    (1, 1, 0),
)

# training sequence codes, first character at symbol 61
TSC_CODES = (
    "00100101110000100010010111",
    "00101101110111100010110111",
    "01000011101110100100001110",
    "01000111101101000100011110",
    "00011010111001000001101011",
    "01001110101100000100111010",
    "10100111110110001010011111",
    "11101111000100101110111100",
)

DATA_SYMBOLS = tuple(range(3, 61)) + tuple(range(87, 145))
COMPARING_STEPS = tuple(range(4, 62)) + tuple(range(88, 146))


def symbol_of_bits(bits):
    return SYMBOL_BITS.index(tuple(bits))


def known_symbols(tsc):
    known = [None] * BURST_LENGTH

    # tails carry symbol 0
    for k in (0, 1, 2, 145, 146, 147):
        known[k] = 0

    # training bit 0 is symbol 0, bit 1 is symbol 4
    for n, bit in enumerate(TSC_CODES[tsc]):
        known[TRAINING_FIRST + n] = 0 if bit == "0" else 4
    return known


def rnd8(value):
    return (value + 128) >> 8


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def rot(v, m):
    i, q = v
    m &= 7

    # turn odd rotations by 45 degrees first
    if m & 1:
        i, q = rnd8((i - q) * 181), rnd8((i + q) * 181)
        m -= 1

    if m == 0:
        return (i, q)
    if m == 2:
        return (-q, i)
    if m == 4:
        return (-i, -q)
    return (q, -i)


def better(u, v):
    return ((u - v) & METRIC_MASK) >= METRIC_HALF


def metric_difference(u, v):
    return (u - v) & METRIC_MASK


def best_of(sources, cand):
    best = None
    for a in sources:
        if best is None or better(cand[a], cand[best]):
            best = a
    return best


def feedback(rotated, hist, a):
    out = []
    for p in range(2):
        fi, fq = rotated[1][p][a]
        for j in range(2, 8):
            ti, tq = rotated[j][p][hist[j - 2]]
            fi += ti
            fq += tq
        out.append((fi, fq))
    return out


def branch_metric(w_beat, g0_rotated, fb):
    total = 0
    for p in range(2):
        yi = sat(w_beat[p][0] - g0_rotated[p][0] - fb[p][0], 12)
        yq = sat(w_beat[p][1] - g0_rotated[p][1] - fb[p][1], 12)
        total += yi * yi + yq * yq
    return min(1023, total >> 8)


def difference_field(sources, cand, astar):
    others = [a for a in sources if a != astar]
    c = best_of(others, cand)
    dc = min(RELIABILITY_MAX, metric_difference(cand[c], cand[astar]))

    # best opposite-bit difference for each bit where c agrees with a*
    q_values = []
    for i in range(3):
        if SYMBOL_BITS[c][i] != SYMBOL_BITS[astar][i]:
            continue
        opposite = [a for a in sources if SYMBOL_BITS[a][i] != SYMBOL_BITS[astar][i]]
        if not opposite:
            q_values.append(15)
            continue
        rival = best_of(opposite, cand)
        q_values.append(min(15, metric_difference(cand[rival], cand[astar]) >> 1))

    q_values += [15] * (2 - len(q_values))
    return (c << 13) | (dc << 8) | (q_values[0] << 4) | q_values[1]


def run_trellis(g, w, tsc):
    known = known_symbols(tsc)
    rotated = [[[rot(g[j][p], m) for m in range(8)] for p in range(2)] for j in range(8)]

    # start in state 0 with a history of symbol 0
    valid = [True] + [False] * 7
    pm = [0] * 8
    hist = [[0] * 6 for _ in range(8)]

    dec_words = []
    md_words = []
    comparing = []
    pm_trace = []
    branch = []
    for k in range(BURST_LENGTH):
        sources = [a for a in range(8) if valid[a]]
        dests = range(8) if known[k] is None else (known[k],)
        fb = {a: feedback(rotated, hist[a], a) for a in sources}
        g0_rotated = [[rotated[0][p][b] for p in range(2)] for b in range(8)]

        # add, compare, select for each allowed destination
        new_pm = [None] * 8
        new_valid = [False] * 8
        new_hist = [None] * 8
        fields = [0] * 8
        word = 0
        step_branch = {}
        for b in dests:
            cand = {}
            for a in sources:
                bm = branch_metric(w[k], g0_rotated[b], fb[a])
                step_branch[(a, b)] = bm
                cand[a] = (pm[a] + bm) & METRIC_MASK
            astar = best_of(sources, cand)
            new_pm[b] = cand[astar]
            new_valid[b] = True
            new_hist[b] = [astar] + hist[astar][:5]
            word |= astar << (3 * b)
            if len(sources) > 1:
                fields[b] = difference_field(sources, cand, astar)

        # write the decision word and, on a comparing step, two metric words
        dec_words.append(word)
        if len(sources) > 1:
            comparing.append(k)
            md_words.append(sum(fields[b] << (16 * b) for b in range(4)))
            md_words.append(sum(fields[b + 4] << (16 * b) for b in range(4)))

        pm_trace.append(list(pm))
        branch.append(step_branch)
        pm = new_pm
        valid = new_valid
        hist = [h if h is not None else [0] * 6 for h in new_hist]

    return {
        "dec": dec_words,
        "md": md_words,
        "comparing": comparing,
        "pm_before": pm_trace,
        "final_pm": pm,
        "branch": branch,
    }


def unpack_field(md_words, index, state):
    word = md_words[2 * index + (1 if state >= 4 else 0)]
    value = (word >> (16 * (state & 3))) & 0xFFFF
    return value >> 13, (value >> 8) & 31, (value >> 4) & 15, value & 15


def pointer(dec_word, state):
    return (dec_word >> (3 * state)) & 7


def run_traceback(dec_words, md_words):
    # trace the survivor back from the known final state
    x = [0] * BURST_LENGTH
    for k in range(BURST_LENGTH - 1, 0, -1):
        x[k - 1] = pointer(dec_words[k], x[k])

    rel = [[RELIABILITY_MAX] * 3 for _ in range(BURST_LENGTH)]
    for index, k in enumerate(COMPARING_STEPS):
        c, dc, q_lo, q_hi = unpack_field(md_words, index, x[k])
        a = x[k - 1]

        # update symbol k-1 from the competitor and the bit differences
        agree = []
        for i in range(3):
            if SYMBOL_BITS[c][i] != SYMBOL_BITS[a][i]:
                rel[k - 1][i] = min(rel[k - 1][i], dc)
            else:
                agree.append(i)
        for i, q in zip(agree, (q_lo, q_hi)):
            rel[k - 1][i] = min(rel[k - 1][i], 2 * q + 1)

        # follow the competitor path until it merges, seven symbols at most
        state = c
        for m in range(k - 2, max(k - 9, -1), -1):
            state = pointer(dec_words[m + 1], state)
            if state == x[m]:
                break
            for i in range(3):
                if SYMBOL_BITS[state][i] != SYMBOL_BITS[x[m]][i]:
                    rel[m][i] = min(rel[m][i], dc)

    return {"symbols": x, "rel": rel, "soft_words": soft_words(x, rel)}


def soft_word(symbol, rel):
    bits = SYMBOL_BITS[symbol]
    word = 0
    for i in range(3):
        word |= ((bits[i] << 5) | rel[i]) << (6 * i)
        word |= bits[i] << (18 + i)
    return word


def soft_words(x, rel):
    return [soft_word(x[m], rel[m]) for m in DATA_SYMBOLS]


def soft_beats(words, slot):
    return [word | (slot << 21) for word in words]


def equalize(g, w, tsc, slot=0):
    trellis = run_trellis(g, w, tsc)
    traceback = run_traceback(trellis["dec"], trellis["md"])
    result = dict(trellis)
    result.update(traceback)
    result["soft_beats"] = soft_beats(traceback["soft_words"], slot)
    return result


def soft_fields(word):
    hard = [(word >> (18 + i)) & 1 for i in range(3)]
    magnitude = [(word >> (6 * i)) & 31 for i in range(3)]
    return hard, magnitude
