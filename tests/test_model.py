# ============================================================================
# test_model.py : tests of the bit-exact reference model
# ============================================================================

import math
import pathlib
import random
import sys

import numpy as np
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))

from model import explog  # noqa: E402
from model.engine import (  # noqa: E402
    Engine, ParameterSet, end_of_step_word, neuron_record, poisson_record,
    spike_word, update_neuron, update_poisson)
from model.fixed import INT32_MAX, INT32_MIN, add, mul, rne, sat32, sub  # noqa: E402
from model.xorshift import SEED_MIX, Xorshift64, lane_seed, lane_seeds  # noqa: E402

ONE = 1 << 15
EXP_BOUND = 1.0

# Near a tie the final rounding can go either way, because the table
# constants and LN2 carry a few units of 2^-36. Every x in [1, 2^31) was
# swept and the worst case is 0.5 + 5.3e-6 LSB (x = 1093143213).
LOG_BOUND = 0.5 + 1e-5


# ----------------------------------------------------------------------------
# Vectorised twins of exp and log
# ----------------------------------------------------------------------------

def wrap39(x):
    half = np.int64(1 << 38)
    return ((x + half) & np.int64((1 << 39) - 1)) - half


def rne_array(x, s):
    q = x >> s
    r = x - (q << s)
    h = np.int64(1) << (s - 1)
    return q + ((r > h) | ((r == h) & ((q & 1) == 1)))


def table_select(table, n, d):
    return np.where(d > 0, table[n][1], np.where(d < 0, table[n][-1], 0)).astype(np.int64)


def exp_array(a):
    a = np.clip(a.astype(np.int64), explog.AMIN, explog.AMAX)
    k = (a * explog.C + (1 << 30)) >> 31
    w = wrap39(((a << 21) - k * explog.LN2) << 1)
    e = np.full_like(a, 1 << 36)
    for n in range(1, 33):
        t = w >> 34
        d = np.where(t >= 2, 1, np.where(t < -2, -1, 0)).astype(np.int64)
        e = wrap39(e + d * (e >> n))
        w = wrap39(2 * (w - table_select(explog.B, n, d)))
    return np.clip(rne_array(e, 21 - k), INT32_MIN, INT32_MAX)


def log_array(x):
    x = x.astype(np.int64)
    assert (x > 0).all()
    p = (np.frexp(x.astype(np.float64))[1] - 1).astype(np.int64)
    below = (x >> np.maximum(p - 1, 0)) & 1
    p = p + np.where(p >= 1, below, 0)
    k = p - 15
    u = wrap39(((x << (36 - p)) - (1 << 36)) << 1)
    total = np.zeros_like(x)
    for n in range(1, 33):
        t = u >> 34
        d = np.where((t >= 2) & (n >= 2), -1, np.where(t < -2, 1, 0)).astype(np.int64)
        total = np.where(d != 0, wrap39(total - table_select(explog.A, n, d)), total)
        u = np.where(d != 0, wrap39(2 * (u + d * (1 << 36) + d * (u >> n))), wrap39(2 * u))
    return np.clip(rne_array(total + k * explog.LN2, 21), INT32_MIN, INT32_MAX)


def test_twins_match_scalar_model():
    rng = random.Random(7)
    arguments = [rng.randint(explog.AMIN - 50000, explog.AMAX + 50000) for _ in range(3000)]
    arguments += [explog.AMIN, explog.AMAX, 0, -1, 1]
    got = exp_array(np.array(arguments))
    assert [int(v) for v in got] == [explog.exp(a) for a in arguments]

    values = [rng.randint(1, (1 << 31) - 1) for _ in range(2000)]
    values += [rng.randint(1, 1 << 17) for _ in range(1000)]
    values += [1, 2, 3, ONE, ONE - 1, ONE + 1, (1 << 31) - 1]
    got = log_array(np.array(values))
    assert [int(v) for v in got] == [explog.log(x) for x in values]


# ----------------------------------------------------------------------------
# Error bounds against double precision
# ----------------------------------------------------------------------------

def test_exp_error_bound():
    arguments = np.arange(explog.AMIN, explog.AMAX + 1, dtype=np.int64)
    result = exp_array(arguments)
    reference = np.array([math.exp(a / ONE) * ONE for a in arguments.tolist()])

    below = result < INT32_MAX
    error = np.abs(result[below] - reference[below])
    worst = int(np.argmax(error))
    assert error[worst] < EXP_BOUND, (
        f"exp error {error[worst]:.4f} LSB at raw {int(arguments[below][worst])}")

    # saturation only where the true value is at the limit
    assert (reference[~below] >= INT32_MAX - EXP_BOUND).all()


def test_log_error_bound():
    values = np.concatenate([
        np.arange(1, 1 << 17, dtype=np.int64),
        np.arange(1 << 17, 1 << 31, 997, dtype=np.int64),
        np.array([1093143213, (1 << 31) - 1], dtype=np.int64)])
    result = log_array(values)
    reference = np.array([math.log(x / ONE) * ONE for x in values.tolist()])

    error = np.abs(result - reference)
    worst = int(np.argmax(error))
    assert error[worst] <= LOG_BOUND, (
        f"log error {error[worst]:.6f} LSB at raw {int(values[worst])}")


def test_exp_log_fixed_points():
    assert explog.exp(0) == ONE
    assert explog.log(ONE) == 0
    assert explog.log(0) == INT32_MIN
    assert explog.log(-5) == INT32_MIN
    assert explog.exp(explog.AMAX + 1000) == explog.exp(explog.AMAX) == INT32_MAX
    assert explog.exp(INT32_MIN) == explog.exp(explog.AMIN) == 1


def test_constants():
    a, b, ln2, c = explog.constants()
    assert c == 94548
    assert ln2 == round(math.log(2) * 2 ** 36)
    assert a[1][-1] == round(math.log(0.5) * 2 ** 36)
    assert b[1][1] == round(math.log(1.5) * 2 ** 37)
    assert sorted(a) == sorted(b) == list(range(1, 33))


# ----------------------------------------------------------------------------
# Rounding and saturation
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("x, s, expected", [
    (3, 1, 2), (5, 1, 2), (7, 1, 4), (-3, 1, -2), (-5, 1, -2),
    (6, 2, 2), (10, 2, 2), (7, 2, 2), (9, 2, 2), (-6, 2, -2), (-10, 2, -2),
    (-9, 2, -2), (-7, 2, -2), (0x1800, 12, 2), (0x2800, 12, 2), (0x2801, 12, 3),
])
def test_rne(x, s, expected):
    assert rne(x, s) == expected


def test_mul_and_saturation():
    assert mul(ONE, 4096, 12) == ONE
    assert mul(3, 2048, 12) == 2
    assert mul(5, 2048, 12) == 2
    assert mul(-3, 2048, 12) == -2
    assert mul(-ONE, 4096, 12) == -ONE
    assert mul(340696, 24, 4) == 511044
    assert mul(INT32_MAX, 32767, 12) == INT32_MAX
    assert mul(INT32_MIN, 32767, 12) == INT32_MIN
    assert mul(INT32_MIN, -32768, 12) == INT32_MAX
    assert sub(INT32_MIN, 1) == INT32_MIN
    assert add(INT32_MAX, 1) == INT32_MAX
    assert sat32(1 << 40) == INT32_MAX
    with pytest.raises(ValueError):
        mul(0, 1 << 15, 12)


# ----------------------------------------------------------------------------
# Random source
# ----------------------------------------------------------------------------

def test_xorshift_first_values():
    # 1 -> 0x2001 -> 0x2041 -> 0x40822041, top 15 bits zero
    generator = Xorshift64(1)
    assert generator.draw() == 1
    assert generator.state == 0x40822041

    # 2^63 -> 2^63 -> 2^63 + 2^56 -> unchanged, so u = 2^14 + 2^7 + 1
    generator = Xorshift64(1 << 63)
    assert generator.draw() == 16513
    assert generator.state == 0x8100000000000000

    with pytest.raises(ValueError):
        Xorshift64(0)


def test_lane_seeds():
    assert lane_seed(1, 0) == 0x9E3779B97F4A7C14
    assert lane_seed(1, 1) == 0x3C6EF372FE94F82B
    assert lane_seed(SEED_MIX, 0) == SEED_MIX
    assert len(set(lane_seeds(1))) == 16


# ----------------------------------------------------------------------------
# Lane updates
# ----------------------------------------------------------------------------

def neuron_set():
    return ParameterSet(
        e_l=-70 * ONE, v_t=-50 * ONE, v_peak=0, v_reset=-65 * ONE, b=ONE // 2,
        inv_dt=2048, g_exp=205, g_leak=410, g_in=1024, a_w=41, d_w=20, mean=24)


def test_update_neuron_by_hand():
    # V = V_T, so exp(0) = 1.0 and t_exp = 8 * g_exp
    #   t_lk = -20.0 * 410 / 4096  = -65600
    #   t_in = (3.0 - 1.0) * 0.25  =  16384
    #   t_a  = 20.0 * 41 / 4096    =   6560
    #   t_d  = 1.0 * 20 / 4096     =    160
    params = neuron_set()
    v, w, spike = update_neuron(-50 * ONE, ONE, 3 * ONE, params)
    assert (v, w, spike) == (-1638400 - 65600 + 1640 + 16384, ONE + 6560 - 160, False)

    params.v_peak = -52 * ONE
    v, w, spike = update_neuron(-50 * ONE, ONE, 3 * ONE, params)
    assert (v, w, spike) == (-65 * ONE, ONE + 6560 - 160 + ONE // 2, True)


def test_update_poisson_by_hand():
    params = neuron_set()
    generator = Xorshift64(1)
    assert update_poisson(3 * ONE, params, generator) == (2 * ONE, False)
    assert generator.state == 1

    # u = 1, log(2^-15) = -340695.7 LSB -> -340696, times 1.5
    assert update_poisson(ONE, params, generator) == (511044, True)
    assert update_poisson(ONE + 100, params, Xorshift64(1)) == (100, False)
    assert update_poisson(ONE - 100, params, Xorshift64(1)) == (-100 + 511044, True)


# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------

def loaded_engine():
    engine = Engine()
    simple = ParameterSet(v_t=20 * ONE, v_peak=ONE, v_reset=-ONE // 2, b=ONE // 4,
                          g_in=4096, mean=16)
    for set_index in range(4):
        for word, value in enumerate(simple.to_words()):
            engine.write_stage(set_index, word, value)
    engine.apply()
    for n in range(1024):
        engine.write_record(n, neuron_record(0, 0, n % 4))
    return engine


def test_engine_short_run():
    engine = loaded_engine()
    engine.write_record(1000, poisson_record(ONE, 1, carried=0x1234))
    engine.write_record(1001, poisson_record(2 * ONE, 2))

    # neuron 5 gets 1.0, neuron 6 gets 0.5, words 255 and 0 by wrap
    engine.row(1, [0x0000_0800_1000_0000])
    engine.row(255, [0x0100, 0x0000_0000_0000_0001])
    assert engine.read_current(1) == (ONE // 2) << 64 | ONE << 32
    assert engine.read_current(255) == 0x0800
    assert engine.read_current(0) == 8

    words = engine.tick()
    assert words == [spike_word(0, 5), spike_word(0, 1000), end_of_step_word(0, 2)]
    assert words[1:] == [0x3E8, 0x80000002]
    assert engine.read_record(5) == neuron_record(-ONE // 2, ONE // 4, 1)
    assert engine.read_record(6) == neuron_record(ONE // 2, 0, 2)
    assert engine.read_record(1020) == neuron_record(0x0800, 0, 0)
    assert engine.read_record(1001) == poisson_record(ONE, 2)
    assert all(engine.read_current(word) == 0 for word in range(256))

    # record 1000 is on lane 8 and takes that lane's first draw
    interval = -explog.log(Xorshift64(lane_seed(1, 8)).draw())
    assert engine.read_record(1000) == poisson_record(interval, 1, carried=0x1234)

    words = engine.tick()
    expected = [spike_word(1, 1000)] if interval <= ONE else []
    expected += [spike_word(1, 1001)]
    assert words == expected + [end_of_step_word(1, len(expected))]
    assert engine.read_record(5) == neuron_record(-3 * ONE // 4, ONE // 4, 1)
    assert engine.step == 2
    assert engine.spike_count == 2 + len(expected)


def test_row_saturation_and_framing():
    engine = Engine()
    engine.write_current(3, (1 << 31) - 8)
    engine.row(3, [0x0001])
    engine.row(3, [0x0001, 0x8000], last=[0, 0, 1])
    assert engine.read_current(3) & 0xFFFFFFFF == INT32_MAX
    assert engine.read_current(4) & 0xFFFFFFFF == (-(1 << 15) << 3) & 0xFFFFFFFF
    assert engine.row_errors == 0 and not engine.row_error
    engine.row(7, [0, 0], last=[0, 1, 1])
    assert engine.row_errors == 1 and engine.row_error
    with pytest.raises(ValueError):
        engine.row(0, [])


def test_unwritten_record_stops_tick():
    engine = Engine()
    with pytest.raises(ValueError):
        engine.tick()
    assert engine.step == 0


def test_apply_seed_and_resets():
    engine = loaded_engine()
    engine.write_stage(0, 2, 0x7FFF_FFFF)
    engine.write_stage(0, 8, 0xABCD_0010)
    assert engine.stage(0, 8) == 0x0010
    assert engine.applied(0, 2) == ONE

    # staging alone changes nothing
    engine.write_current(0, ONE)
    assert engine.tick()[0] == spike_word(0, 0)
    engine.apply()
    assert engine.applied(0, 2) == 0x7FFF_FFFF
    engine.write_current(0, ONE)
    assert engine.tick() == [end_of_step_word(1, 0)]

    # seeds load before the next phase
    engine.set_seed(0x1234_5678_9ABC_DEF0)
    engine.reseed()
    assert engine.lane_state(3) == lane_seed(1, 3)
    engine.tick()
    assert [engine.lane_state(lane) for lane in range(16)] == lane_seeds(0x1234_5678_9ABC_DEF0)

    # AXI reset keeps the applied sets, core reset keeps records and staging
    engine.axi_reset()
    assert engine.seed == 1 and engine.stage(0, 2) == 0
    assert engine.applied(0, 2) == 0x7FFF_FFFF
    engine.write_stage(1, 0, 7)
    record = engine.read_record(9)
    engine.core_reset()
    assert engine.step == 0 and engine.spike_count == 0
    assert engine.applied(0, 2) == 0 and engine.stage(1, 0) == 7
    assert engine.read_record(9) == record
    assert engine.lane_state(0) == lane_seed(1, 0)


def test_poisson_lanes_are_independent():
    engine = loaded_engine()
    for n in range(1024):
        engine.write_record(n, poisson_record(ONE, 0))
    words = engine.tick()
    assert len(words) == 1025
    intervals = [engine.read_record(n) & 0xFFFFFFFF for n in range(32)]
    assert len(set(intervals[:16])) == 16
    assert intervals[:16] != intervals[16:]
