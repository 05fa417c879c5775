# ============================================================================
# fixed.py : fixed-point rounding, saturation and formats
# ============================================================================

INT32_MIN = -(1 << 31)
INT32_MAX = (1 << 31) - 1

S16_15_FRAC = 15
S3_12_FRAC = 12
S11_4_FRAC = 4
ONE = 1 << S16_15_FRAC


# ----------------------------------------------------------------------------
# Bit fields
# ----------------------------------------------------------------------------

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


def field(word, low, bits, is_signed=False):
    value = (word >> low) & ((1 << bits) - 1)
    return signed(value, bits) if is_signed else value


# ----------------------------------------------------------------------------
# Rounding and saturation
# ----------------------------------------------------------------------------

def clamp(x, low, high):
    return low if x < low else high if x > high else x


def sat32(x):
    return clamp(x, INT32_MIN, INT32_MAX)


def rne(x, s):
    if s < 1:
        raise ValueError("rne shift must be at least 1")
    q = x >> s
    r = x - (q << s)
    h = 1 << (s - 1)
    if r > h or (r == h and (q & 1)):
        q += 1
    return q


# ----------------------------------------------------------------------------
# Lane arithmetic
# ----------------------------------------------------------------------------

def mul(a, c, s):
    if not INT32_MIN <= a <= INT32_MAX:
        raise ValueError("mul operand a is not a 32-bit signed value")
    if not -(1 << 15) <= c < (1 << 15):
        raise ValueError("mul operand c is not a 16-bit signed value")
    return sat32(rne(a * c, s))


def sub(a, b):
    return sat32(a - b)


def add(a, b):
    return sat32(a + b)


# ----------------------------------------------------------------------------
# Conversions from real values
# ----------------------------------------------------------------------------

# Python round() ties to even, which matches the hardware rounding.
def to_fixed(value, frac, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return clamp(round(value * (1 << frac)), low, high)


def to_s16_15(value):
    return to_fixed(value, S16_15_FRAC, 32)


def to_s3_12(value):
    return to_fixed(value, S3_12_FRAC, 16)


def to_s11_4(value):
    return to_fixed(value, S11_4_FRAC, 16)


def from_s16_15(raw):
    return raw / (1 << S16_15_FRAC)


def from_s3_12(raw):
    return raw / (1 << S3_12_FRAC)


def from_s11_4(raw):
    return raw / (1 << S11_4_FRAC)
