#!/usr/bin/env python3
# ============================================================================
# run_tile_bench.py : tile vectors from the model, build and run
# ============================================================================

import argparse
import pathlib
import random
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model.engine import ParameterSet, update_neuron, update_poisson  # noqa: E402
from model import explog  # noqa: E402
from model.fixed import mul, sub  # noqa: E402
from model.xorshift import Xorshift64  # noqa: E402

LATENCY = 32
ROUND = 20
LANE_OFFSET = 8
MASK32 = (1 << 32) - 1


def s16_15(value):
    return int(round(value * 32768))


def s3_12(value):
    return max(-32768, min(32767, int(round(value * 4096))))


# ----------------------------------------------------------------------------
# Parameters
# ----------------------------------------------------------------------------

def realistic_set(rng):
    delta_t = rng.uniform(0.5, 4.0)
    return ParameterSet(
        e_l=s16_15(rng.uniform(-75, -60)),
        v_t=s16_15(rng.uniform(-55, -45)),
        v_peak=s16_15(rng.uniform(-40, 20)),
        v_reset=s16_15(rng.uniform(-70, -50)),
        b=s16_15(rng.uniform(0, 5)),
        inv_dt=s3_12(1 / delta_t),
        g_exp=s3_12(rng.uniform(0.01, 0.5) * delta_t),
        g_leak=s3_12(rng.uniform(0.01, 0.3)),
        g_in=s3_12(rng.uniform(0.01, 1.0)),
        a_w=s3_12(rng.uniform(0.0, 0.1)),
        d_w=s3_12(rng.uniform(0.0, 0.2)),
        mean=rng.randrange(16, 1600),
    )


def extreme_set(rng):
    def gain():
        return rng.choice([-32768, 32767, rng.randrange(-32768, 32768)])

    def word():
        return rng.choice([-(1 << 31), (1 << 31) - 1, rng.randrange(-(1 << 31), 1 << 31)])

    return ParameterSet(
        e_l=word(), v_t=word(), v_peak=word(), v_reset=word(), b=word(),
        inv_dt=gain(), g_exp=gain(), g_leak=gain(), g_in=gain(), a_w=gain(), d_w=gain(),
        mean=gain(),
    )


# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

def record_values(rng, realistic):
    if realistic:
        v = s16_15(rng.uniform(-80, 0))
        w = s16_15(rng.uniform(-20, 60))
        current = s16_15(rng.uniform(-50, 200))
    else:
        v = rng.randrange(-(1 << 31), 1 << 31)
        w = rng.randrange(-(1 << 31), 1 << 31)
        current = rng.randrange(-(1 << 31), 1 << 31)
    return v, w, current


def interval_value(rng):
    choice = rng.random()
    if choice < 0.6:
        return rng.randrange(-2 * 32768, 3 * 32768)
    if choice < 0.8:
        return rng.choice([32768, 32769, 0, -(1 << 31), (1 << 31) - 1])
    return rng.randrange(-(1 << 31), 1 << 31)


class Vectors:
    def __init__(self, cycles):
        self.stimulus = [dict(rst_n=1, rec_valid=0, rec_data=0, par_valid=0, par_addr=0, par_data=0)
                         for _ in range(cycles)]
        self.expected = [(0, 0)] * cycles

    def write(self, directory, corrupt):
        directory.mkdir(parents=True, exist_ok=True)
        with open(directory / "stimulus.hex", "w") as out:
            for s in self.stimulus:
                value = (s["rst_n"] << 105 | s["rec_valid"] << 104 | s["rec_data"] << 40
                         | s["par_valid"] << 39 | s["par_addr"] << 32 | s["par_data"])
                out.write(f"{value:027x}\n")
        flipped = False
        with open(directory / "expected.hex", "w") as out:
            for valid, data in self.expected:
                if corrupt and valid and not flipped:
                    data ^= 1
                    flipped = True
                out.write(f"{valid << 64 | data:017x}\n")


def build(seed, cycles_limit, bad_spacing=False):
    rng = random.Random(seed)
    cycles = cycles_limit
    vec = Vectors(cycles)
    for cycle in range(4):
        vec.stimulus[cycle]["rst_n"] = 0

    cycle = 6
    sets = [None] * 4
    generators = [None, None]

    def load_parameters(start, new_sets):
        at = start
        for index, params in enumerate(new_sets):
            for word, value in enumerate(params.to_words()):
                vec.stimulus[at].update(par_valid=1, par_addr=index << 4 | word, par_data=value & MASK32)
                at += 1
            sets[index] = ParameterSet.from_words(params.to_words())
        return at

    def load_seeds(start):
        at = start
        for lane in range(2):
            state = rng.randrange(1, 1 << 64)
            for half in range(2):
                vec.stimulus[at].update(par_valid=1, par_addr=1 << 6 | lane << 1 | half,
                                        par_data=(state >> (32 * half)) & MASK32)
                at += 1
            generators[lane] = Xorshift64(state)
        return at

    stats = dict(records=0, spikes=0, draws=0, clamped=0)

    def send(at, lane, poisson, set_index):
        params = sets[set_index]
        stats["records"] += 1
        if poisson:
            t = interval_value(rng)
            w = rng.randrange(-(1 << 31), 1 << 31)
            t_new, spike = update_poisson(t, params, generators[lane])
            stats["draws"] += int(spike)
            first = t & MASK32
            result_v = t_new
        else:
            v, w, current = record_values(rng, rng.random() < 0.7)
            result_v, w_new, spike = update_neuron(v, w, current, params)
            stats["spikes"] += int(spike)
            argument = mul(sub(v, params.v_t), params.inv_dt, 12)
            stats["clamped"] += int(argument < explog.AMIN or argument > explog.AMAX)
            first = v & MASK32
        beat0 = first | set_index << 32 | poisson << 34 | lane << 35
        beat1 = (current & MASK32 if not poisson else rng.randrange(1 << 32)) | (w & MASK32) << 32
        vec.stimulus[at].update(rec_valid=1, rec_data=beat0)
        vec.stimulus[at + 1].update(rec_valid=1, rec_data=beat1)
        out0 = (result_v & MASK32) | set_index << 32 | poisson << 34 | int(spike) << 35
        out1 = ((w if poisson else w_new) & MASK32) << 32
        vec.expected[at + LATENCY] = (1, out0)
        vec.expected[at + LATENCY + 1] = (1, out1)

    # Phases with a parameter load between them
    phase = 0
    while True:
        new_sets = [realistic_set(rng) if (phase + index) % 3 else extreme_set(rng) for index in range(4)]
        cycle = load_parameters(cycle, new_sets)
        if phase == 0 or rng.random() < 0.3:
            cycle = load_seeds(cycle)
        cycle += 3
        rounds = rng.randrange(6, 14)
        if cycle + ROUND * (rounds + 4) + LATENCY + 40 >= cycles:
            break
        start = cycle
        for round_index in range(rounds):
            # Whole-round pauses, as the issue stalls do. A lane record 24
            # cycles after the previous one breaks the schedule.
            broken = bad_spacing and phase == 0 and round_index == 1
            if rng.random() < 0.15 and not broken:
                start += ROUND
            late = 4 if broken else 0
            for lane in range(2):
                send(start + lane * LANE_OFFSET + late, lane, int(rng.random() < 0.35), rng.randrange(4))
            start += ROUND
        cycle = start + LATENCY + rng.randrange(10, 40)
        phase += 1
    return vec, cycle, stats


# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cycles", type=int, default=6000)
    parser.add_argument("--corrupt", action="store_true", help="flip one expected bit (the run must fail)")
    parser.add_argument("--bad-spacing", action="store_true", help="send records too close (the lane check must fire)")
    parser.add_argument("--build", default=str(ROOT / "build" / "tile-dev" / "bench"))
    args = parser.parse_args()

    build_dir = pathlib.Path(args.build)
    vectors_dir = build_dir / "vectors"
    vec, used, stats = build(args.seed, args.cycles, args.bad_spacing)
    vec.write(vectors_dir, args.corrupt)

    rtl = ROOT / "rtl"
    sources = [
        rtl / "explog_constants_pkg.sv", rtl / "clock_gate.sv", rtl / "explog_unit.sv",
        rtl / "multiplier_32x16.sv", rtl / "xorshift64.sv", rtl / "param_store.sv",
        rtl / "neuron_lane.sv", rtl / "neuron_tile.sv",
        ROOT / "tests" / "models" / "icg_cell.sv", ROOT / "tests" / "tile" / "tile_tb.sv",
    ]
    command = ["verilator", "--binary", "--timing", "-j", "4", "--assert", "-Wno-fatal",
               "--top-module", "tile_tb", "--Mdir", str(build_dir / "obj"), "-o", "tile_tb"]
    command += [str(s) for s in sources]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-3000:], result.stderr[-3000:])
        print("TILE FAIL build")
        return 1

    run = subprocess.run([str(build_dir / "obj" / "tile_tb"), f"+vectors={vectors_dir}", f"+cycles={used}"],
                         capture_output=True, text=True)
    print(run.stdout.strip())
    output = run.stdout + run.stderr
    passed = (run.returncode == 0 and "TILE PASS" in output and "TILE FAIL" not in output
              and "%Error" not in output and "Assertion failed" not in output)
    if not passed:
        print(run.stderr.strip()[-2000:])
        print("tile bench failed")
        return 1
    print(f"records {stats['records']}, neuron spikes {stats['spikes']}, Poisson draws {stats['draws']}, "
          f"clamped exp arguments {stats['clamped']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
