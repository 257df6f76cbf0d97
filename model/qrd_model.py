"""Bit-exact reference model of the QRD slot arithmetic, with the op and
operand stream rules that decide which matrix each slot loads.

Integers only.  Elements are (re, im) tuples of signed 16-bit values, c is an
unsigned Q1.15 integer (32768 is 1.0).  The algorithm and its widths are
defined in the Arithmetic chapter of the specification.
"""

ROWS = 16
COLS = 8
WORDS = 4

INDEX_BITS = 8
TABLE_FRACTION = 11
NEWTON_MANTISSA = 22
NEWTON_ERROR = 21
ROOT_FRACTION = 18
CHAIN_FRACTION = 18

ONE_Q15 = 1 << 15


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def saturate16(value):
    return max(-32768, min(32767, value))


def wrap16(value):
    return ((value + 32768) & 0xFFFF) - 32768


def limit16(value, sat):
    return saturate16(value) if sat else wrap16(value)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack_element(value32):
    return (to_signed(value32, 16), to_signed(value32 >> 16, 16))


def pack_element(element):
    return (element[0] & 0xFFFF) | ((element[1] & 0xFFFF) << 16)


def unpack_word(word64):
    return (unpack_element(word64 & 0xFFFFFFFF), unpack_element(word64 >> 32))


def pack_word(even, odd):
    return pack_element(even) | (pack_element(odd) << 32)


def pack_params(c, s):
    return (c & 0xFFFF) | ((s[0] & 0xFFFF) << 16) | ((s[1] & 0xFFFF) << 32)


def unpack_params(word48):
    return (word48 & 0xFFFF, (to_signed(word48 >> 16, 16), to_signed(word48 >> 32, 16)))


def leading_zeros(value, width):
    return width - value.bit_length()


def isqrt(value):
    if value == 0:
        return 0
    root = 1 << ((value.bit_length() + 1) // 2)
    while True:
        better = (root + value // root) // 2
        if better >= root:
            return root
        root = better


def rsqrt_table():
    """Seed table: entry {octave, j} is round(2^11 / sqrt(m)) at the midpoint m
    of its interval, m in [1/4, 1/2) for octave 0 and [1/2, 1) for octave 1."""
    table = []
    for octave in (0, 1):
        for j in range(1 << INDEX_BITS):
            n = (1 << (INDEX_BITS + 1)) + 2 * j + 1
            table.append((isqrt((1 << (35 - octave)) // n) + 1) >> 1)
    return table


RSQRT_TABLE = rsqrt_table()


def rsqrt_normalized(mantissa, width):
    """1/sqrt(m) with 18 fraction bits, m = mantissa / 2^width in [1/4, 1)."""
    if mantissa >> (width - 1):
        index = (1 << INDEX_BITS) | ((mantissa >> (width - 1 - INDEX_BITS)) & 0xFF)
    else:
        index = (mantissa >> (width - 2 - INDEX_BITS)) & 0xFF
    seed = RSQRT_TABLE[index]
    square = seed * seed
    m = mantissa >> (width - NEWTON_MANTISSA)
    error = ((m * square) >> (NEWTON_MANTISSA + 2 * TABLE_FRACTION - NEWTON_ERROR)) - (1 << NEWTON_ERROR)
    shift = TABLE_FRACTION + NEWTON_ERROR + 1 - ROOT_FRACTION
    # one LSB of bias centres the Newton error, which is never positive
    return (seed << (ROOT_FRACTION - TABLE_FRACTION)) - round_shift(seed * error, shift) + 1


def check_parts(*elements):
    for element in elements:
        for part in element:
            if not -32768 <= part <= 32767:
                raise ValueError("element part %d is outside 16 bits" % part)


def rotation_detail(a, b):
    """Internal values of the parameter unit, for tests and vector generation."""
    check_parts(a, b)
    ar, ai = a
    br, bi = b
    mag_a = ar * ar + ai * ai
    mag_b = br * br + bi * bi
    total = mag_a + mag_b
    detail = {"mag_a": mag_a, "mag_b": mag_b, "total": total}
    if mag_a == 0:
        shift_a = 15
        norm_a = 1 << 30
    else:
        shift_a = leading_zeros(mag_a, 32) // 2
        norm_a = mag_a << (2 * shift_a)
    if total == 0:
        shift_s = 16
        norm_s = 1 << 32
    else:
        shift_s = leading_zeros(total, 34) // 2
        norm_s = total << (2 * shift_s)
    u = rsqrt_normalized(norm_a, 32)
    v = rsqrt_normalized(norm_s, 34)
    scaled_a = (ar << shift_a, ai << shift_a)
    scaled_b = (br << shift_s, bi << shift_s)
    chain_a = norm_a >> (32 - CHAIN_FRACTION)
    chain_s = norm_s >> (34 - CHAIN_FRACTION)
    if mag_a == 0:
        phase = (1 << CHAIN_FRACTION, 0)
    else:
        phase = (round_shift(scaled_a[0] * u, 16), round_shift(scaled_a[1] * u, 16))
    root_a = round_shift(chain_a * u, ROOT_FRACTION)
    root_s = round_shift(chain_s * v, ROOT_FRACTION)
    b_over_rho = (round_shift(scaled_b[0] * v, 17), round_shift(-scaled_b[1] * v, 17))
    denorm = shift_a + 1 - shift_s
    detail.update(shift_a=shift_a, shift_s=shift_s, norm_a=norm_a, norm_s=norm_s, u=u, v=v,
                  scaled_a=scaled_a, scaled_b=scaled_b, phase=phase, root_a=root_a,
                  root_s=root_s, b_over_rho=b_over_rho, denorm=denorm)
    return detail


def rotation_params(a, b, sat):
    """(c, s, r) of rotation with pivot a and target b, as the parameter unit forms them."""
    d = rotation_detail(a, b)
    if d["total"] == 0:
        return ONE_Q15, (0, 0), (0, 0)
    if d["mag_a"] == 0:
        c = 0
    else:
        c = min(ONE_Q15, round_shift(d["root_a"] * d["v"], 21 + d["denorm"]))
    er, ei = d["phase"]
    br, bi = d["b_over_rho"]
    s = (saturate16(round_shift(er * br - ei * bi, 21)),
         saturate16(round_shift(er * bi + ei * br, 21)))
    rho = d["root_s"]
    r = (limit16(round_shift(er * rho, 19 + d["shift_s"]), sat),
         limit16(round_shift(ei * rho, 19 + d["shift_s"]), sat))
    return c, s, r


def lane_update(c, s, p, t, sat):
    """(p', t') with p' = c p + s t and t' = c t - conj(s) p."""
    check_parts(s, p, t)
    if not 0 <= c <= ONE_Q15:
        raise ValueError("c %d is outside 0 to 1.0" % c)
    sr, si = s
    pr, pi = p
    tr, ti = t
    sums = (c * pr + sr * tr - si * ti,
            c * pi + sr * ti + si * tr,
            c * tr - sr * pr - si * pi,
            c * ti - sr * pi + si * pr)
    out = [limit16(round_shift(x, 15), sat) for x in sums]
    return (out[0], out[1]), (out[2], out[3])


def scale_input(x, shift):
    """One signed 16-bit part divided by 2^shift, rounded to nearest, ties up."""
    if shift == 0:
        return x
    return round_shift(x, shift)


def scale_word(word64, shift):
    even, odd = unpack_word(word64)
    return pack_word(tuple(scale_input(x, shift) for x in even),
                     tuple(scale_input(x, shift) for x in odd))


def matrix_from_words(words64, shift=0):
    if len(words64) != ROWS * WORDS:
        raise ValueError("a matrix is 64 words")
    matrix = [[None] * COLS for _ in range(ROWS)]
    for row in range(ROWS):
        for word in range(WORDS):
            even, odd = unpack_word(scale_word(words64[WORDS * row + word], shift))
            matrix[row][2 * word] = even
            matrix[row][2 * word + 1] = odd
    return matrix


def triangularize_detail(words64, shift, sat):
    """R rows, the rotations (j, i, a, b, c, s, r) and the lane updates in issue order."""
    matrix = matrix_from_words(words64, shift)
    rotations = []
    updates = []
    r_rows = []
    for j in range(COLS):
        pivot = matrix[j][j]
        for i in range(j + 1, ROWS):
            c, s, r = rotation_params(pivot, matrix[i][j], sat)
            rotations.append((j, i, pivot, matrix[i][j], c, s, r))
            for k in range(j + 1, COLS):
                p2, t2 = lane_update(c, s, matrix[j][k], matrix[i][k], sat)
                updates.append((c, s, matrix[j][k], matrix[i][k], p2, t2))
                matrix[j][k] = p2
                matrix[i][k] = t2
            pivot = r
        row = [(0, 0)] * j + [pivot] + matrix[j][j + 1:]
        r_rows.append(row)
    return r_rows, rotations, updates


def triangularize(words64, shift, sat):
    """The 20 R beats and the 92 parameter words that the block sends for one matrix."""
    r_rows, rotations, _ = triangularize_detail(words64, shift, sat)
    r_beats = []
    for j, row in enumerate(r_rows):
        for word in range(j // 2, WORDS):
            r_beats.append(pack_word(row[2 * word], row[2 * word + 1]))
    param_beats = [pack_params(rot[4], rot[5]) for rot in rotations]
    return r_beats, param_beats


OPCODE_START = 0x1
CONFIG_TAG = 15
RESERVED_OP_BITS = 0x0FF0
MATRIX_BEATS = ROWS * WORDS


def decode_op(op_code):
    """Tag of a START that takes a slot, or None for an op that the queue head drops."""
    opcode = (op_code >> 12) & 0xF
    tag = op_code & 0xF
    if op_code & RESERVED_OP_BITS or opcode != OPCODE_START or tag == CONFIG_TAG:
        return None
    return tag


def config_setting(data):
    return data & 0x3, bool((data >> 4) & 1)


def front_end(ops, beats):
    """Matrices loaded from the operand stream for a sequence of ops.

    ops are op_code values in the order of the op port, beats are (tag, data)
    in the order of the operand stream.  Slots load in the order of the START
    ops, and the oldest loading slot takes each beat, so the outcome does not
    depend on timing.  Returns the loaded matrices as (tag, words, shift, sat),
    the op and operand error flags and the beats still waiting on the stream.
    """
    starts = [tag for tag in (decode_op(op) for op in ops) if tag is not None]
    op_error = len(starts) != len(ops)
    operand_error = False
    setting = (0, False)
    matrices = []
    words = []
    matrix_setting = setting
    for index, (tag, data) in enumerate(beats):
        if len(matrices) == len(starts):
            return matrices, op_error, operand_error, list(beats[index:])
        if tag == CONFIG_TAG:
            setting = config_setting(data)
        elif tag == starts[len(matrices)]:
            if not words:
                matrix_setting = setting
            words.append(data)
            if len(words) == MATRIX_BEATS:
                matrices.append((tag, words, matrix_setting[0], matrix_setting[1]))
                words = []
        else:
            operand_error = True
    return matrices, op_error, operand_error, []
