import cmath
import math
import random

import pytest

from model.qrd_model import (
    COLS, ONE_Q15, ROWS, RSQRT_TABLE, decode_op, front_end, lane_update, pack_element,
    pack_params, pack_word, rotation_detail, rotation_params, saturate16, scale_input,
    scale_word, triangularize, triangularize_detail, unpack_element, unpack_params,
    unpack_word)

# limits of these tests: the largest errors that one run of
# model/search_accuracy.py found, rounded up.  They are not bounds of the
# parameter unit, and other legal inputs exceed them
# (model/accuracy_examples.py; specification, "Arithmetic", Accuracy)
C_LIMIT = 1.05
S_LIMIT = 0.96
R_LIMIT = 1.07

# pairs near those limits: the search's worst of each output, and four more
WORST_PAIRS = [
    ((6442, -5287), (53, 35)),
    ((-91, 85), (-1745, 1048)),
    ((19605, 4281), (25668, 7369)),
    ((-26, -2107), (-18, -32)),
    ((8, -244), (21799, 1090)),
    ((465, 8), (29371, 0)),
    ((-32442, 6123), (1, -56)),
]


def exact_params(a, b):
    ac = complex(*a)
    bc = complex(*b)
    rho = math.hypot(abs(ac), abs(bc))
    if rho == 0:
        return 1.0, 0j, 0j
    phase = ac / abs(ac) if ac != 0 else 1
    return abs(ac) / rho, phase * bc.conjugate() / rho, phase * rho


def errors(a, b):
    c, s, r = rotation_params(a, b, True)
    cf, sf, rf = exact_params(a, b)
    sf = sf * ONE_Q15
    return (abs(c - cf * ONE_Q15),
            max(abs(s[0] - saturate16(sf.real)), abs(s[1] - saturate16(sf.imag))),
            max(abs(r[0] - saturate16(rf.real)), abs(r[1] - saturate16(rf.imag))))


def random_pairs(count, seed):
    rnd = random.Random(seed)
    pairs = []
    for n in range(count):
        exp_a = 15 if n % 3 == 0 else rnd.randint(0, 15)
        exp_b = 15 if n % 3 == 0 else rnd.randint(0, 15)
        a = (rnd.randint(-(1 << exp_a), (1 << exp_a) - 1), rnd.randint(-(1 << exp_a), (1 << exp_a) - 1))
        b = (rnd.randint(-(1 << exp_b), (1 << exp_b) - 1), rnd.randint(-(1 << exp_b), (1 << exp_b) - 1))
        pairs.append((a, b))
    return pairs


CORNER_VALUES = (0, 1, -1, 2, -2, 3, 181, 4096, -4096, 23170, 32767, -32767, -32768)


def corner_pairs():
    pairs = []
    for x in CORNER_VALUES:
        for y in CORNER_VALUES:
            pairs.append(((x, y), (y, x)))
            pairs.append(((x, 0), (y, 0)))
            pairs.append(((0, x), (y, min(32767, -y))))
            pairs.append(((x, min(32767, -y)), (0, y)))
    return pairs


def random_words(rnd, count=64):
    return [rnd.getrandbits(64) for _ in range(count)]


def test_table_entries():
    assert len(RSQRT_TABLE) == 512
    assert all(2048 < y < 4096 for y in RSQRT_TABLE)
    for octave in (0, 1):
        entries = RSQRT_TABLE[256 * octave:256 * octave + 256]
        assert all(x > y for x, y in zip(entries, entries[1:]))
    assert RSQRT_TABLE[0] == 4092
    assert RSQRT_TABLE[256] == 2893
    assert RSQRT_TABLE[511] == 2049


def test_zero_pivot_real_target():
    assert rotation_params((0, 0), (4096, 0), False) == (0, (32767, 0), (4096, 0))
    assert rotation_params((0, 0), (-4096, 0), False) == (0, (-32768, 0), (4096, 0))


def test_zero_pivot_complex_target():
    c, s, r = rotation_params((0, 0), (3000, -4000), True)
    assert c == 0
    assert s == (19661, 26215)
    assert r == (5000, 0)


def test_tiny_pivot_equal_phase():
    for scale in (1, 2, 3, 7):
        c, s, r = rotation_params((scale, 0), (32767, 0), True)
        assert s == (32767, 0)
        assert c == round(scale / math.hypot(scale, 32767) * ONE_Q15)
        assert r == (32767, 0)
    c, s, r = rotation_params((1, 1), (20000, 20000), True)
    assert s[0] > 32000 and s[1] == 0


def test_s_is_clamped_never_wrapped():
    for a, b in corner_pairs() + random_pairs(2000, 11):
        c, s, r = rotation_params(a, b, False)
        cf, sf, rf = exact_params(a, b)
        for part, exact in ((s[0], sf.real), (s[1], sf.imag)):
            assert -32768 <= part <= 32767
            if exact > 0.5:
                assert part > 0
            if exact < -0.5:
                assert part < 0


def test_both_zero_is_identity():
    assert rotation_params((0, 0), (0, 0), False) == (ONE_Q15, (0, 0), (0, 0))
    assert rotation_params((0, 0), (0, 0), True) == (ONE_Q15, (0, 0), (0, 0))


def test_zero_target_keeps_pivot():
    for a in ((3, 4), (-32768, -32768), (1, 0), (0, -1), (12345, -23456)):
        assert rotation_params(a, (0, 0), True) == (ONE_Q15, (0, 0), a)


def test_full_scale():
    c, s, r = rotation_params((-32768, -32768), (-32768, -32768), True)
    assert c == 23171 and s == (23171, 0) and r == (-32768, -32768)
    c, s, r = rotation_params((-32768, -32768), (-32768, -32768), False)
    assert r == (-46341 + 65536, -46341 + 65536)
    d = rotation_detail((-32768, -32768), (-32768, -32768))
    assert d["total"] == 1 << 32 and d["shift_s"] == 0


def test_accuracy_random_and_corners():
    worst = [0.0, 0.0, 0.0]
    for a, b in random_pairs(20000, 1) + corner_pairs() + WORST_PAIRS:
        worst = [max(w, e) for w, e in zip(worst, errors(a, b))]
    assert worst[0] <= C_LIMIT
    assert worst[1] <= S_LIMIT
    assert worst[2] <= R_LIMIT


def test_internal_ranges():
    for a, b in random_pairs(3000, 5) + corner_pairs():
        d = rotation_detail(a, b)
        assert 0 < d["u"] <= 1 << 19 and 0 < d["v"] <= 1 << 19
        assert 0 <= d["denorm"] <= 16
        for part in d["phase"] + d["b_over_rho"]:
            assert -(1 << 19) <= part < (1 << 19)


def test_saturation_and_wrap_of_r():
    assert rotation_params((30000, 0), (30000, 0), True)[2] == (32767, 0)
    assert rotation_params((30000, 0), (30000, 0), False)[2] == (42426 - 65536, 0)
    assert rotation_params((-30000, 0), (0, 30000), True)[2] == (-32768, 0)


def test_lane_identity_and_swap():
    p = (1234, -5678)
    t = (-32768, 32767)
    assert lane_update(ONE_Q15, (0, 0), p, t, False) == (p, t)
    assert lane_update(0, (32767, 0), (100, 200), (300, 400), True) == ((300, 400), (-100, -200))


def test_lane_rounding_and_limits():
    assert lane_update(16384, (0, 0), (3, -3), (1, -1), False) == ((2, -1), (1, 0))
    big = lane_update(23170, (23170, 0), (32767, 32767), (32767, 32767), True)
    assert big[0] == (32767, 32767)
    wrapped = lane_update(23170, (23170, 0), (32767, 32767), (32767, 32767), False)
    assert wrapped[0] == (46339 - 65536, 46339 - 65536)
    assert big[1] == wrapped[1] == (0, 0)


def test_lane_against_float():
    rnd = random.Random(3)
    for _ in range(3000):
        c = rnd.randint(0, ONE_Q15)
        s = (rnd.randint(-32768, 32767), rnd.randint(-32768, 32767))
        p = (rnd.randint(-16384, 16383), rnd.randint(-16384, 16383))
        t = (rnd.randint(-16384, 16383), rnd.randint(-16384, 16383))
        p2, t2 = lane_update(c, s, p, t, True)
        cf = c / ONE_Q15
        sf = complex(*s) / ONE_Q15
        pe = cf * complex(*p) + sf * complex(*t)
        te = cf * complex(*t) - sf.conjugate() * complex(*p)
        for got, exact in ((p2, pe), (t2, te)):
            assert abs(got[0] - saturate16(exact.real)) <= 0.5 + 1e-9
            assert abs(got[1] - saturate16(exact.imag)) <= 0.5 + 1e-9


def test_scale_input():
    assert [scale_input(x, 1) for x in (3, -3, 1, -1, 32767, -32768)] == [2, -1, 1, 0, 16384, -16384]
    assert scale_input(-32768, 3) == -4096 and scale_input(32767, 3) == 4096
    assert scale_input(12345, 0) == 12345
    assert scale_word(pack_word((4, -4), (5, -5)), 2) == pack_word((1, -1), (1, -1))


def test_pack_round_trip():
    rnd = random.Random(9)
    for _ in range(200):
        word = rnd.getrandbits(64)
        assert pack_word(*unpack_word(word)) == word
        element = unpack_element(word & 0xFFFFFFFF)
        assert pack_element(element) == word & 0xFFFFFFFF
        params = word & ((1 << 48) - 1)
        assert pack_params(*unpack_params(params)) == params
    assert unpack_word(0x8000_7FFF_0001_FFFF) == ((-1, 1), (32767, -32768))


def test_beat_counts_and_triangular_form():
    rnd = random.Random(4)
    for shift in range(4):
        words = random_words(rnd)
        r_beats, param_beats = triangularize(words, shift, True)
        assert len(r_beats) == 20 and len(param_beats) == 92
        assert all(0 <= p < (1 << 48) for p in param_beats)
        beat = 0
        for j in range(COLS):
            for word in range(j // 2, 4):
                even, odd = unpack_word(r_beats[beat])
                if 2 * word < j:
                    assert even == (0, 0)
                beat += 1
        assert beat == 20


def test_zero_column_gives_identity_rotations():
    rnd = random.Random(6)
    words = random_words(rnd)
    words = [w & ~0xFFFFFFFF for w in words[:]]
    r_beats, param_beats = triangularize(words, 0, True)
    assert param_beats[:15] == [ONE_Q15] * 15
    assert unpack_word(r_beats[0])[0] == (0, 0)


def float_check(words, shift, sat):
    r_rows, rotations, _ = triangularize_detail(words, shift, sat)
    from model.qrd_model import matrix_from_words
    work = [[complex(*x) for x in row] for row in matrix_from_words(words, shift)]
    for j, i, _a, _b, c, s, _r in rotations:
        cf = c / ONE_Q15
        sf = complex(*s) / ONE_Q15
        for k in range(j, COLS):
            p = work[j][k]
            t = work[i][k]
            work[j][k] = cf * p + sf * t
            work[i][k] = cf * t - sf.conjugate() * p
    worst_r = 0.0
    worst_below = 0.0
    for j in range(COLS):
        for k in range(j, COLS):
            worst_r = max(worst_r, abs(complex(*r_rows[j][k]) - work[j][k]))
    for i in range(1, ROWS):
        for j in range(min(i, COLS)):
            worst_below = max(worst_below, abs(work[i][j]))
    return worst_r, worst_below


def test_q_h_a_equals_r_in_floating_point():
    rnd = random.Random(8)
    for n in range(20):
        worst_r, worst_below = float_check(random_words(rnd), 3, n % 2 == 0)
        assert worst_r <= 6.0
        assert worst_below <= 6.0


def test_shift_three_never_overflows():
    rnd = random.Random(10)
    extremes = [pack_word((-32768, -32768), (-32768, -32768))] * 64
    for words in [random_words(rnd) for _ in range(5)] + [extremes]:
        assert triangularize(words, 3, True) == triangularize(words, 3, False)


def test_saturation_differs_from_wrap_without_scaling():
    words = [pack_word((30000, 30000), (30000, 30000))] * 64
    sat = triangularize(words, 0, True)
    wrap = triangularize(words, 0, False)
    assert sat != wrap
    assert unpack_word(sat[0][0])[0] == (32767, 32767)


def test_out_of_range_inputs_are_refused():
    with pytest.raises(ValueError):
        rotation_params((0, 32768), (0, 0), True)
    with pytest.raises(ValueError):
        lane_update(ONE_Q15 + 1, (0, 0), (0, 0), (0, 0), True)


def op(opcode, tag, reserved=0):
    return (opcode << 12) | (reserved << 4) | tag


def matrix_beats(tag, words):
    return [(tag, word) for word in words]


RESERVED_PATTERNS = [1 << bit for bit in range(8)] + [0xFF]


def test_start_and_dropped_ops():
    for tag in range(15):
        assert decode_op(op(1, tag)) == tag
    assert decode_op(op(1, 15)) is None
    for opcode in range(16):
        if opcode != 1:
            assert decode_op(op(opcode, 4)) is None


def test_reserved_bits_drop_every_op():
    for reserved in RESERVED_PATTERNS:
        for opcode in (0x1, 0x0, 0x2, 0xF):
            for tag in (0, 3, 14, 15):
                assert decode_op(op(opcode, tag, reserved)) is None


def test_decode_matches_stored_opcode():
    # the queue stores opcode bit 0 as op_code[12] and not the OR of bits 11:4
    for code in range(1 << 16):
        stored = ((code >> 13) << 1) | ((code >> 12) & 1 & int(not code & 0x0FF0))
        start = stored == 1 and (code & 0xF) != 15
        assert (decode_op(code) is not None) == start


def test_dropped_op_without_beats():
    rnd = random.Random(12)
    words = random_words(rnd)
    for reserved in RESERVED_PATTERNS:
        matrices, op_error, operand_error, waiting = front_end(
            [op(1, 3, reserved), op(1, 3)], matrix_beats(3, words))
        assert matrices == [(3, words, 0, False)]
        assert op_error and not operand_error and waiting == []


def test_dropped_op_beats_load_next_start_of_same_tag():
    rnd = random.Random(14)
    dropped = random_words(rnd)
    first = random_words(rnd)
    beats = matrix_beats(3, dropped) + matrix_beats(3, first)
    matrices, op_error, operand_error, waiting = front_end([op(1, 3, 0x01), op(1, 3)], beats)
    assert matrices == [(3, dropped, 0, False)]
    assert op_error and not operand_error
    assert waiting == matrix_beats(3, first)

    second = random_words(rnd)
    beats += matrix_beats(3, second)
    matrices, _, operand_error, waiting = front_end([op(1, 3, 0x80), op(1, 3), op(1, 3)], beats)
    assert matrices == [(3, dropped, 0, False), (3, first, 0, False)]
    assert not operand_error and waiting == matrix_beats(3, second)

    matrices, _, operand_error, waiting = front_end([op(1, 3, 0xFF), op(1, 3), op(1, 5)], beats)
    assert matrices == [(3, dropped, 0, False)]
    assert operand_error and waiting == []


def test_dropped_op_beats_discarded_under_another_tag():
    rnd = random.Random(16)
    dropped = random_words(rnd)
    words = random_words(rnd)
    beats = matrix_beats(3, dropped) + matrix_beats(5, words)
    for reserved in RESERVED_PATTERNS:
        matrices, op_error, operand_error, waiting = front_end(
            [op(1, 3, reserved), op(1, 5)], beats)
        assert matrices == [(5, words, 0, False)]
        assert op_error and operand_error and waiting == []


def test_beats_wait_while_no_slot_loads():
    rnd = random.Random(18)
    beats = matrix_beats(3, random_words(rnd))
    matrices, op_error, operand_error, waiting = front_end([op(1, 3, 0x10)], beats)
    assert matrices == [] and op_error and not operand_error and waiting == beats


def test_setting_follows_the_first_accepted_beat():
    rnd = random.Random(20)
    dropped = random_words(rnd)
    words = random_words(rnd)
    beats = [(15, 0x13)] + matrix_beats(3, dropped) + [(15, 0x02)] + matrix_beats(5, words)
    matrices, _, operand_error, _ = front_end([op(1, 3, 0x04), op(1, 5)], beats)
    assert matrices == [(5, words, 2, False)] and operand_error
    matrices, _, _, _ = front_end([op(1, 3, 0x04), op(1, 3)], beats[:65])
    assert matrices == [(3, dropped, 3, True)]
