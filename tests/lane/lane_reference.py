# Lane arithmetic reference

FP32_SUM = 0
BF16_SUM = 1
INT32_SUM = 2
FP32_MIN = 3
FP32_MAX = 4
INT32_MIN = 5
INT32_MAX = 6

OPS = (FP32_SUM, BF16_SUM, INT32_SUM, FP32_MIN, FP32_MAX, INT32_MIN, INT32_MAX)
OP_NAMES = {
    FP32_SUM: "FP32_SUM",
    BF16_SUM: "BF16_SUM",
    INT32_SUM: "INT32_SUM",
    FP32_MIN: "FP32_MIN",
    FP32_MAX: "FP32_MAX",
    INT32_MIN: "INT32_MIN",
    INT32_MAX: "INT32_MAX",
}

FP32_FRACTION = 23
BF16_FRACTION = 7
MASK32 = 0xFFFFFFFF


def fields(word, fraction):
    sign = (word >> (fraction + 8)) & 1
    exponent = (word >> fraction) & 0xFF
    mantissa = word & ((1 << fraction) - 1)
    return sign, exponent, mantissa


def canonical_nan(fraction):
    return (0xFF << fraction) | (1 << (fraction - 1))


def is_nan(word, fraction):
    _, exponent, mantissa = fields(word, fraction)
    return exponent == 0xFF and mantissa != 0


def is_infinite(word, fraction):
    _, exponent, mantissa = fields(word, fraction)
    return exponent == 0xFF and mantissa == 0


def flush(word, fraction):
    sign, exponent, _ = fields(word, fraction)
    if exponent == 0:
        return sign << (fraction + 8)
    return word


def canonical_float(word, fraction):
    word = flush(word, fraction)
    if is_nan(word, fraction):
        return canonical_nan(fraction)
    return word


def to_units(word, fraction):
    """Signed value of a finite flushed word in units of 2^(-126-fraction)."""
    sign, exponent, mantissa = fields(word, fraction)
    if exponent == 0:
        return 0
    magnitude = ((1 << fraction) | mantissa) << (exponent - 1)
    return -magnitude if sign else magnitude


def round_units(value, fraction):
    """Round a nonzero exact value to nearest even at unbounded exponent
    range, then flush or overflow by the magnitude of the rounded value."""
    sign = 1 if value < 0 else 0
    magnitude = -value if sign else value
    drop = max(0, magnitude.bit_length() - (fraction + 1))
    if drop:
        kept = magnitude >> drop
        remainder = magnitude - (kept << drop)
        half = 1 << (drop - 1)
        if remainder > half or (remainder == half and (kept & 1)):
            kept += 1
        magnitude = kept << drop
    if magnitude < (1 << fraction):
        return sign << (fraction + 8)
    if magnitude >= (1 << (254 + fraction)):
        return (sign << (fraction + 8)) | (0xFF << fraction)
    exponent = magnitude.bit_length() - fraction
    significand = magnitude >> (exponent - 1)
    assert significand << (exponent - 1) == magnitude
    mantissa = significand - (1 << fraction)
    return (sign << (fraction + 8)) | (exponent << fraction) | mantissa


def float_sum(stored, incoming, fraction):
    a = flush(stored, fraction)
    b = flush(incoming, fraction)
    if is_nan(a, fraction) or is_nan(b, fraction):
        return canonical_nan(fraction)
    sign_a = fields(a, fraction)[0]
    sign_b = fields(b, fraction)[0]
    if is_infinite(a, fraction) and is_infinite(b, fraction):
        return a if sign_a == sign_b else canonical_nan(fraction)
    if is_infinite(a, fraction):
        return a
    if is_infinite(b, fraction):
        return b
    value_a = to_units(a, fraction)
    value_b = to_units(b, fraction)
    if value_a == 0 and value_b == 0:
        return (sign_a & sign_b) << (fraction + 8)
    total = value_a + value_b
    if total == 0:
        return 0
    return round_units(total, fraction)


def numeric(word, fraction):
    if is_infinite(word, fraction):
        return float("-inf") if fields(word, fraction)[0] else float("inf")
    return to_units(word, fraction)


def float_extreme(stored, incoming, maximum):
    a = flush(stored, FP32_FRACTION)
    b = flush(incoming, FP32_FRACTION)
    if is_nan(a, FP32_FRACTION) or is_nan(b, FP32_FRACTION):
        return canonical_nan(FP32_FRACTION)
    value_a = numeric(a, FP32_FRACTION)
    value_b = numeric(b, FP32_FRACTION)
    if value_a < value_b:
        low, high = a, b
    elif value_b < value_a:
        low, high = b, a
    elif a == b:
        low, high = a, a
    else:
        # Equal values with different words are the two zeros
        low, high = 0x80000000, 0x00000000
    return high if maximum else low


def signed32(word):
    return word - (1 << 32) if word & 0x80000000 else word


def canonical(op, word):
    if op in (FP32_SUM, FP32_MIN, FP32_MAX):
        return canonical_float(word, FP32_FRACTION)
    if op == BF16_SUM:
        low = canonical_float(word & 0xFFFF, BF16_FRACTION)
        high = canonical_float(word >> 16, BF16_FRACTION)
        return (high << 16) | low
    return word


def lane(op, load, incoming, stored):
    """Result register of the lane for one beat."""
    if load:
        return canonical(op, incoming)
    if op == FP32_SUM:
        return float_sum(stored, incoming, FP32_FRACTION)
    if op == BF16_SUM:
        low = float_sum(stored & 0xFFFF, incoming & 0xFFFF, BF16_FRACTION)
        high = float_sum(stored >> 16, incoming >> 16, BF16_FRACTION)
        return (high << 16) | low
    if op == INT32_SUM:
        return (stored + incoming) & MASK32
    if op == FP32_MIN:
        return float_extreme(stored, incoming, False)
    if op == FP32_MAX:
        return float_extreme(stored, incoming, True)
    if op == INT32_MIN:
        return stored if signed32(stored) <= signed32(incoming) else incoming
    if op == INT32_MAX:
        return stored if signed32(stored) >= signed32(incoming) else incoming
    raise ValueError(f"operation {op} has no defined result")
