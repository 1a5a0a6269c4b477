"""Checks of the reference model's arithmetic and rules; run with pytest or directly."""

import numpy as np

import alf_model as m
import alf_stats as s


def one_tap(R, y, exponent=0):
    return m.ClassStats([[R]], [y], exponent)


def test_worked_example():
    cls = one_tap(1000, 500)
    assert m.row_sum(cls, [64], 0) == -64000
    assert m.class_cost(cls, [64]) == -4096000
    assert m.class_cost(cls, [64]) == -250 * 16384
    assert m.class_cost(one_tap(1000, 500, 3), [64]) == -4096000 * 8


def test_cost_against_matrix_form():
    rng = np.random.default_rng(7)
    for taps in (m.LUMA_TAPS, m.CHROMA_TAPS):
        cls = s.class_stats(rng, s.random_filter(rng, taps), 8.0)
        coeffs = s.random_filter(rng, taps, extremes=True)
        R = np.array(cls.R, dtype=object)
        C = np.array(coeffs, dtype=object)
        y = np.array(cls.y, dtype=object)
        expected = (C.dot(R.dot(C)) - 256 * C.dot(y)) << cls.exponent
        assert m.class_cost(cls, coeffs) == expected


def test_row_sum_wraps_to_32_bits():
    cls = m.ClassStats([[(1 << 19) - 1] * 2] * 2, [-(1 << 19)] * 2, 0)
    assert m.row_sum(cls, [127, 127], 0) == m.wrap(2 * ((1 << 19) - 1) * 127 + 256 * (1 << 19), 32)


def test_term_numbering():
    assert m.term_number(13, 1, 3) == 15
    assert m.term_number(13, 3, 1) == 15
    assert m.term_number(13, 12, 12) == 90
    assert m.cross_term_number(13, 0) == 91
    assert m.term_number(7, 6, 6) == 27
    assert m.cross_term_number(7, 6) == 34
    assert m.class_base(24) == 216 and m.class_base(25) == 225 and m.class_base(26) == 228


def test_packing_round_trip():
    rng = np.random.default_rng(3)
    luma = [s.random_filter(rng, 13) for _ in range(25)]
    stats = s.ctu_stats(rng, luma, s.random_filter(rng, 7), s.random_filter(rng, 7))
    words = m.pack_words(stats, filler=[0xBEEF] * m.STORE_WORDS)
    exponents = [c.exponent for c in stats.classes]
    back = m.unpack_words(words, exponents)
    for a, b in zip(stats.classes, back.classes):
        assert a.R == b.R and a.y == b.y and a.exponent == b.exponent
    header = m.pack_header(0x1234, True, False, exponents, filler=(1 << 256) - 1)
    assert m.unpack_header(header) == (0x1234, True, False, exponents)
    # R_1,3 of luma class 0 is slot 3 of word 1
    assert m.wrap(words[1] >> 60, 20) == stats.classes[0].R[1][3]


def test_decision_rules():
    rates = [0] * 24
    valid = [True, True, False]
    # off wins a tie, the lower candidate wins a tie
    assert m.decide(1, [0, 0, -5], valid, rates, None) is None
    assert m.decide(1, [-1, -1, -5], valid, rates, None) == 0
    # a masked candidate never wins
    assert m.decide(1, [3, 2, -100], valid, rates, None) is None
    # the relation to the previous choice picks the rate term
    rates[m.rate_index(1, m.KIND_STORED, 1)] = 10
    costs = [-(5 << 16), -(6 << 16), 0]
    assert m.decide(1, costs, valid, rates, None) is None
    assert m.decide(1, costs, valid, rates, 0) == 0
    assert m.decide(1, costs, valid, rates, 1) == 1


def test_record_layout():
    record = m.pack_record(0xABCD, 3, [23, None, 7], True, False)
    assert record == 0xABCD | 3 << 16 | 1 << 32 | 23 << 33 | 1 << 42 | 7 << 43 | 1 << 46
    assert m.unpack_record(record)["choices"] == [23, None, 7]


def test_ring_and_window():
    engine = m.Engine()
    assert engine.status() == 1
    assert engine.write(m.ADDR_COMMIT, 1) == m.OKAY
    assert engine.write(m.ADDR_COMMIT, 1) == m.SLVERR
    assert engine.error == m.ERR_COMMIT
    assert engine.write(m.NEW_LUMA_BASE, 5) == m.SLVERR
    assert engine.read(m.ADDR_STATUS) == (0b10, m.OKAY)
    engine.latched = None
    for update_bit, slot, count in ((1, 1, 1), (0, 1, 1), (1, 2, 2)):
        engine.latched = ([0] * 24, bool(update_bit))
        engine.mem.class_map = [[0] * 8 for _ in range(128)]
        engine.mem.fixed = [[0] * 8 for _ in range(128)]
        engine.gather()
        assert engine.target_slot() == (slot if update_bit else engine.ns_slot)
        engine.update()
        assert (engine.ns_slot, engine.count) == (slot, count)
    for _ in range(10):
        engine.latched = ([0] * 24, True)
        engine.gather()
        engine.update()
    assert engine.count == 7 and engine.ns_slot == (2 + 10) % 8


def test_wrong_length_has_no_effect():
    engine = m.Engine()
    header = m.pack_header(1, True, True, [0] * 27)
    assert engine.packet(header, None, length=100) == []
    assert engine.error == m.ERR_LENGTH and not engine.picture_open


def loaded_engine():
    engine = m.Engine()
    engine.mem.class_map = [[0] * 8 for _ in range(128)]
    engine.mem.fixed = [[0] * 8 for _ in range(128)]
    for q in range(m.SLOTS):
        for c in range(m.LUMA_CLASSES):
            engine.mem.luma[32 * q + c] = [0] * 16
        engine.mem.chroma[2 * q] = [0] * 8
        engine.mem.chroma[2 * q + 1] = [0] * 8
    return engine


def zero_stats():
    return s.ctu_stats(np.random.default_rng(1), [[0] * 13] * 25, [0] * 7, [0] * 7)


def test_picture_rules():
    engine = loaded_engine()
    stats = zero_stats()
    exps = [c.exponent for c in stats.classes]
    # a CTU without its flag waits for the commit and starts picture 0
    assert engine.packet(m.pack_header(7, False, False, exps), stats) == []
    assert engine.write(m.ADDR_COMMIT, 1) == m.OKAY
    record = m.unpack_record(engine.out[-1])
    assert record["picture"] == 0 and record["started"] and engine.error == m.ERR_FORCED
    # a first-of-picture CTU while picture 0 is open repairs it: the ring moves
    assert engine.write(m.ADDR_COMMIT, 0) == m.OKAY
    engine.packet(m.pack_header(8, True, True, exps), stats)
    record = m.unpack_record(engine.out[-1])
    assert record["picture"] == 1 and record["started"] and record["ended"]
    assert engine.error == m.ERR_FORCED | m.ERR_REPAIR
    assert (engine.ns_slot, engine.count) == (1, 1)


def test_window_target_follows_pending_update():
    engine = loaded_engine()
    stats = zero_stats()
    exps = [c.exponent for c in stats.classes]
    engine.write(m.ADDR_COMMIT, 1)
    engine.packet(m.pack_header(1, True, False, exps), stats)
    assert engine.window_open and engine.target_slot() == 1
    engine.write(m.NEW_LUMA_BASE, 0x04030201)
    assert engine.mem.luma[32][0:4] == [1, 2, 3, 4] and engine.mem.luma[0][0:4] == [0, 0, 0, 0]
    engine.packet(m.pack_header(2, False, True, exps), stats)
    assert engine.ns_slot == 1 and engine.target_slot() == 1


def test_booth_digits():
    for coefficient in range(-128, 128):
        digits = s.booth_digits(coefficient)
        assert all(-2 <= d <= 2 for d in digits)
        assert sum(d * 4 ** k for k, d in enumerate(digits)) == coefficient
    assert s.booth_digits(-128) == [0, 0, 0, -2]
    assert s.booth_digits(127) == [-1, 0, 0, 2]
    assert 2 not in {s.booth_digits(c)[0] for c in range(-128, 128)}


if __name__ == "__main__":
    tests = [v for k, v in sorted(globals().items()) if k.startswith("test_")]
    for test in tests:
        test()
    print("%d passed, 0 failed" % len(tests))
