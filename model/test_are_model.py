# ----------------------------------------------------------------------------
# test_are_model.py  Tests of the engine reference model
# ----------------------------------------------------------------------------

import pathlib
import random

import numpy as np
import pytest

import are_model as m
import case_runner
import gen_cases

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"

# ----------------------------------------------------------------------------
# Common functions
# ----------------------------------------------------------------------------

def as_float32(bits):
    return np.array(bits, dtype=np.uint32).view(np.float32)


def as_bits(values):
    return np.asarray(values, dtype=np.float32).view(np.uint32)


def numpy_add(a, b):
    a = np.vectorize(m.fp32_flush, otypes=[np.uint32])(a)
    b = np.vectorize(m.fp32_flush, otypes=[np.uint32])(b)
    with np.errstate(over="ignore", invalid="ignore"):
        total = as_bits(as_float32(a) + as_float32(b))
    return np.vectorize(m.fp32_flush, otypes=[np.uint32])(total)


def random_fp32(rng, count, exponent_low=1, exponent_high=254):
    sign = rng.integers(0, 2, count, dtype=np.uint32) << 31
    exponent = rng.integers(exponent_low, exponent_high + 1, count, dtype=np.uint32) << 23
    fraction = rng.integers(0, 1 << 23, count, dtype=np.uint32)
    return sign | exponent | fraction


def beat(value_bits):
    return m.pack_elements([value_bits] * m.ELEMENTS)


def engine(child_mask=0x3, timeout=0, replay_limit=3):
    e = m.Engine()
    assert e.apb_write(m.REG_CHILD_MASK, child_mask)
    assert e.apb_write(m.REG_TIMEOUT, timeout)
    assert e.apb_write(m.REG_REPLAY_LIMIT, replay_limit)
    e.messages.clear()
    return e


def fill_slot(e, slot, children, data_of=lambda child, b: beat(0x3F80)):
    seq = e.slots[slot].seq
    for b in range(m.BEATS):
        for child in children:
            e.contribute(m.ctb_header(slot, b, child, seq, e.config.epoch), data_of(child, b))


def credits(e):
    return [m.decode_cmsg(w) for w in e.messages if m.decode_cmsg(w)["kind"] == m.CREDIT]


def resends(e):
    return [m.decode_cmsg(w) for w in e.messages if m.decode_cmsg(w)["kind"] == m.RESEND]


# ----------------------------------------------------------------------------
# Arithmetic against numpy
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("seed", [1, 2, 3])
def test_add_matches_numpy_wide_exponents(seed):
    rng = np.random.default_rng(seed)
    a = random_fp32(rng, 4000)
    b = random_fp32(rng, 4000)
    expected = numpy_add(a, b)
    got = np.array([m.fp32_add(int(x), int(y)) for x, y in zip(a, b)], dtype=np.uint32)
    assert np.array_equal(got, expected)


@pytest.mark.parametrize("seed", [4, 5, 6])
def test_add_matches_numpy_near_exponents(seed):
    rng = np.random.default_rng(seed)
    a = random_fp32(rng, 4000, 100, 140)
    b = a ^ (rng.integers(0, 1 << 24, 4000, dtype=np.uint32)) ^ (np.uint32(1) << 31)
    expected = numpy_add(a, b)
    got = np.array([m.fp32_add(int(x), int(y)) for x, y in zip(a, b)], dtype=np.uint32)
    assert np.array_equal(got, expected)


def test_add_matches_numpy_near_underflow_and_overflow():
    rng = np.random.default_rng(7)
    low = random_fp32(rng, 3000, 0, 30)
    high = random_fp32(rng, 3000, 225, 254)
    for a, b in ((low, low[::-1]), (high, high[::-1])):
        expected = numpy_add(a, b)
        got = np.array([m.fp32_add(int(x), int(y)) for x, y in zip(a, b)], dtype=np.uint32)
        assert np.array_equal(got, expected)


def test_add_nan_is_canonical_where_numpy_gives_nan():
    rng = np.random.default_rng(8)
    a = random_fp32(rng, 2000, 250, 255)
    b = random_fp32(rng, 2000, 250, 255)
    with np.errstate(over="ignore", invalid="ignore"):
        numpy_nan = np.isnan(as_float32(a) + as_float32(b))
    for x, y, nan in zip(a, b, numpy_nan):
        result = m.fp32_add(int(x), int(y))
        assert m.fp32_is_nan(result) == bool(nan)
        if nan:
            assert result == m.CANONICAL_NAN_FP32


def test_bf16_accumulation_matches_numpy():
    rng = np.random.default_rng(9)
    contributions = rng.integers(0, 1 << 16, (32, 200), dtype=np.uint32)
    exponent = (contributions >> 7) & 0xFF
    contributions = np.where((exponent == 0xFF) | (exponent == 0), 0x3F80, contributions)
    for column in contributions.T[:40]:
        total = np.float32(0)
        model_total = 0
        for element in column:
            total = np.float32(total + as_float32(np.uint32(element) << 16))
            total = as_float32(m.fp32_flush(int(as_bits(total))))
            model_total = m.fp32_add(model_total, m.bf16_to_fp32(int(element)))
        assert model_total == int(as_bits(total))


def test_bf16_rounding_is_nearest_even_by_float64():
    rng = np.random.default_rng(10)
    values = random_fp32(rng, 20000, 1, 253)
    for x in values:
        x = int(x)
        result = m.fp32_to_bf16(x)
        below = x >> 16
        above = below + 1
        exact = float(as_float32(x))
        low = float(as_float32(below << 16))
        high = float(as_float32(above << 16))
        distance_low = abs(exact - low)
        distance_high = abs(exact - high)
        if distance_low < distance_high:
            expected = below
        elif distance_high < distance_low:
            expected = above
        else:
            expected = below if below % 2 == 0 else above
        assert result == expected & 0xFFFF


# ----------------------------------------------------------------------------
# Arithmetic corner cases, worked by hand
# ----------------------------------------------------------------------------

ADD_CORNERS = [
    # a, b, sum
    (0x3F800000, 0x33800000, 0x3F800000),   # 1 + 2^-24: tie, stays even
    (0x3F800001, 0x33800000, 0x3F800002),   # tie above an odd value rounds up
    (0x3F800000, 0x34400000, 0x3F800002),   # 1 + 1.5 ulp: tie to even
    (0x3F800000, 0x33800001, 0x3F800001),   # just above the tie
    (0x3F800000, 0xBF7FFFFF, 0x33800000),   # near path, 1 - (1 - 2^-24)
    (0x3F800000, 0xBF800000, 0x00000000),   # exact cancellation is +0
    (0x80000000, 0x80000000, 0x80000000),   # -0 + -0
    (0x80000000, 0x00000000, 0x00000000),   # -0 + +0
    (0x00000001, 0x80000000, 0x00000000),   # subnormal input flushes to +0
    (0x80000001, 0x80000000, 0x80000000),   # negative subnormal flushes to -0
    (0x00400000, 0x00800000, 0x00800000),   # flushed input, not 0x00C00000
    (0x00800000, 0x80800001, 0x80000000),   # result -2^-149 flushes to -0
    (0x00800001, 0x80800000, 0x00000000),   # result +2^-149 flushes to +0
    (0x00C00000, 0x80800000, 0x00000000),   # result 2^-127 flushes
    (0x01000000, 0x80800000, 0x00800000),   # result exactly 2^-126 stays
    (0x7F7FFFFF, 0x7F7FFFFF, 0x7F800000),   # overflow to +inf
    (0xFF7FFFFF, 0xFF7FFFFF, 0xFF800000),   # overflow to -inf
    (0x7F7FFFFF, 0x73000000, 0x7F800000),   # half ulp of max, odd: rounds to inf
    (0x7F7FFFFF, 0x72FFFFFF, 0x7F7FFFFF),   # below half ulp of max
    (0x7F800000, 0x3F800000, 0x7F800000),   # inf + 1
    (0x7F800000, 0xFF800000, 0x7FC00000),   # inf - inf
    (0xFF800000, 0xFF800000, 0xFF800000),   # -inf + -inf
    (0x7F800001, 0x3F800000, 0x7FC00000),   # signalling NaN
    (0xFFFFFFFF, 0x00000000, 0x7FC00000),   # negative NaN
    (0x3F800000, 0x7FC00001, 0x7FC00000),   # NaN payload dropped
    (0x4B800000, 0x3F800000, 0x4B800000),   # 2^24 + 1: tie to even
    (0x4B800001, 0x3F800000, 0x4B800002),   # (2^24 + 2) + 1: tie to even, up
]


@pytest.mark.parametrize("a, b, expected", ADD_CORNERS)
def test_add_corner(a, b, expected):
    assert m.fp32_add(a, b) == expected
    assert m.fp32_add(b, a) == expected


BF16_CORNERS = [
    (0x3F808000, 0x3F80),   # tie, even stays
    (0x3F818000, 0x3F82),   # tie, odd rounds up
    (0x3F808001, 0x3F81),   # above the tie
    (0x3F807FFF, 0x3F80),   # below the tie
    (0x7F7F7FFF, 0x7F7F),
    (0x7F7FFFFF, 0x7F80),   # overflow in rounding
    (0xFF7F8000, 0xFF80),   # tie at -max, odd: -inf
    (0x7F800000, 0x7F80),
    (0x7FC00000, 0x7FC0),
    (0xFF800001, 0x7FC0),   # any NaN is canonical
    (0x80000000, 0x8000),
    (0x00000000, 0x0000),
]


@pytest.mark.parametrize("x, expected", BF16_CORNERS)
def test_bf16_rounding_corner(x, expected):
    assert m.fp32_to_bf16(x) == expected


@pytest.mark.parametrize("b, expected", [
    (0x3F80, 0x3F800000),
    (0x0080, 0x00800000),   # smallest normal
    (0x0001, 0x00000000),   # subnormal flushes
    (0x8040, 0x80000000),   # negative subnormal flushes to -0
    (0xFF80, 0xFF800000),
])
def test_bf16_to_fp32(b, expected):
    assert m.bf16_to_fp32(b) == expected


def test_first_beat_adds_to_positive_zero():
    sums = m.accumulate([0x12345678] * 32, beat(0x8000), first=True)
    assert sums == [0] * 32
    sums = m.accumulate(sums, beat(0x8000), first=False)
    assert sums == [0] * 32


def test_arrival_order_decides_the_sum():
    big, one, minus_big = 0x4B80, 0x3F80, 0xCB80
    order_one = [big, one, minus_big]
    order_two = [big, minus_big, one]
    totals = []
    for order in (order_one, order_two):
        sums = None
        for index, value in enumerate(order):
            sums = m.accumulate(sums, beat(value), first=index == 0)
        totals.append(m.fp32_to_bf16(sums[0]))
    assert totals == [0x0000, 0x3F80]


# ----------------------------------------------------------------------------
# Message fields
# ----------------------------------------------------------------------------

def test_field_positions():
    assert m.ctb_header(31, 3, 31, 1023, 15) == (1 << 26) - 1
    assert m.ctb_header(0, 0, 0, 0, 0, reserved=1) == 1 << 26
    assert m.res_header(31, 3, 1023, 1, 7, 15) == (1 << 30) - 1 - (0x1F << 7)
    assert m.ack_word(31, 1023, 15) == (1 << 19) - 1
    assert m.cmsg_word(3, 31, 1023, 31, 15, 15) == (1 << 30) - 1
    word = m.cmsg_word(m.RESEND, 5, 700, 9, 0b1010, 4)
    assert m.decode_cmsg(word) == {"kind": 2, "slot": 5, "seq": 700, "child": 9,
                                   "beat_mask": 0b1010, "epoch": 4}


# ----------------------------------------------------------------------------
# Protocol
# ----------------------------------------------------------------------------

def test_reset_sends_one_credit_per_slot_with_new_epoch():
    e = m.Engine()
    sent = credits(e)
    assert [c["slot"] for c in sent] == list(range(32))
    assert all(c["seq"] == 0 and c["epoch"] == 1 for c in sent)
    assert e.counters["credits"] == 32
    assert e.states() == [m.FREE] * 32


def test_open_needs_expected_sequence_epoch_and_mask():
    e = engine(child_mask=0x0F)
    epoch = e.config.epoch
    assert e.contribute(m.ctb_header(4, 0, 6, 0, epoch), beat(0x3F80)) == "stray"
    assert e.contribute(m.ctb_header(4, 0, 1, 1, epoch), beat(0x3F80)) == "stale"
    assert e.contribute(m.ctb_header(4, 0, 1, 0, epoch ^ 1), beat(0x3F80)) == "stale"
    assert e.slots[4].state == m.FREE
    assert e.contribute(m.ctb_header(4, 0, 1, 0, epoch), beat(0x3F80)) == "accepted"
    assert e.slots[4].state == m.OPEN
    assert e.slots[4].mask == 0x0F


def test_classification_of_an_open_slot():
    e = engine(child_mask=0x3)
    epoch = e.config.epoch
    e.contribute(m.ctb_header(2, 1, 0, 0, epoch), beat(0x3F80))
    assert e.contribute(m.ctb_header(2, 1, 0, 0, epoch), beat(0x3F80)) == "duplicate"
    assert e.contribute(m.ctb_header(2, 1, 5, 0, epoch), beat(0x3F80)) == "stray"
    assert e.contribute(m.ctb_header(2, 1, 1, 3, epoch), beat(0x3F80)) == "stale"
    assert e.contribute(m.ctb_header(2, 1, 1, 0, epoch, reserved=0x10), beat(0)) == "malformed"
    assert e.results == []
    assert e.contribute(m.ctb_header(2, 1, 1, 0, epoch), beat(0x4000)) == "accepted"
    assert len(e.results) == 1
    result = e.results[0]
    assert m.decode_res(result.header) == {"slot": 2, "beat": 1, "seq": 0, "replay": 0,
                                           "replay_count": 0, "epoch": epoch}
    assert result.data == beat(0x4040)
    counts = e.counters
    assert (counts["accepted"], counts["duplicate"], counts["stray"], counts["stale"],
            counts["malformed"], counts["results"]) == (2, 1, 1, 1, 1, 1)


def test_mask_is_captured_at_open():
    e = engine(child_mask=0x3)
    epoch = e.config.epoch
    e.contribute(m.ctb_header(0, 0, 0, 0, epoch), beat(0x3F80))
    e.apb_write(m.REG_CHILD_MASK, 0x7)
    assert e.contribute(m.ctb_header(0, 0, 2, 0, epoch), beat(0x3F80)) == "stray"
    e.contribute(m.ctb_header(0, 0, 1, 0, epoch), beat(0x3F80))
    assert len(e.results) == 1


def test_complete_slot_and_release():
    e = engine(child_mask=0x3)
    fill_slot(e, 7, [0, 1])
    assert e.slots[7].state == m.COMPLETE
    assert len(e.results) == 4
    epoch = e.config.epoch
    assert e.contribute(m.ctb_header(7, 2, 1, 0, epoch), beat(0)) == "duplicate"
    assert e.contribute(m.ctb_header(7, 2, 1, 5, epoch), beat(0)) == "stale"

    assert not e.ack(m.ack_word(7, 1, epoch))
    assert not e.ack(m.ack_word(7, 0, epoch ^ 2))
    assert not e.ack(m.ack_word(7, 0, epoch, reserved=1))
    assert not e.ack(m.ack_word(8, 0, epoch))
    assert e.ack(m.ack_word(7, 0, epoch))
    assert not e.ack(m.ack_word(7, 0, epoch))
    assert e.slots[7].state == m.FREE
    assert e.slots[7].seq == 1
    assert credits(e) == [{"kind": 1, "slot": 7, "seq": 1, "child": 0, "beat_mask": 0,
                           "epoch": epoch}]
    assert (e.counters["acks"], e.counters["bad_acks"], e.counters["credits"]) == (6, 5, 33)


def test_reuse_ignores_old_rows():
    e = engine(child_mask=0xF)
    fill_slot(e, 5, [0, 1, 2, 3], lambda child, b: beat(0x4000))
    e.ack(m.ack_word(5, 0, e.config.epoch))
    e.results.clear()

    # The old bitmaps are full and the old sums are 8; neither may show.
    e.apb_write(m.REG_CHILD_MASK, 0x1)
    fill_slot(e, 5, [0], lambda child, b: beat(0x3F80 + b))
    assert [r.data for r in e.results] == [beat(0x3F80 + b) for b in range(4)]
    assert e.slots[5].state == m.COMPLETE
    assert e.counters["duplicate"] == 0


def test_sequence_wraps():
    e = engine(child_mask=0x1)
    e.slots[3].seq = 1023
    fill_slot(e, 3, [0])
    assert e.ack(m.ack_word(3, 1023, e.config.epoch))
    assert e.slots[3].seq == 0


def test_open_timeout_sends_resend_requests():
    e = engine(child_mask=0x7, timeout=100, replay_limit=3)
    epoch = e.config.epoch
    e.contribute(m.ctb_header(9, 0, 0, 0, epoch), beat(0x3F80))
    e.contribute(m.ctb_header(9, 2, 1, 0, epoch), beat(0x3F80))
    e.messages.clear()
    e.advance(99)
    assert resends(e) == []
    e.advance(1)
    sent = [(r["slot"], r["child"], r["beat_mask"]) for r in resends(e)]
    assert sent == [(9, 0, 0b1110), (9, 1, 0b1011), (9, 2, 0b1111)]
    assert e.slots[9].replay_count == 1
    assert e.counters["timeouts"] == 1
    assert e.counters["resends"] == 3


def test_replay_limit_fails_instead_of_acting():
    e = engine(child_mask=0x3, timeout=50, replay_limit=3)
    epoch = e.config.epoch
    e.contribute(m.ctb_header(1, 0, 0, 0, epoch), beat(0x3F80))
    e.messages.clear()
    e.advance(100)
    assert len(resends(e)) == 4
    e.advance(50)
    assert e.slots[1].state == m.FAILED
    assert len(resends(e)) == 4
    assert e.counters["timeouts"] == 3
    assert e.failed_mask() == 1 << 1
    e.advance(1000)
    assert e.counters["timeouts"] == 3
    assert e.contribute(m.ctb_header(1, 0, 1, 0, epoch), beat(0x3F80)) == "stale"


def test_replay_limit_one_fails_at_first_expiry():
    e = engine(child_mask=0x3, timeout=50, replay_limit=1)
    e.contribute(m.ctb_header(1, 0, 0, 0, e.config.epoch), beat(0x3F80))
    e.messages.clear()
    e.advance(50)
    assert e.slots[1].state == m.FAILED
    assert resends(e) == []


def test_complete_timeout_replays_stored_sums():
    e = engine(child_mask=0x1, timeout=40, replay_limit=7)
    fill_slot(e, 6, [0], lambda child, b: beat(0x4000 + b))
    first = list(e.results)
    e.results.clear()
    e.advance(40 * 6)
    assert len(e.results) == 24
    for index, result in enumerate(e.results):
        fields = m.decode_res(result.header)
        assert fields["replay"] == 1
        assert fields["replay_count"] == index // 4 + 1
        assert result.data == first[index % 4].data
    e.advance(40)
    assert e.slots[6].state == m.FAILED
    assert e.counters["replays"] == 24
    assert e.counters["timeouts"] == 7


def test_holds_stop_timers():
    e = engine(child_mask=0x3, timeout=100, replay_limit=3)
    epoch = e.config.epoch
    fill_slot(e, 0, [0, 1])
    e.contribute(m.ctb_header(1, 0, 0, 0, epoch), beat(0x3F80))
    e.messages.clear()
    e.results.clear()
    e.advance(40000, hold_free=True, hold_open=True, hold_complete=True)
    assert e.messages == [] and e.results == []
    assert e.slots[0].state == m.COMPLETE and e.slots[1].state == m.OPEN
    e.advance(100, hold_open=True, hold_complete=True)
    assert len(credits(e)) == 30 and e.results == []


def test_free_timer_repeats_credit():
    e = engine(child_mask=0x1, timeout=30)
    e.advance(90)
    assert len(credits(e)) == 96
    assert e.counters["timeouts"] == 0


def test_timeout_zero_stops_timers():
    e = engine(child_mask=0x3, timeout=0)
    e.contribute(m.ctb_header(1, 0, 0, 0, e.config.epoch), beat(0x3F80))
    e.advance(10 ** 6)
    assert e.messages == []


def test_software_clear_keeps_the_failed_sequence():
    e = engine(child_mask=0x3, timeout=10, replay_limit=1)
    epoch = e.config.epoch
    e.slots[3].seq = 10
    e.contribute(m.ctb_header(3, 0, 0, 10, epoch), beat(0x3F80))
    e.advance(10, hold_free=True)
    assert e.slots[3].state == m.FAILED
    e.messages.clear()

    assert e.apb_write(m.REG_FAILED, 1 << 4)
    assert e.messages == []
    assert e.apb_write(m.REG_FAILED, 1 << 3)
    assert e.slots[3].state == m.FREE and e.slots[3].seq == 10
    assert e.slots[3].replay_count == 0
    assert credits(e)[0]["seq"] == 10

    # The resent sequence starts from +0.
    e.results.clear()
    fill_slot(e, 3, [0, 1], lambda child, b: beat(0x4000))
    assert [r.data for r in e.results] == [beat(0x4080)] * 4


def test_cleared_slot_takes_each_child_once():
    e = engine(child_mask=0x7, timeout=10, replay_limit=1)
    epoch = e.config.epoch
    for child in (0, 1):
        e.contribute(m.ctb_header(6, 0, child, 0, epoch), beat(0x4000))
    e.advance(10, hold_free=True)
    assert e.slots[6].state == m.FAILED
    assert e.contribute(m.ctb_header(6, 0, 0, 0, epoch), beat(0x4000)) == "stale"

    # The resent beats of the failed row open it again, and their repeats are dropped.
    assert e.apb_write(m.REG_FAILED, 1 << 6)
    outcomes = [e.contribute(m.ctb_header(6, 0, child, 0, epoch), beat(0x4000))
                for child in (1, 0, 1, 0)]
    assert outcomes == ["accepted", "accepted", "duplicate", "duplicate"]
    e.contribute(m.ctb_header(6, 0, 2, 0, epoch), beat(0x3F80))
    assert [r.data for r in e.results] == [beat(0x40A0)]


def test_release_then_next_use_of_the_row():
    e = engine(child_mask=0x3)
    fill_slot(e, 7, [0, 1], lambda child, b: beat(0x4000))
    epoch = e.config.epoch
    e.results.clear()

    # A late repeat of the released use is a duplicate before the ack and stale after it.
    assert e.contribute(m.ctb_header(7, 1, 0, 0, epoch), beat(0x4000)) == "duplicate"
    assert e.ack(m.ack_word(7, 0, epoch))
    assert e.contribute(m.ctb_header(7, 1, 0, 0, epoch), beat(0x4000)) == "stale"
    assert e.contribute(m.ctb_header(7, 1, 1, 1, epoch), beat(0x3F80)) == "accepted"
    assert e.contribute(m.ctb_header(7, 1, 0, 1, epoch), beat(0x3F80)) == "accepted"
    assert [r.data for r in e.results] == [beat(0x4000)]


def test_replay_limit_register():
    e = engine()
    assert not e.apb_write(m.REG_REPLAY_LIMIT, 0)
    assert not e.apb_write(m.REG_REPLAY_LIMIT, 8)
    assert e.apb_read(m.REG_REPLAY_LIMIT) == (3, True)
    assert e.apb_write(m.REG_REPLAY_LIMIT, 7)
    assert e.apb_read(m.REG_REPLAY_LIMIT) == (7, True)
    assert e.apb_write(m.REG_REPLAY_LIMIT, 1)
    assert e.apb_read(m.REG_REPLAY_LIMIT) == (1, True)


def test_byte_addresses_ignore_the_low_bits():
    e = m.Engine()
    assert e.apb_read(0x00D) == (3, True)
    assert e.apb_read(0x011) == (1, True)
    assert e.apb_read(0x063) == (32, True)
    assert e.apb_write(0x005, 0x3)
    assert e.apb_read(m.REG_CHILD_MASK) == (0x3, True)
    assert e.apb_read(0x007) == (0x3, True)
    assert not e.apb_write(0x00F, 0)
    assert e.apb_read(0x00E) == (3, True)
    assert e.apb_read(0x0FE) == (0, True)


def test_status_and_counter_registers():
    e = engine(child_mask=0x1)
    fill_slot(e, 17, [0])
    e.contribute(m.ctb_header(0, 0, 0, 0, e.config.epoch), beat(0))
    assert e.apb_read(m.REG_STATE_LO) == (m.OPEN, True)
    assert e.apb_read(m.REG_STATE_HI) == (m.COMPLETE << 2, True)
    assert e.apb_read(m.REG_COUNTERS) == (5, True)
    assert e.apb_read(m.REG_COUNTERS + 4 * 5) == (5, True)
    assert e.apb_read(0x30) == (0, True)
    assert e.apb_write(m.REG_CTRL, 2)
    assert e.apb_read(m.REG_COUNTERS) == (0, True)
    assert e.apb_read(m.REG_CTRL) == (0, True)


def test_core_reset_alone():
    e = engine(child_mask=0x3)
    old_epoch = e.config.epoch
    fill_slot(e, 3, [0, 1])
    e.ack(m.ack_word(3, 0, old_epoch))
    e.apb_write(m.REG_CHILD_MASK, 0x6)

    e.core_reset_assert()
    assert e.apb_write(m.REG_CHILD_MASK, 0x1) is False
    assert e.apb_read(m.REG_CHILD_MASK) == (0, False)
    with pytest.raises(RuntimeError):
        e.contribute(m.ctb_header(3, 0, 0, 0, old_epoch), beat(0))
    e.messages.clear()
    e.core_reset_release()

    assert e.config.epoch == old_epoch + 1
    assert e.config.child_mask == 0x6
    assert [c["seq"] for c in credits(e)] == [0] * 32
    assert e.counters["credits"] == 32 and e.counters["accepted"] == 0
    assert e.contribute(m.ctb_header(3, 0, 1, 0, old_epoch), beat(0)) == "stale"
    assert not e.ack(m.ack_word(3, 0, old_epoch))
    e.results.clear()
    fill_slot(e, 3, [1, 2], lambda child, b: beat(0x3F80))
    assert [r.data for r in e.results] == [beat(0x4000)] * 4


def test_apb_reset_alone_keeps_core_configuration():
    e = engine(child_mask=0x5, timeout=77, replay_limit=6)
    e.apb_reset()
    assert e.apb_read(m.REG_CHILD_MASK) == (0x5, True)
    assert e.apb_read(m.REG_TIMEOUT) == (77, True)

    # A write after it loads only its own register
    epoch = e.config.epoch
    assert e.apb_write(m.REG_TIMEOUT, 500)
    assert e.apb_read(m.REG_TIMEOUT) == (500, True)
    assert e.apb_read(m.REG_CHILD_MASK) == (0x5, True)
    assert e.apb_read(m.REG_REPLAY_LIMIT) == (6, True)
    assert e.apb_read(m.REG_EPOCH) == (epoch, True)

    # A reload after a core reset takes the shadows, which presetn returned to reset values
    e.core_reset_assert()
    e.core_reset_release()
    assert e.apb_read(m.REG_TIMEOUT) == (500, True)
    assert e.apb_read(m.REG_CHILD_MASK) == (0, True)


def test_epoch_write_makes_old_traffic_stale():
    e = engine(child_mask=0x1)
    old = e.config.epoch
    assert e.apb_write(m.REG_EPOCH, 9)
    assert e.contribute(m.ctb_header(0, 0, 0, 0, old), beat(0)) == "stale"
    assert e.contribute(m.ctb_header(0, 0, 0, 0, 9), beat(0)) == "accepted"


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("values, expected", gen_cases.ARITH_CORNERS)
def test_arith_case_rows_by_hand(values, expected):
    for padding in range(3):
        sums = None
        for index, value in enumerate(values + [0x8000] * padding):
            sums = m.accumulate(sums, beat(value), first=index == 0)
        assert m.fp32_to_bf16(sums[0]) == expected


def test_exposed_rows_keep_the_low_bits_of_the_sum():
    rng = random.Random(7)
    for _ in range(5000):
        terms = gen_cases.exposed_row(rng)
        sums = [0]
        for term in terms:
            sums.append(m.fp32_add(sums[-1], m.bf16_to_fp32(term)))

        # Both subtractions are exact and leave a value exact in BF16.
        units = [m._fp32_units(m.fp32_flush(x)) for x in sums]
        taken = [m._fp32_units(m.bf16_to_fp32(t)) for t in terms[4:]]
        assert units[6] == units[4] + taken[0] + taken[1]
        assert sums[6] & 0xFFFF == 0


@pytest.fixture(scope="module")
def generated():
    return gen_cases.generate()


@pytest.mark.parametrize("name", list(gen_cases.RUNS))
def test_case_file_is_current(generated, name):
    path = CASES / f"{name}.hex"
    assert path.read_text() == generated[name], f"rerun {gen_cases.COMMAND_LINE}"


@pytest.mark.parametrize("name", list(gen_cases.RUNS))
def test_case_file_form(generated, name):
    text = generated[name]
    assert text.splitlines()[0] == f"// generated by {gen_cases.COMMAND_LINE}, do not edit"
    commands = case_runner.parse(text)
    assert len(commands) <= gen_cases.MAX_COMMANDS
    assert commands[-1].op == gen_cases.END
    assert sum(c.op == gen_cases.END for c in commands) == 1
    for line in text.splitlines():
        word = line.split("//")[0].replace("_", "").strip()
        assert len(word) <= 170

    # Every gate names a tag of an earlier line, and no tag is given twice.
    defined = set()
    for command in commands:
        assert command.gate == 0 or command.gate in defined, f"line {command.line}"
        if command.tag:
            assert command.tag not in defined, f"line {command.line}"
            defined.add(command.tag)


@pytest.mark.parametrize("name", list(gen_cases.RUNS))
def test_case_file_runs_on_the_model(generated, name):
    runner = case_runner.Runner(generated[name])
    cycles = runner.run()
    assert cycles < 60000
    assert all(e.matched or e.optional
               for e in runner.expected_results + runner.expected_messages)


def test_workload_window(generated):
    runner = case_runner.Runner(generated["workload"])
    runner.run()
    start, first, end, last = runner.window
    assert last - first >= 2000
    assert runner.window_rate() == 1.0


def test_runs_stay_small(generated):
    beats = {name: sum(c.op == gen_cases.SEND for c in case_runner.parse(text))
             for name, text in generated.items()}
    assert 2000 <= beats["workload"] <= 4000
    assert all(count <= 3000 for name, count in beats.items() if name != "workload")


def corrupt(text, predicate, change):
    lines = text.splitlines()
    for index, line in enumerate(lines):
        if predicate(line):
            lines[index] = change(line)
            return "\n".join(lines) + "\n"
    raise AssertionError("nothing to corrupt")


@pytest.mark.parametrize("name, predicate, change, message", [
    ("loss", lambda l: "// result s2 b1" in l,
     lambda l: ("0" if l[0] != "0" else "1") + l[1:], "data differs"),
    ("loss", lambda l: "// resend s2" in l, lambda l: "// dropped", "unexpected message"),
    ("loss", lambda l: "// s2 b2 c1 q0 e1 accepted" in l, lambda l: "// dropped",
     "unexpected message"),
    ("loss", lambda l: "// credit s2 q1" in l, lambda l: "// dropped", "unexpected message"),
    ("loss", lambda l: "// result s6 b0 q0 r1/1" in l, lambda l: "// dropped",
     "unexpected result"),
    ("loss", lambda l: l.endswith("// bad_acks 2"),
     lambda l: l.replace("_00000002_", "_00000003_"), "read 0x68"),
    ("reuse", lambda l: "// s7 b3 c0 q1 e1 accepted" in l, lambda l: "// dropped",
     "SYNC limit"),
    ("reuse", lambda l: "// result s24 b1 q4" in l,
     lambda l: ("0" if l[0] != "0" else "1") + l[1:], "data differs"),
    ("replay_limit", lambda l: "// s13 b0 c2 q0 e1 accepted" in l, lambda l: "// dropped",
     "SYNC limit"),
    ("replay_limit", lambda l: "// result s12 b0 q0" in l,
     lambda l: ("0" if l[0] != "0" else "1") + l[1:], "data differs"),
    ("core_reset", lambda l: l.endswith("// written in full or not at all"),
     lambda l: l.replace("3_0000ffffffff", "7_0000ffffffff", 1), "read 0x4 gave"),
    ("core_reset", lambda l: l.endswith("// res_ready low until further notice"),
     lambda l: "// dropped", "without a result and a message"),
])
def test_runner_fails_on_a_bad_script(generated, name, predicate, change, message):
    text = corrupt(generated[name], predicate, change)
    with pytest.raises(case_runner.CaseError, match=message):
        case_runner.Runner(text).run()
