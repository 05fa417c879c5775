# ============================================================================
# explog.py : shift-and-add exponential and logarithm
# ============================================================================

import math

from model.fixed import INT32_MIN, clamp, rne, sat32

WIDTH = 39
FRAC = 36
ITERATIONS = 32

AMIN = -340787
AMAX = 363725


def wrap39(x):
    x &= (1 << WIDTH) - 1
    return x - (1 << WIDTH) if x >> (WIDTH - 1) else x


# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

def _nearest(value):
    return int(math.floor(value + 0.5))


def _build_tables():
    table_a = {}
    table_b = {}
    for n in range(1, ITERATIONS + 1):
        table_a[n] = {}
        table_b[n] = {}
        for d in (-1, 1):
            ln_term = math.log1p(d * 2.0 ** -n)
            table_a[n][d] = _nearest(ln_term * 2.0 ** FRAC)
            table_b[n][d] = _nearest(ln_term * 2.0 ** (FRAC + n))
    return table_a, table_b


# A[n][d] and B[n][d], n = 1..32, d in (-1, +1)
A, B = _build_tables()
LN2 = _nearest(math.log(2.0) * 2.0 ** FRAC)
C = _nearest(2.0 ** 16 / math.log(2.0))


def constants():
    return A, B, LN2, C


# ----------------------------------------------------------------------------
# Exponential
# ----------------------------------------------------------------------------

def exp(a):
    a = clamp(a, AMIN, AMAX)
    k = (a * C + (1 << 30)) >> 31
    r = (a << 21) - k * LN2

    w = wrap39(r << 1)
    e = 1 << FRAC
    for n in range(1, ITERATIONS + 1):
        t = w >> (FRAC - 2)
        d = 1 if t >= 2 else (-1 if t < -2 else 0)
        e = wrap39(e + d * (e >> n))
        w = wrap39(2 * (w - (B[n][d] if d else 0)))

    return sat32(rne(e, 21 - k))


# ----------------------------------------------------------------------------
# Logarithm
# ----------------------------------------------------------------------------

def log(x):
    if x <= 0:
        return INT32_MIN

    # mantissa into [0.75, 1.5)
    p = x.bit_length() - 1
    if p >= 1 and (x >> (p - 1)) & 1:
        p += 1
    k = p - 15
    m = x << (FRAC - p) if p <= FRAC else x >> (p - FRAC)

    u = wrap39((m - (1 << FRAC)) << 1)
    total = 0
    for n in range(1, ITERATIONS + 1):
        t = u >> (FRAC - 2)
        # d = -1 is never taken at n = 1 because it diverges for m near 1.25
        d = -1 if (t >= 2 and n >= 2) else (1 if t < -2 else 0)
        if d:
            total = wrap39(total - A[n][d])
            u = wrap39(2 * (u + d * (1 << FRAC) + d * (u >> n)))
        else:
            u = wrap39(2 * u)

    return sat32(rne(total + k * LN2, 21))
