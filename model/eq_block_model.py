# Block transaction model

import eq_fit_model
import eq_trellis_model

SLOTS = 5
RECORD_WORDS = 12
STORE_WORDS = 64
SET_BEATS = 7
MODE_FIT = 0
MODE_REUSE = 1
MODE_BYPASS = 2

IRQ_BITS = {
    "DONE": 0,
    "LEN_ERR": 1,
    "DESC_ERR": 2,
    "TAP_ERR": 3,
    "ORPHAN": 4,
    "REUSE_MISS": 5,
}
IRQ_MASK = 0x3F

# Register map
ID_VALUE = 0x4D510200
ADDR_ID = 0x000
ADDR_CTRL = 0x004
ADDR_STATUS = 0x008
ADDR_IRQ_STATUS = 0x00C
ADDR_IRQ_ENABLE = 0x010
ADDR_BURST_COUNT = 0x014
ADDR_DROP_COUNT = 0x018
ADDR_SLOT_VALID = 0x01C
ADDR_IRQ_SET = 0x020
ADDR_STORE = 0x800
STORE_END = 0xA00
COUNT_MASK = 0xFFFF


def s12(value):
    value &= 0xFFF
    return value - 4096 if value & 0x800 else value


def pack_beat(vec):
    return (
        (vec[0][0] & 0xFFF)
        | (vec[0][1] & 0xFFF) << 12
        | (vec[1][0] & 0xFFF) << 24
        | (vec[1][1] & 0xFFF) << 36
    )


def unpack_beat(word):
    return [(s12(word), s12(word >> 12)), (s12(word >> 24), s12(word >> 36))]


def pack_descriptor(slot, tsc, mode, reserved=0):
    return (slot & 7) | (tsc & 7) << 3 | (mode & 3) << 6 | (reserved & ((1 << 40) - 1)) << 8


def unpack_descriptor(word):
    return word & 7, (word >> 3) & 7, (word >> 6) & 3


def split_at_last(beats):
    groups = []
    current = []
    for data, last in beats:
        current.append((data, last))
        if last:
            groups.append(current)
            current = []
    if current:
        groups.append(current)
    return groups


# send tap set n, then burst n, as the testbench does
def interleave(tap_beats, sample_beats):
    sets = split_at_last(tap_beats)
    bursts = split_at_last(sample_beats)
    events = []
    for n in range(max(len(sets), len(bursts))):
        if n < len(sets):
            events += [("tap", data, last) for data, last in sets[n]]
        if n < len(bursts):
            events += [("sample", data, last) for data, last in bursts[n]]
    return events


class EqBlock:
    def __init__(self, fit=None):
        self.fit = fit if fit is not None else eq_fit_model.fit_burst
        self.reset()

    def reset(self):
        self.store = [0] * STORE_WORDS
        self.slot_valid = [False] * SLOTS
        self.irq_status = 0
        self.irq_enable = 0
        self.ctrl = 1
        self.burst_count = 0
        self.drop_count = 0
        self.events = []
        self.soft = []
        self.bursts = []

        # tap input
        self.held = None
        self.tap_beats = []
        self.tap_flush = False

        # sample input
        self.sample_beats = []
        self.sample_tags = None
        self.sample_state = "idle"

    def raise_event(self, name):
        self.events.append(name)
        self.irq_status |= 1 << IRQ_BITS[name]

    def drop_burst(self):
        self.drop_count = (self.drop_count + 1) & COUNT_MASK

    def tap_beat(self, data, last):
        # drop beats up to the next tap_last after an overlong set
        if self.tap_flush:
            if last:
                self.tap_flush = False
            return

        self.tap_beats.append(data)
        count = len(self.tap_beats)
        if last and count != SET_BEATS:
            self.tap_beats = []
            self.raise_event("TAP_ERR")
            return
        if not last and count == SET_BEATS:
            self.tap_beats = []
            self.tap_flush = True
            self.raise_event("TAP_ERR")
            return
        if not last:
            return

        # check the descriptor of a complete set
        slot, tsc, mode = unpack_descriptor(self.tap_beats[0])
        taps = [unpack_beat(word) for word in self.tap_beats[1:]]
        self.tap_beats = []
        if slot >= SLOTS or mode == 3:
            self.raise_event("DESC_ERR")
            return
        self.held = {"slot": slot, "tsc": tsc, "mode": mode, "taps": taps}

    def sample_beat(self, data, last):
        # pair the burst with the held tap set on its first beat
        if self.sample_state == "idle":
            if self.held is None:
                self.sample_state = "orphan"
            else:
                self.sample_state = "filling"
                self.sample_tags = self.held
                self.held = None
                self.sample_beats = []

        if self.sample_state == "orphan":
            if last:
                self.raise_event("ORPHAN")
                self.drop_burst()
                self.sample_state = "idle"
            return

        if self.sample_state == "flush":
            if last:
                self.sample_state = "idle"
            return

        self.sample_beats.append(data)
        count = len(self.sample_beats)
        if last and count < eq_trellis_model.BURST_LENGTH:
            self.raise_event("LEN_ERR")
            self.drop_burst()
            self.sample_state = "idle"
            return
        if not last and count == eq_trellis_model.BURST_LENGTH:
            self.raise_event("LEN_ERR")
            self.drop_burst()
            self.sample_state = "flush"
            return
        if last:
            self.sample_state = "idle"
            self.process([unpack_beat(word) for word in self.sample_beats], self.sample_tags)

    def stored_record(self, slot):
        if not self.slot_valid[slot]:
            return None
        return self.store[RECORD_WORDS * slot:RECORD_WORDS * (slot + 1)]

    def process(self, r, tags):
        slot = tags["slot"]
        tsc = tags["tsc"]
        mode = tags["mode"]

        # resolve reuse of an invalid slot
        stored = self.stored_record(slot)
        if mode == MODE_REUSE and stored is None:
            mode = MODE_FIT
            self.raise_event("REUSE_MISS")

        fit = self.fit(r, tags["taps"], tsc, mode, stored)

        # write the slot record and set its valid bit
        base = RECORD_WORDS * slot
        self.store[base:base + RECORD_WORDS] = list(fit["record"])
        self.slot_valid[slot] = True

        result = eq_trellis_model.equalize(fit["g"], fit["w"], tsc, slot)
        beats = result["soft_beats"]
        for n, word in enumerate(beats):
            self.soft.append((word, 1 if n == len(beats) - 1 else 0))
        self.raise_event("DONE")
        self.burst_count = (self.burst_count + 1) & COUNT_MASK

        self.bursts.append({
            "slot": slot,
            "tsc": tsc,
            "mode": tags["mode"],
            "resolved_mode": mode,
            "r": r,
            "h": tags["taps"],
            "fit": fit,
            "trellis": result,
        })

    def run(self, tap_beats, sample_beats):
        for kind, data, last in interleave(tap_beats, sample_beats):
            if kind == "tap":
                self.tap_beat(data, last)
            else:
                self.sample_beat(data, last)
        return self.soft

    def store_read(self, word):
        slot = word // RECORD_WORDS
        if slot >= SLOTS or not self.slot_valid[slot]:
            return 0
        return self.store[word]

    def slot_valid_bits(self):
        return sum(1 << s for s in range(SLOTS) if self.slot_valid[s])

    # Host access. The model has no clock, so an access and an event in one
    # clk cycle are applied as the access, then the event. That order gives
    # the same result as the block for a counter read, an IRQ_STATUS clear
    # and an IRQ_SET write.
    def read(self, address):
        address &= 0xFFC
        if address == ADDR_ID:
            return ID_VALUE, False
        if address == ADDR_CTRL:
            return self.ctrl, False
        if address == ADDR_STATUS:
            return 0, False
        if address == ADDR_IRQ_STATUS:
            return self.irq_status, False
        if address == ADDR_IRQ_ENABLE:
            return self.irq_enable, False
        if address == ADDR_BURST_COUNT:
            value = self.burst_count
            self.burst_count = 0
            return value, False
        if address == ADDR_DROP_COUNT:
            value = self.drop_count
            self.drop_count = 0
            return value, False
        if address == ADDR_SLOT_VALID:
            return self.slot_valid_bits(), False
        if address == ADDR_IRQ_SET:
            return 0, False
        if ADDR_STORE <= address < STORE_END:
            word = self.store_read((address - ADDR_STORE) // 8)
            return (word >> 32 if address & 4 else word) & 0xFFFFFFFF, False
        return 0, True

    # True when the write completes with an error
    def write(self, address, data):
        address &= 0xFFC
        if address == ADDR_CTRL:
            self.ctrl = data & 1
            return False
        if address == ADDR_IRQ_STATUS:
            self.irq_status &= ~data & IRQ_MASK
            return False
        if address == ADDR_IRQ_ENABLE:
            self.irq_enable = data & IRQ_MASK
            return False
        if address == ADDR_IRQ_SET:
            self.irq_status |= data & IRQ_MASK
            return False
        return True

    def irq(self):
        return (self.irq_status & self.irq_enable) != 0


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def load_case(folder):
    def beats(name, width):
        return [(value & ((1 << width) - 1), (value >> width) & 1) for value in read_hex("%s/%s" % (folder, name))]
    return beats("taps.hex", 48), beats("samples.hex", 48), beats("soft.hex", 24)
