# ----------------------------------------------------------------------------
# are_model.py  Reference model of the reduction engine
# ----------------------------------------------------------------------------

from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Sizes and encodings
# ----------------------------------------------------------------------------

SLOTS         = 32
BEATS         = 4
CHILDREN      = 32
ELEMENTS      = 32
SEQ_MODULUS   = 1024
EPOCH_MODULUS = 16

FREE     = 0
OPEN     = 1
COMPLETE = 2
FAILED   = 3

CREDIT = 1
RESEND = 2

CANONICAL_NAN_FP32 = 0x7FC00000
CANONICAL_NAN_BF16 = 0x7FC0

COUNTER_NAMES = (
    "accepted",
    "duplicate",
    "stale",
    "stray",
    "malformed",
    "results",
    "replays",
    "resends",
    "credits",
    "acks",
    "bad_acks",
    "timeouts",
)

# APB register offsets
REG_CTRL         = 0x00
REG_CHILD_MASK   = 0x04
REG_TIMEOUT      = 0x08
REG_REPLAY_LIMIT = 0x0C
REG_EPOCH        = 0x10
REG_STATE_LO     = 0x20
REG_STATE_HI     = 0x24
REG_FAILED       = 0x28
REG_COUNTERS     = 0x40

RESET_CHILD_MASK   = 0x00000000
RESET_TIMEOUT      = 0x010000
RESET_REPLAY_LIMIT = 3
RESET_EPOCH        = 0

# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

FP32_SIGN     = 0x80000000
FP32_EXPONENT = 0x7F800000
FP32_FRACTION = 0x007FFFFF


def fp32_is_nan(x):
    return (x & FP32_EXPONENT) == FP32_EXPONENT and (x & FP32_FRACTION) != 0


def fp32_is_inf(x):
    return (x & 0x7FFFFFFF) == FP32_EXPONENT


def fp32_flush(x):
    if (x & FP32_EXPONENT) == 0:
        return x & FP32_SIGN
    return x


def bf16_to_fp32(b):
    return fp32_flush((b & 0xFFFF) << 16)


def _fp32_units(x):
    # Flushed operands are zero or normal, and both are exact multiples of 2**-149.
    if x & 0x7FFFFFFF == 0:
        return 0
    exponent = (x >> 23) & 0xFF
    magnitude = ((x & FP32_FRACTION) | 0x800000) << (exponent - 1)
    return -magnitude if x & FP32_SIGN else magnitude


def fp32_add(a, b):
    a = fp32_flush(a & 0xFFFFFFFF)
    b = fp32_flush(b & 0xFFFFFFFF)

    # Specials
    if fp32_is_nan(a) or fp32_is_nan(b):
        return CANONICAL_NAN_FP32
    if fp32_is_inf(a) and fp32_is_inf(b):
        return a if a == b else CANONICAL_NAN_FP32
    if fp32_is_inf(a):
        return a
    if fp32_is_inf(b):
        return b

    # Exact sum
    total = _fp32_units(a) + _fp32_units(b)
    if total == 0:
        both_negative = a & b & FP32_SIGN
        return both_negative

    sign = FP32_SIGN if total < 0 else 0
    magnitude = abs(total)

    # Round to 24 significant bits, nearest even
    shift = max(magnitude.bit_length() - 24, 0)
    if shift:
        quotient = magnitude >> shift
        remainder = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and quotient & 1):
            quotient += 1
        if quotient == 1 << 24:
            quotient >>= 1
            shift += 1
    else:
        quotient = magnitude

    # A sum below 2**-126 is always exact here, so it flushes without a rounding question.
    if quotient < 1 << 23:
        return sign
    exponent = shift + 1
    if exponent >= 0xFF:
        return sign | FP32_EXPONENT
    return sign | (exponent << 23) | (quotient & FP32_FRACTION)


def fp32_to_bf16(x):
    x = fp32_flush(x & 0xFFFFFFFF)
    if fp32_is_nan(x):
        return CANONICAL_NAN_BF16
    lsb = (x >> 16) & 1
    return ((x + 0x7FFF + lsb) >> 16) & 0xFFFF


def beat_elements(data):
    return [(data >> (16 * i)) & 0xFFFF for i in range(ELEMENTS)]


def pack_elements(elements):
    value = 0
    for i, element in enumerate(elements):
        value |= (element & 0xFFFF) << (16 * i)
    return value


def accumulate(sums, data, first):
    base = [0] * ELEMENTS if first else sums
    return [fp32_add(s, bf16_to_fp32(e)) for s, e in zip(base, beat_elements(data))]


def round_sums(sums):
    return pack_elements([fp32_to_bf16(s) for s in sums])


# ----------------------------------------------------------------------------
# Message fields
# ----------------------------------------------------------------------------

def field_get(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def ctb_header(slot, beat, child, seq, epoch, reserved=0):
    return (slot & 0x1F) | (beat & 3) << 5 | (child & 0x1F) << 7 | (seq & 0x3FF) << 12 \
        | (epoch & 0xF) << 22 | reserved << 26


def res_header(slot, beat, seq, replay, replay_count, epoch):
    return (slot & 0x1F) | (beat & 3) << 5 | (seq & 0x3FF) << 12 | (replay & 1) << 22 \
        | (replay_count & 7) << 23 | (epoch & 0xF) << 26


def ack_word(slot, seq, epoch, reserved=0):
    return (slot & 0x1F) | (seq & 0x3FF) << 5 | (epoch & 0xF) << 15 | reserved << 19


def cmsg_word(kind, slot, seq, child, beat_mask, epoch):
    return (kind & 3) | (slot & 0x1F) << 2 | (seq & 0x3FF) << 7 | (child & 0x1F) << 17 \
        | (beat_mask & 0xF) << 22 | (epoch & 0xF) << 26


def decode_ctb(header):
    return {
        "slot":     field_get(header, 0, 5),
        "beat":     field_get(header, 5, 2),
        "child":    field_get(header, 7, 5),
        "seq":      field_get(header, 12, 10),
        "epoch":    field_get(header, 22, 4),
        "reserved": header >> 26,
    }


def decode_res(header):
    return {
        "slot":         field_get(header, 0, 5),
        "beat":         field_get(header, 5, 2),
        "seq":          field_get(header, 12, 10),
        "replay":       field_get(header, 22, 1),
        "replay_count": field_get(header, 23, 3),
        "epoch":        field_get(header, 26, 4),
    }


def decode_cmsg(word):
    return {
        "kind":      field_get(word, 0, 2),
        "slot":      field_get(word, 2, 5),
        "seq":       field_get(word, 7, 10),
        "child":     field_get(word, 17, 5),
        "beat_mask": field_get(word, 22, 4),
        "epoch":     field_get(word, 26, 4),
    }


# ----------------------------------------------------------------------------
# Engine state
# ----------------------------------------------------------------------------

@dataclass
class Config:
    child_mask:   int = RESET_CHILD_MASK
    timeout:      int = RESET_TIMEOUT
    replay_limit: int = RESET_REPLAY_LIMIT
    epoch:        int = RESET_EPOCH


@dataclass
class Row:
    valid:  bool = False
    bitmap: int = 0
    sums:   list = field(default_factory=lambda: [0] * ELEMENTS)


@dataclass
class Slot:
    state:        int = FREE
    seq:          int = 0
    mask:         int = 0
    replay_count: int = 0
    timer:        int = 0
    rows:         list = field(default_factory=lambda: [Row() for _ in range(BEATS)])

    def bitmap(self, beat):
        row = self.rows[beat]
        return row.bitmap if row.valid else 0

    def missing_beats(self, child):
        beats = 0
        for beat in range(BEATS):
            if not self.bitmap(beat) >> child & 1:
                beats |= 1 << beat
        return beats


@dataclass
class Result:
    header: int
    data:   int


class Engine:
    """Transaction-level engine: one call per transfer at a port, in port order."""

    def __init__(self):
        self.shadow = Config()
        self.config = Config()
        self.core_in_reset = True
        self.slots = [Slot() for _ in range(SLOTS)]
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        self.results = []
        self.messages = []
        self.core_reset()

    # ------------------------------------------------------------------------
    # Resets
    # ------------------------------------------------------------------------

    def core_reset(self):
        """rst_n pulsed and released."""
        self.core_reset_assert()
        self.core_reset_release()

    def core_reset_assert(self):
        # Row contents survive, as in the macros; only the row-valid flops are reset.
        self.core_in_reset = True
        for index, slot in enumerate(self.slots):
            self.slots[index] = Slot(rows=slot.rows)
            for row in slot.rows:
                row.valid = False
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)

    def core_reset_release(self):
        """Epoch advanced, configuration reloaded, one credit per slot."""
        self.shadow.epoch = (self.shadow.epoch + 1) % EPOCH_MODULUS
        self.config = Config(**vars(self.shadow))
        self.core_in_reset = False
        for slot in range(SLOTS):
            self._send_credit(slot)

    def apb_reset(self):
        """presetn alone: the shadows return to reset values, the core carries on."""
        self.shadow = Config()

    # ------------------------------------------------------------------------
    # Contributions
    # ------------------------------------------------------------------------

    def contribute(self, header, data):
        """Classify one beat; return the counter it was counted in."""
        if self.core_in_reset:
            raise RuntimeError("no contribution is accepted while the core is in reset")
        fields = decode_ctb(header)
        if fields["reserved"]:
            return self._count("malformed")

        slot = self.slots[fields["slot"]]
        beat = fields["beat"]
        child = fields["child"]
        current = fields["epoch"] == self.config.epoch and fields["seq"] == slot.seq

        if not current or slot.state == FAILED:
            return self._count("stale")
        if slot.state == COMPLETE:
            return self._count("duplicate")

        if slot.state == FREE:
            if not self.config.child_mask >> child & 1:
                return self._count("stray")
            slot.state = OPEN
            slot.mask = self.config.child_mask
            slot.timer = 0

        if not slot.mask >> child & 1:
            return self._count("stray")
        if slot.bitmap(beat) >> child & 1:
            return self._count("duplicate")

        # Accumulate
        row = slot.rows[beat]
        first = not row.valid
        row.sums = accumulate(row.sums, data, first)
        row.bitmap = (0 if first else row.bitmap) | 1 << child
        row.valid = True
        self._count("accepted")

        # Completion
        if row.bitmap == slot.mask:
            self._emit(fields["slot"], beat, replay=0)
            if all(slot.bitmap(b) == slot.mask for b in range(BEATS)):
                slot.state = COMPLETE
                slot.timer = 0
        return "accepted"

    # ------------------------------------------------------------------------
    # Parent acks
    # ------------------------------------------------------------------------

    def ack(self, word):
        if self.core_in_reset:
            raise RuntimeError("no ack is accepted while the core is in reset")
        self._count("acks")
        slot_index = field_get(word, 0, 5)
        seq = field_get(word, 5, 10)
        epoch = field_get(word, 15, 4)
        slot = self.slots[slot_index]

        good = word >> 19 == 0 and epoch == self.config.epoch \
            and slot.state == COMPLETE and seq == slot.seq
        if not good:
            self._count("bad_acks")
            return False

        slot.seq = (slot.seq + 1) % SEQ_MODULUS
        self._release(slot_index)
        return True

    def _release(self, slot_index):
        slot = self.slots[slot_index]
        slot.state = FREE
        slot.replay_count = 0
        slot.timer = 0
        for row in slot.rows:
            row.valid = False
        self._send_credit(slot_index)

    # ------------------------------------------------------------------------
    # Timers
    # ------------------------------------------------------------------------

    def _timer_runs(self, slot, hold):
        if self.config.timeout == 0 or slot.state == FAILED:
            return False
        return not hold.get(slot.state, False)

    def advance(self, cycles, hold_free=False, hold_open=False, hold_complete=False):
        """Let timers run for a number of core cycles with the given holds."""
        hold = {FREE: hold_free, OPEN: hold_open, COMPLETE: hold_complete}
        timeout = self.config.timeout
        remaining = cycles
        while remaining > 0 and timeout:
            running = [i for i, s in enumerate(self.slots) if self._timer_runs(s, hold)]
            if not running:
                return
            step = min(max(timeout - self.slots[i].timer, 1) for i in running)
            step = min(step, remaining)
            remaining -= step
            for i in running:
                self.slots[i].timer += step
            for i in running:
                if self.slots[i].timer >= timeout:
                    self.slots[i].timer = 0
                    self._expire(i)

    def _expire(self, slot_index):
        slot = self.slots[slot_index]
        if slot.state == FREE:
            self._send_credit(slot_index)
            return

        self._count("timeouts")
        slot.replay_count = min(slot.replay_count + 1, 7)
        if slot.replay_count >= self.config.replay_limit:
            slot.state = FAILED
            return

        if slot.state == OPEN:
            for child in range(CHILDREN):
                if not slot.mask >> child & 1:
                    continue
                missing = slot.missing_beats(child)
                if missing:
                    self.messages.append(cmsg_word(RESEND, slot_index, slot.seq, child, missing,
                                                   self.config.epoch))
                    self._count("resends")
        else:
            for beat in range(BEATS):
                self._emit(slot_index, beat, replay=1)

    # ------------------------------------------------------------------------
    # Software
    # ------------------------------------------------------------------------

    def clear_failed(self, mask):
        for index, slot in enumerate(self.slots):
            if mask >> index & 1 and slot.state == FAILED:
                self._release(index)

    def apb_write(self, address, value):
        """Return True for OKAY, False for pslverr."""
        address &= 0xFFC
        if self.core_in_reset:
            return False
        value &= 0xFFFFFFFF

        if address == REG_REPLAY_LIMIT and not 1 <= value <= 7:
            return False
        if address == REG_CTRL:
            if value & 2:
                self.counters = dict.fromkeys(COUNTER_NAMES, 0)
            return True
        if address == REG_FAILED:
            self.clear_failed(value)
            return True

        # A write loads its own register into the core; the whole set goes only at a reload.
        if address == REG_CHILD_MASK:
            self.shadow.child_mask = value
            self.config.child_mask = value
        elif address == REG_TIMEOUT:
            self.shadow.timeout = value & 0xFFFFFF
            self.config.timeout = value & 0xFFFFFF
        elif address == REG_REPLAY_LIMIT:
            self.shadow.replay_limit = value
            self.config.replay_limit = value
        elif address == REG_EPOCH:
            self.shadow.epoch = value & 0xF
            self.config.epoch = value & 0xF
        return True

    def apb_read(self, address):
        """Return (data, okay)."""
        address &= 0xFFC
        if self.core_in_reset:
            return 0, False
        if address == REG_CHILD_MASK:
            return self.config.child_mask, True
        if address == REG_TIMEOUT:
            return self.config.timeout, True
        if address == REG_REPLAY_LIMIT:
            return self.config.replay_limit, True
        if address == REG_EPOCH:
            return self.config.epoch, True
        if address in (REG_STATE_LO, REG_STATE_HI):
            first = 0 if address == REG_STATE_LO else 16
            return sum(self.slots[first + s].state << 2 * s for s in range(16)), True
        if address == REG_FAILED:
            return self.failed_mask(), True
        index = (address - REG_COUNTERS) // 4
        if address >= REG_COUNTERS and address % 4 == 0 and index < len(COUNTER_NAMES):
            return self.counters[COUNTER_NAMES[index]] & 0xFFFFFFFF, True
        return 0, True

    def failed_mask(self):
        return sum(1 << i for i, s in enumerate(self.slots) if s.state == FAILED)

    def states(self):
        return [s.state for s in self.slots]

    # ------------------------------------------------------------------------
    # Outputs
    # ------------------------------------------------------------------------

    def _emit(self, slot_index, beat, replay):
        slot = self.slots[slot_index]
        count = slot.replay_count if replay else 0
        header = res_header(slot_index, beat, slot.seq, replay, count, self.config.epoch)
        self.results.append(Result(header, round_sums(slot.rows[beat].sums)))
        self._count("replays" if replay else "results")

    def _send_credit(self, slot_index):
        slot = self.slots[slot_index]
        self.messages.append(cmsg_word(CREDIT, slot_index, slot.seq, 0, 0, self.config.epoch))
        self._count("credits")

    def _count(self, name):
        self.counters[name] = (self.counters[name] + 1) & 0xFFFFFFFF
        return name
