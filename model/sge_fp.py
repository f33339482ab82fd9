# =============================================================================
# sge_fp.py
# Bit-exact BF16 product and FP32 sum
# =============================================================================

import struct

QNAN      = 0x7FC00000
POS_INF   = 0x7F800000
NEG_INF   = 0xFF800000
POS_ZERO  = 0x00000000
NEG_ZERO  = 0x80000000

# Finite values are held as signed integers in units of 2^-149, the weight of
# the last bit of the smallest normal FP32 number.
UNIT_EXP     = -149
MIN_NORMAL   = 1 << 23
OVERFLOW     = 1 << 277


# -----------------------------------------------------------------------------
# Decoding
# -----------------------------------------------------------------------------

def decode_fp32(bits):
    """Return ('nan',), ('inf', sign), ('zero', sign) or ('num', units)."""
    sign = (bits >> 31) & 1
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0xFF:
        return ('nan',) if fraction else ('inf', sign)
    if exponent == 0:
        return ('zero', sign)
    magnitude = (fraction | (1 << 23)) << (exponent - 1)
    return ('num', -magnitude if sign else magnitude)


def decode_bf16(bits):
    """Return ('nan',), ('inf', sign), ('zero', sign) or ('num', sign, significand, exponent)."""
    sign = (bits >> 15) & 1
    exponent = (bits >> 7) & 0xFF
    fraction = bits & 0x7F
    if exponent == 0xFF:
        return ('nan',) if fraction else ('inf', sign)
    if exponent == 0:
        return ('zero', sign)
    return ('num', sign, fraction | 0x80, exponent - 127 - 7)


# -----------------------------------------------------------------------------
# Rounding and encoding
# -----------------------------------------------------------------------------

def round_units(value):
    """Round a nonzero integer count of units to an FP32 word (RNE, FTZ, overflow)."""
    sign = 1 if value < 0 else 0
    magnitude = -value if sign else value
    length = magnitude.bit_length()
    if length < 24:
        return NEG_ZERO if sign else POS_ZERO
    shift = length - 24
    if shift:
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and (kept & 1)):
            kept += 1
            if kept == (1 << 24):
                kept >>= 1
                shift += 1
    else:
        kept = magnitude
    if (kept << shift) >= OVERFLOW:
        return NEG_INF if sign else POS_INF
    exponent = shift + 1
    return (sign << 31) | (exponent << 23) | (kept & 0x7FFFFF)


# -----------------------------------------------------------------------------
# BF16 by BF16 product, exact in FP32
# -----------------------------------------------------------------------------

def bf16_mul(a, b):
    x = decode_bf16(a & 0xFFFF)
    y = decode_bf16(b & 0xFFFF)
    if x[0] == 'nan' or y[0] == 'nan':
        return QNAN
    sign = (((a >> 15) ^ (b >> 15)) & 1)
    if x[0] == 'inf' or y[0] == 'inf':
        if x[0] == 'zero' or y[0] == 'zero':
            return QNAN
        return NEG_INF if sign else POS_INF
    if x[0] == 'zero' or y[0] == 'zero':
        return NEG_ZERO if sign else POS_ZERO
    significand = x[2] * y[2]
    exponent = x[3] + y[3]

    # Below 2^-126 the product is flushed before any rounding is looked at.
    shift = exponent - UNIT_EXP
    if shift < 0:
        if significand < (MIN_NORMAL << -shift):
            return NEG_ZERO if sign else POS_ZERO
        raise AssertionError('product not a multiple of the unit')
    units = significand << shift
    return round_units(-units if sign else units)


# -----------------------------------------------------------------------------
# FP32 sum
# -----------------------------------------------------------------------------

def fp32_add(a, b):
    x = decode_fp32(a & 0xFFFFFFFF)
    y = decode_fp32(b & 0xFFFFFFFF)
    if x[0] == 'nan' or y[0] == 'nan':
        return QNAN
    if x[0] == 'inf' and y[0] == 'inf':
        if x[1] != y[1]:
            return QNAN
        return NEG_INF if x[1] else POS_INF
    if x[0] == 'inf':
        return NEG_INF if x[1] else POS_INF
    if y[0] == 'inf':
        return NEG_INF if y[1] else POS_INF
    if x[0] == 'zero' and y[0] == 'zero':
        return NEG_ZERO if (x[1] and y[1]) else POS_ZERO
    if x[0] == 'zero':
        return round_units(y[1])
    if y[0] == 'zero':
        return round_units(x[1])
    total = x[1] + y[1]
    if total == 0:
        return POS_ZERO
    return round_units(total)


# -----------------------------------------------------------------------------
# Conversions for tests and case generation
# -----------------------------------------------------------------------------

def fp32_to_float(bits):
    return struct.unpack('<f', struct.pack('<I', bits & 0xFFFFFFFF))[0]


def float_to_fp32(value):
    return struct.unpack('<I', struct.pack('<f', value))[0]


def bf16_to_fp32(bits):
    return (bits & 0xFFFF) << 16
