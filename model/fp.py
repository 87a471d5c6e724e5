# Lane arithmetic on BF16 and FP32 bit patterns

CANONICAL_NAN = 0x7FC00000
INFINITY = 0x7F800000
SIGN = 0x80000000


def fields(value):
    return value >> 31 & 1, value >> 23 & 0xFF, value & 0x7FFFFF


def is_nan(value):
    sign, exponent, fraction = fields(value)
    return exponent == 0xFF and fraction != 0


def is_infinite(value):
    return value & 0x7FFFFFFF == INFINITY


def is_zero(value):
    return value & 0x7FFFFFFF == 0


def flush_subnormal(value):
    sign, exponent, fraction = fields(value)
    if exponent == 0:
        return sign << 31
    return value


def bf16_to_fp32(half):
    return flush_subnormal((half & 0xFFFF) << 16)


def multiply(a, b):
    x = bf16_to_fp32(a)
    y = bf16_to_fp32(b)
    sign = (x ^ y) >> 31 & 1

    # handle specials first
    if is_nan(x) or is_nan(y):
        return CANONICAL_NAN
    if is_infinite(x) or is_infinite(y):
        if is_zero(x) or is_zero(y):
            return CANONICAL_NAN
        return sign << 31 | INFINITY
    if is_zero(x) or is_zero(y):
        return sign << 31

    # multiply the two 8-bit significands exactly
    _, exponent_x, fraction_x = fields(x)
    _, exponent_y, fraction_y = fields(y)
    product = (0x80 | fraction_x >> 16) * (0x80 | fraction_y >> 16)
    if product >> 15:
        exponent = exponent_x + exponent_y - 126
        fraction = product << 8 & 0x7FFFFF
    else:
        exponent = exponent_x + exponent_y - 127
        fraction = product << 9 & 0x7FFFFF

    if exponent > 254:
        return sign << 31 | INFINITY
    if exponent < 1:
        return sign << 31
    return sign << 31 | exponent << 23 | fraction


def add(x, y):
    x = flush_subnormal(x)
    y = flush_subnormal(y)

    # handle specials first
    if is_nan(x) or is_nan(y):
        return CANONICAL_NAN
    if is_infinite(x) and is_infinite(y):
        return x if x == y else CANONICAL_NAN
    if is_infinite(x):
        return x
    if is_infinite(y):
        return y
    if is_zero(x) and is_zero(y):
        return SIGN if x == SIGN and y == SIGN else 0
    if is_zero(x):
        return y
    if is_zero(y):
        return x

    # add exactly on a common exponent
    sign_x, exponent_x, fraction_x = fields(x)
    sign_y, exponent_y, fraction_y = fields(y)
    low = min(exponent_x, exponent_y)
    term_x = (1 << 23 | fraction_x) << (exponent_x - low)
    term_y = (1 << 23 | fraction_y) << (exponent_y - low)
    total = (-term_x if sign_x else term_x) + (-term_y if sign_y else term_y)
    if total == 0:
        return 0
    sign = 1 if total < 0 else 0
    magnitude = abs(total)

    # round to 24 bits, nearest even
    shift = magnitude.bit_length() - 24
    if shift > 0:
        kept = magnitude >> shift
        rest = magnitude - (kept << shift)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept >> 24:
            kept >>= 1
            shift += 1
    else:
        kept = magnitude << -shift

    exponent = low + shift
    if exponent > 254:
        return sign << 31 | INFINITY
    if exponent < 1:
        return sign << 31
    return sign << 31 | exponent << 23 | (kept & 0x7FFFFF)


def union_term(a, b):
    # take an absent operand (None) as +0.0
    x = 0 if a is None else bf16_to_fp32(a)
    y = 0 if b is None else bf16_to_fp32(b)
    return add(x, y)


PARTIAL_SUMS = 4


def reduce_fiber(terms):
    partial = [0] * PARTIAL_SUMS
    for index, term in enumerate(terms):
        slot = index % PARTIAL_SUMS
        partial[slot] = add(partial[slot], term)
    return add(add(partial[0], partial[1]), add(partial[2], partial[3]))
