# FP32 add and reduction

QNAN = 0x7FC00000
MASK = 0xFFFFFFFF
EXP_MAX = 0xFF


def split(x):
    return (x >> 31) & 1, (x >> 23) & 0xFF, x & 0x7FFFFF


def is_nan(x):
    _, exp, frac = split(x)
    return exp == EXP_MAX and frac != 0


def is_inf(x):
    _, exp, frac = split(x)
    return exp == EXP_MAX and frac == 0


def fadd(a, b):
    a &= MASK
    b &= MASK

    # NaN and infinity
    if is_nan(a) or is_nan(b):
        return QNAN
    if is_inf(a) and is_inf(b):
        return a if a == b else QNAN
    if is_inf(a):
        return a
    if is_inf(b):
        return b

    # Flush subnormal inputs to signed zero
    sign_a, exp_a, frac_a = split(a)
    sign_b, exp_b, frac_b = split(b)
    if exp_a == 0:
        frac_a = 0
    if exp_b == 0:
        frac_b = 0

    # Exact sum in units of 2^-149
    value_a = ((1 << 23) | frac_a) << (exp_a - 1) if exp_a else 0
    value_b = ((1 << 23) | frac_b) << (exp_b - 1) if exp_b else 0
    total = (-value_a if sign_a else value_a) + (-value_b if sign_b else value_b)

    # Zero result: -0 only when both operands are -0
    if total == 0:
        if value_a == 0 and value_b == 0 and sign_a and sign_b:
            return 0x80000000
        return 0
    sign = 1 if total < 0 else 0
    magnitude = abs(total)

    # Flush a subnormal result, which is always exact for an add
    if magnitude < (1 << 23):
        return sign << 31

    # Round to 24 bits, nearest even
    shift = magnitude.bit_length() - 24
    mantissa = magnitude >> shift
    if shift > 0:
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and mantissa & 1):
            mantissa += 1
    exponent = shift + 1
    if mantissa == 1 << 24:
        mantissa >>= 1
        exponent += 1

    # Overflow to signed infinity
    if exponent >= EXP_MAX:
        return (sign << 31) | (EXP_MAX << 23)
    return (sign << 31) | (exponent << 23) | (mantissa & 0x7FFFFF)


def pairs(group_size):
    steps = group_size.bit_length() - 1
    order = []
    for step in range(steps):
        distance = 1 << step
        for low in range(0, group_size, 2 * distance):
            order.append((step, low, low + distance))
    return order


def reduce_beat(contributions):
    group_size = len(contributions)
    if group_size not in (2, 4, 8):
        raise ValueError(f"group size {group_size} is not 2, 4 or 8")
    partial = [list(beat) for beat in contributions]

    # Sum each pair into its lower rank, step by step
    for _, low, high in pairs(group_size):
        partial[low] = [fadd(a, b) for a, b in zip(partial[low], partial[high])]
    return partial[0]
