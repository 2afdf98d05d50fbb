# Reference model self-checks

import os
import sys

import numpy as np

MODEL_DIR = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, MODEL_DIR)

import eq_block_model as bm  # noqa: E402
import eq_trellis_model as tm  # noqa: E402
import gen_cases as gc  # noqa: E402


def exact_samples(g, symbols):
    w = []
    for k in range(tm.BURST_LENGTH):
        beat = []
        for p in range(2):
            i = 0
            q = 0
            for j in range(8):
                m = symbols[k - j] if k >= j else 0
                ti, tq = tm.rot(g[j][p], m)
                i += ti
                q += tq
            beat.append((i, q))
        w.append(beat)
    return w


def random_symbols(rng, tsc):
    known = tm.known_symbols(tsc)
    return [known[k] if known[k] is not None else int(rng.integers(0, 8)) for k in range(tm.BURST_LENGTH)]


def test_rotation():
    assert tm.rot((100, 30), 0) == (100, 30)
    assert tm.rot((100, 30), 2) == (-30, 100)
    assert tm.rot((100, 30), 4) == (-100, -30)
    assert tm.rot((100, 30), 6) == (30, -100)
    assert tm.rot((256, 0), 1) == (181, 181)
    assert tm.rot((256, 0), 3) == (-181, 181)

    # check odd rotations against the exact angle
    for m in (1, 3, 5, 7):
        turned = tm.rot((2047, -2048), m)
        exact = complex(2047, -2048) * np.exp(1j * np.pi * m / 4)
        assert abs(turned[0] - exact.real) <= 2 and abs(turned[1] - exact.imag) <= 2
        assert max(abs(turned[0]), abs(turned[1])) < 4096


def test_symbol_map():
    assert [tm.symbol_of_bits(bits) for bits in tm.SYMBOL_BITS] == list(range(8))

    # neighbouring symbols differ in one bit
    for m in range(8):
        a = tm.SYMBOL_BITS[m]
        b = tm.SYMBOL_BITS[(m + 1) % 8]
        assert sum(x != y for x, y in zip(a, b)) == 1


def test_noiseless_trellis():
    rng = np.random.default_rng(11)
    g = [[(300, 40), (250, -90)], [(120, -60), (-80, 140)], [(40, 20), (-30, 10)], [(-12, 9), (8, 6)],
         [(5, -4), (0, 3)], [(2, 1), (-2, 0)], [(1, 0), (0, 1)], [(0, -1), (1, 0)]]
    for tsc in range(8):
        symbols = random_symbols(rng, tsc)
        result = tm.equalize(g, exact_samples(g, symbols), tsc, slot=3)
        assert result["symbols"] == symbols
        assert result["comparing"] == list(tm.COMPARING_STEPS)
        assert len(result["dec"]) == 148 and len(result["md"]) == 232
        assert all(word >> 24 == 0 for word in result["dec"])
        assert all(beat >> 21 == 3 for beat in result["soft_beats"])
    print("  noiseless bursts decoded for every training sequence code")


def test_word_fields():
    sim = gc.simulate(gc.burst(12, tsc=2, snr_db=6.0))
    fit = bm.eq_fit_model.fit_burst(sim["r"], sim["h"], 2, 0, None)
    result = tm.equalize(fit["g"], fit["w"], 2)
    known = tm.known_symbols(2)
    for index, k in enumerate(tm.COMPARING_STEPS):
        word = result["dec"][k]
        for b in range(8):
            c, dc, q_lo, q_hi = tm.unpack_field(result["md"], index, b)
            allowed = known[k] is None or known[k] == b
            if not allowed:
                assert (c, dc, q_lo, q_hi) == (0, 0, 0, 0)
                assert tm.pointer(word, b) == 0
                continue
            assert c != tm.pointer(word, b)
            agree = sum(tm.SYMBOL_BITS[c][i] == tm.SYMBOL_BITS[tm.pointer(word, b)][i] for i in range(3))
            if agree < 2:
                assert q_hi == 15
            if agree < 1:
                assert q_lo == 15


def test_moderate_noise():
    errors = 0
    count = 8
    for n in range(count):
        spec = gc.burst(3000 + n, tsc=n % 8, snr_db=14.0)
        sim, done = gc.single_burst(spec)
        errors += gc.symbol_errors(done["trellis"]["symbols"], sim["symbols"])
    rate = errors / (116.0 * count)
    print("  symbol error rate %.4f over %d bursts at 14 dB" % (rate, count))
    assert rate < 0.01


def test_soft_scaling():
    magnitudes = []
    for snr_db in (26.0, 6.0):
        sim, done = gc.single_burst(gc.burst(301, tsc=6, snr_db=snr_db))
        magnitudes.append(gc.mean_magnitude(done["trellis"]))
    print("  mean soft magnitude %.2f at 26 dB, %.2f at 6 dB" % tuple(magnitudes))
    assert magnitudes[0] > 28 and magnitudes[1] < 16


def test_unreliable_bits_are_weak():
    wrong = []
    right = []
    for n in range(4):
        sim, done = gc.single_burst(gc.burst(4000 + n, tsc=n, snr_db=5.0))
        result = done["trellis"]
        for m in tm.DATA_SYMBOLS:
            for i in range(3):
                sent = tm.SYMBOL_BITS[sim["symbols"][m]][i]
                decided = tm.SYMBOL_BITS[result["symbols"][m]][i]
                (right if sent == decided else wrong).append(result["rel"][m][i])
    print("  mean magnitude %.2f on correct bits, %.2f on wrong bits" % (np.mean(right), np.mean(wrong)))
    assert np.mean(wrong) < 0.5 * np.mean(right)


def good_set(slot, mode, tsc=0, taps=None):
    taps = taps or [[(100, 0), (0, 100)]] * 6
    words = [bm.pack_descriptor(slot, tsc, mode)] + [bm.pack_beat(tap) for tap in taps]
    return [(word, 1 if n == 6 else 0) for n, word in enumerate(words)]


def burst_beats(count, r=None):
    r = r or [[(10, 0), (0, 10)]] * count
    return [(bm.pack_beat(r[n % len(r)]), 1 if n == count - 1 else 0) for n in range(count)]


def test_pack_roundtrip():
    beat = [(-2048, 2047), (1, -1)]
    assert bm.unpack_beat(bm.pack_beat(beat)) == beat
    assert bm.unpack_descriptor(bm.pack_descriptor(4, 7, 2, reserved=0xABCDEF)) == (4, 7, 2)


def test_stream_errors():
    sim = gc.simulate(gc.burst(55, slot=1, tsc=0))
    good_taps = sim["h"]
    good_samples = [(bm.pack_beat(beat), 1 if n == 147 else 0) for n, beat in enumerate(sim["r"])]

    # short, long and orphan bursts are dropped
    block = bm.EqBlock()
    block.run(good_set(1, 0, taps=good_taps), burst_beats(40))
    block.run([], burst_beats(148))
    block.run(good_set(1, 0, taps=good_taps), burst_beats(150))
    assert block.events == ["LEN_ERR", "ORPHAN", "LEN_ERR"]
    assert block.drop_count == 3 and block.soft == [] and block.slot_valid_bits() == 0

    # a good burst still pairs after the errors
    block.run(good_set(1, 1, taps=good_taps), good_samples)
    assert block.events[-2:] == ["REUSE_MISS", "DONE"]
    assert len(block.soft) == 116 and block.soft[-1][1] == 1
    assert block.slot_valid_bits() == 0b00010 and block.burst_count == 1

    # malformed tap sets give no tap set to the next burst
    block = bm.EqBlock()
    bad_descriptor = [(bm.pack_descriptor(6, 0, 0), 0)] + good_set(1, 0)[1:]
    mode_three = [(bm.pack_descriptor(1, 0, 3), 0)] + good_set(1, 0)[1:]
    no_descriptor = [(word, 1 if n == 5 else 0) for n, (word, last) in enumerate(good_set(1, 0)[1:])]
    overlong = [(word, 0) for word, last in good_set(1, 0)] + [(0, 0), (0, 1)]
    for tap_set, event in ((bad_descriptor, "DESC_ERR"), (mode_three, "DESC_ERR"),
                           (no_descriptor, "TAP_ERR"), (overlong, "TAP_ERR")):
        block.events = []
        block.run(tap_set, burst_beats(148))
        assert block.events == [event, "ORPHAN"], block.events
    assert block.drop_count == 4 and block.soft == []


def test_store_records():
    block = bm.EqBlock()
    records = []
    for spec in (gc.burst(601, slot=2, tsc=3), gc.burst(602, slot=2, tsc=3, mode=bm.MODE_REUSE)):
        taps, samples = gc.stream_beats(spec, gc.simulate(spec))
        block.run(taps, samples)
        records.append([block.store_read(24 + n) for n in range(12)])

    # reuse keeps the matrices and exponent and writes new taps
    fitted, reused = records
    assert reused[0:5] == fitted[0:5] and reused[11] == fitted[11]
    assert reused[5:11] != fitted[5:11]
    assert block.events == ["DONE", "DONE"]
    assert block.store_read(0) == 0 and block.store_read(60) == 0
    assert block.slot_valid_bits() == 0b00100


def orphan_beat(block):
    block.sample_beat(0, 1)


def test_register_map():
    block = bm.EqBlock()
    assert block.read(bm.ADDR_ID) == (0x4D510200, False)
    assert block.read(bm.ADDR_ID + 3) == (0x4D510200, False)
    assert block.read(bm.ADDR_CTRL) == (1, False)
    for address in (bm.ADDR_STATUS, bm.ADDR_IRQ_STATUS, bm.ADDR_IRQ_ENABLE, bm.ADDR_BURST_COUNT,
                    bm.ADDR_DROP_COUNT, bm.ADDR_SLOT_VALID, bm.ADDR_IRQ_SET):
        assert block.read(address) == (0, False), hex(address)

    # unlisted addresses and read-only registers
    for address in (0x024, 0x028, 0x100, 0x7FC, 0xA00, 0xFFC):
        assert block.read(address) == (0, True), hex(address)
        assert block.write(address, 0xFFFFFFFF), hex(address)
    for address in (bm.ADDR_ID, bm.ADDR_STATUS, bm.ADDR_BURST_COUNT, bm.ADDR_DROP_COUNT, bm.ADDR_SLOT_VALID, 0x804):
        assert block.write(address, 0xFFFFFFFF), hex(address)
    assert block.irq_status == 0 and block.read(bm.ADDR_ID)[0] == bm.ID_VALUE
    print("  ID 0x%08x, IRQ_SET reads 0, 0x024 and six other addresses fail" % bm.ID_VALUE)


def test_read_clear_counters():
    block = bm.EqBlock()

    # each read returns one interval and clears it
    for _ in range(3):
        orphan_beat(block)
    assert block.read(bm.ADDR_DROP_COUNT) == (3, False)
    assert block.read(bm.ADDR_DROP_COUNT) == (0, False)
    orphan_beat(block)
    assert block.read(bm.ADDR_DROP_COUNT) == (1, False)

    # an event in the cycle of the read counts into the next interval
    orphan_beat(block)
    value, error = block.read(bm.ADDR_DROP_COUNT)
    orphan_beat(block)
    assert (value, error) == (1, False) and block.read(bm.ADDR_DROP_COUNT) == (1, False)

    # a failed write and the other counter's read leave the count
    orphan_beat(block)
    orphan_beat(block)
    assert block.write(bm.ADDR_DROP_COUNT, 0)
    assert block.read(bm.ADDR_BURST_COUNT) == (0, False)
    assert block.read(bm.ADDR_DROP_COUNT) == (2, False)

    # wrap at the 65,536th event of one interval
    for _ in range(0xFFFF):
        orphan_beat(block)
    assert block.read(bm.ADDR_DROP_COUNT) == (0xFFFF, False)
    for _ in range(0x10001):
        orphan_beat(block)
    assert block.read(bm.ADDR_DROP_COUNT) == (1, False)

    # completed bursts, and a reset
    sim = gc.simulate(gc.burst(55, slot=1, tsc=0))
    samples = [(bm.pack_beat(beat), 1 if n == 147 else 0) for n, beat in enumerate(sim["r"])]
    block.run(good_set(1, 0, taps=sim["h"]), samples)
    block.run(good_set(1, 0, taps=sim["h"]), samples)
    orphan_beat(block)
    assert block.read(bm.ADDR_BURST_COUNT) == (2, False)
    assert block.read(bm.ADDR_BURST_COUNT) == (0, False)
    block.run(good_set(2, 0, taps=sim["h"]), samples)
    block.reset()
    assert block.read(bm.ADDR_BURST_COUNT) == (0, False) and block.read(bm.ADDR_DROP_COUNT) == (0, False)
    print("  read-clear intervals, a wrap after 65,536 drops and the reset checked")


def test_irq_set():
    block = bm.EqBlock()

    # each bit on its own, with and without its enable
    for bit in range(6):
        block.write(bm.ADDR_IRQ_ENABLE, 1 << bit)
        assert not block.write(bm.ADDR_IRQ_SET, 1 << bit)
        assert block.read(bm.ADDR_IRQ_STATUS) == (1 << bit, False) and block.irq()
        block.write(bm.ADDR_IRQ_ENABLE, bm.IRQ_MASK & ~(1 << bit))
        assert not block.irq()
        block.write(bm.ADDR_IRQ_ENABLE, bm.IRQ_MASK)
        block.write(bm.ADDR_IRQ_STATUS, 1 << bit)
        assert block.irq_status == 0 and not block.irq()

    # bits 31:6 are ignored, a set adds to the bits already set
    block.write(bm.ADDR_IRQ_SET, 0xFFFFFFC0)
    assert block.irq_status == 0
    block.write(bm.ADDR_IRQ_SET, 0x01)
    block.write(bm.ADDR_IRQ_SET, 0x22)
    block.write(bm.ADDR_IRQ_SET, 0)
    assert block.read(bm.ADDR_IRQ_STATUS)[0] == 0x23 and block.read(bm.ADDR_IRQ_SET) == (0, False)

    # a set and a clear take effect in the order of the accesses
    block.write(bm.ADDR_IRQ_SET, 0x04)
    block.write(bm.ADDR_IRQ_STATUS, 0x04)
    assert block.irq_status == 0x23
    block.write(bm.ADDR_IRQ_STATUS, 0x3F)
    block.write(bm.ADDR_IRQ_SET, 0x04)
    assert block.irq_status == 0x04

    # a set and an event in one cycle, on one bit and on two
    block.write(bm.ADDR_IRQ_STATUS, 0x3F)
    block.write(bm.ADDR_IRQ_SET, 1 << bm.IRQ_BITS["ORPHAN"])
    orphan_beat(block)
    assert block.irq_status == 1 << bm.IRQ_BITS["ORPHAN"]
    block.write(bm.ADDR_IRQ_STATUS, 0x3F)
    block.write(bm.ADDR_IRQ_SET, 1 << bm.IRQ_BITS["DONE"])
    orphan_beat(block)
    assert block.irq_status == (1 << bm.IRQ_BITS["DONE"]) | (1 << bm.IRQ_BITS["ORPHAN"])

    # an event beats a clear in its cycle
    block.write(bm.ADDR_IRQ_STATUS, 0x3F)
    orphan_beat(block)
    block.write(bm.ADDR_IRQ_STATUS, 0x3F)
    orphan_beat(block)
    assert block.irq_status == 1 << bm.IRQ_BITS["ORPHAN"]
    print("  IRQ_SET on each bit, bits 31:6 ignored, order against clears and events checked")


def test_committed_vectors():
    names = ("nominal", "backtoback", "noise20db", "fullscale", "phasecorr", "reuse",
             "reusemiss", "errors", "pretrain", "lateecho")
    for name in names:
        folder = os.path.join(gc.CASES_DIR, name)
        taps, samples, soft = bm.load_case(folder)
        counts = bm.read_hex(os.path.join(folder, "counts.hex"))
        assert counts == [len(taps), len(samples), len(soft)]
        for file_name in ("taps.hex", "samples.hex", "soft.hex", "counts.hex"):
            with open(os.path.join(folder, file_name)) as handle:
                assert handle.readline().strip() == gc.HEADER

        # replay the stream through the model
        block = bm.EqBlock()
        assert block.run(taps, samples) == soft, name
        print("  %-10s %4d soft beats match" % (name, len(soft)))


def main():
    tests = [(name, item) for name, item in list(globals().items()) if name.startswith("test_")]
    failed = 0
    for name, item in tests:
        print("%s" % name)
        try:
            item()
        except AssertionError as error:
            failed += 1
            print("  FAIL %s" % error)
    print("%d of %d checks passed" % (len(tests) - failed, len(tests)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
