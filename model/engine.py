# ============================================================================
# engine.py : functional model of the neuron update engine
# ============================================================================

from dataclasses import dataclass

from model import explog
from model.fixed import ONE, add, clamp, field, mul, sat32, signed, sub, unsigned
from model.xorshift import LANES, MASK64, Xorshift64, lane_seeds

NEURONS = 1024
CURRENT_WORDS = 256
SETS = 4
SET_WORDS = 9
STEP_BITS = 20
STEP_MASK = (1 << STEP_BITS) - 1
COUNT_MASK = (1 << 32) - 1
ERROR_COUNT_MAX = 0xFFFF
SEED_RESET = 1

TYPE_NEURON = 0
TYPE_POISSON = 1


# ----------------------------------------------------------------------------
# Parameter sets
# ----------------------------------------------------------------------------

@dataclass
class ParameterSet:
    e_l: int = 0
    v_t: int = 0
    v_peak: int = 0
    v_reset: int = 0
    b: int = 0
    inv_dt: int = 0
    g_exp: int = 0
    g_leak: int = 0
    g_in: int = 0
    a_w: int = 0
    d_w: int = 0
    mean: int = 0

    @classmethod
    def from_words(cls, words):
        return cls(
            e_l=signed(words[0], 32),
            v_t=signed(words[1], 32),
            v_peak=signed(words[2], 32),
            v_reset=signed(words[3], 32),
            b=signed(words[4], 32),
            inv_dt=field(words[5], 0, 16, True),
            g_exp=field(words[5], 16, 16, True),
            g_leak=field(words[6], 0, 16, True),
            g_in=field(words[6], 16, 16, True),
            a_w=field(words[7], 0, 16, True),
            d_w=field(words[7], 16, 16, True),
            mean=field(words[8], 0, 16, True),
        )

    def to_words(self):
        def pair(low, high):
            return unsigned(low, 16) | unsigned(high, 16) << 16

        return [
            unsigned(self.e_l, 32),
            unsigned(self.v_t, 32),
            unsigned(self.v_peak, 32),
            unsigned(self.v_reset, 32),
            unsigned(self.b, 32),
            pair(self.inv_dt, self.g_exp),
            pair(self.g_leak, self.g_in),
            pair(self.a_w, self.d_w),
            unsigned(self.mean, 16),
        ]


# ----------------------------------------------------------------------------
# Record and word formats
# ----------------------------------------------------------------------------

def neuron_record(v, w, set_index):
    return unsigned(v, 32) | unsigned(w, 32) << 32 | (set_index & 3) << 64


def poisson_record(t, set_index, carried=0):
    return (unsigned(t, 32) | unsigned(carried, 32) << 32 | (set_index & 3) << 64
            | TYPE_POISSON << 66)


def current_slot(word_value, slot):
    return field(word_value, 32 * slot, 32, True)


def spike_word(step, index):
    return (step & STEP_MASK) << 11 | (index & 0x3FF)


def end_of_step_word(step, count):
    return 1 << 31 | (step & STEP_MASK) << 11 | (count & 0x7FF)


# ----------------------------------------------------------------------------
# Lane updates
# ----------------------------------------------------------------------------

def update_neuron(v, w, current, params):
    x = sub(v, params.v_t)
    argument = clamp(mul(x, params.inv_dt, 12), explog.AMIN, explog.AMAX)
    e = explog.exp(argument)

    t_exp = mul(e, params.g_exp, 12)
    t_leak = mul(sub(params.e_l, v), params.g_leak, 12)
    t_in = mul(sub(current, w), params.g_in, 12)
    t_a = mul(sub(v, params.e_l), params.a_w, 12)
    t_d = mul(w, params.d_w, 12)

    v_next = sat32(v + t_leak + t_exp + t_in)
    w_next = sat32(w + t_a - t_d)

    if v_next >= params.v_peak:
        return params.v_reset, add(w_next, params.b), True
    return v_next, w_next, False


def update_poisson(t, params, generator):
    t_elapsed = sub(t, ONE)
    if t_elapsed > 0:
        return t_elapsed, False

    u = generator.draw()
    g = explog.log(u)
    return add(t_elapsed, mul(sat32(-g), params.mean, 4)), True


# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------

class Engine:
    def __init__(self):
        self._records = [None] * NEURONS
        self._stage = [[0] * SET_WORDS for _ in range(SETS)]
        self._applied = [[0] * SET_WORDS for _ in range(SETS)]
        self._seed = SEED_RESET
        self._tile_sets = []
        self._lanes = []
        self._next_current = []
        self.core_reset()

    # --- resets -------------------------------------------------------------

    def core_reset(self):
        self._next_current = [0] * CURRENT_WORDS
        self._applied = [[0] * SET_WORDS for _ in range(SETS)]

        # A due load or reseed is dropped, because the post-reset copy
        # already loads the zero sets and lane seeds from the current SEED.
        self._load_tiles()
        self._load_seeds()
        self._load_due = False
        self._reseed_due = False

        self.step = 0
        self.spike_count = 0
        self.row_errors = 0
        self.row_error = False

    # A load or reseed that is already due survives an AXI reset alone,
    # because its flag and the SEED value it took sit in the core domain.
    def axi_reset(self):
        self._stage = [[0] * SET_WORDS for _ in range(SETS)]
        self._seed = SEED_RESET

    # --- register block -----------------------------------------------------

    def write_stage(self, set_index, word, value32, strobe=0xF):
        self._check_set_word(set_index, word)
        old = self._stage[set_index][word]
        mask = 0
        for byte in range(4):
            if strobe >> byte & 1:
                mask |= 0xFF << (8 * byte)
        value = (old & ~mask | value32 & mask) & COUNT_MASK
        # Bits 31:16 of word 8 are reserved and hold no flops.
        if word == 8:
            value &= 0xFFFF
        self._stage[set_index][word] = value

    def stage(self, set_index, word):
        self._check_set_word(set_index, word)
        return self._stage[set_index][word]

    def applied(self, set_index, word):
        self._check_set_word(set_index, word)
        return self._applied[set_index][word]

    def apply(self):
        self._applied = [list(words) for words in self._stage]
        self._load_due = True

    def set_seed(self, seed64):
        self._seed = seed64 & MASK64

    @property
    def seed(self):
        return self._seed

    # RESEED takes the SEED value of the moment it is accepted; the lanes
    # are loaded from it before the next phase.
    def reseed(self):
        self._reseed_seed = self._seed
        self._reseed_due = True

    def lane_state(self, lane):
        return self._lanes[lane].state

    # --- memories -----------------------------------------------------------

    def write_record(self, n, value128):
        self._check_index(n, NEURONS)
        self._records[n] = unsigned(value128, 128)

    def read_record(self, n):
        self._check_index(n, NEURONS)
        if self._records[n] is None:
            raise ValueError(f"record {n} has not been written")
        return self._records[n]

    def write_current(self, word, value128):
        self._check_index(word, CURRENT_WORDS)
        self._next_current[word] = unsigned(value128, 128)

    def read_current(self, word):
        self._check_index(word, CURRENT_WORDS)
        return self._next_current[word]

    # --- rows ---------------------------------------------------------------

    # last holds row_last for the header and every weight beat, if given.
    def row(self, first_word, beats, last=None):
        if not 1 <= len(beats) <= CURRENT_WORDS:
            raise ValueError("a row has 1 to 256 weight beats")
        if last is not None:
            expected = [0] * len(beats) + [1]
            if [int(bool(flag)) for flag in last] != expected:
                self.row_errors = min(self.row_errors + 1, ERROR_COUNT_MAX)
                self.row_error = True

        for i, beat in enumerate(beats):
            word = (first_word + i) % CURRENT_WORDS
            value = self._next_current[word]
            for slot in range(4):
                weight = field(beat, 16 * slot, 16, True)
                total = sat32(current_slot(value, slot) + (weight << 3))
                value &= ~(COUNT_MASK << (32 * slot))
                value |= unsigned(total, 32) << (32 * slot)
            self._next_current[word] = value

    # --- update phase -------------------------------------------------------

    def tick(self):
        missing = [n for n, record in enumerate(self._records) if record is None]
        if missing:
            raise ValueError(f"tick reads unwritten record {missing[0]}")

        # swap, then the phase memory is cleared as it is read
        phase_current = self._next_current
        self._next_current = [0] * CURRENT_WORDS

        if self._load_due:
            self._load_tiles()
            self._load_due = False
        if self._reseed_due:
            self._load_seeds(self._reseed_seed)
            self._reseed_due = False

        words = []
        for n in range(NEURONS):
            record = self._records[n]
            params = self._tile_sets[field(record, 64, 2)]
            state = field(record, 0, 32, True)
            high = field(record, 32, 32, True)
            current = current_slot(phase_current[n // 4], n % 4)
            record_type = field(record, 66, 1)

            if record_type == TYPE_NEURON:
                state, high, spike = update_neuron(state, high, current, params)
            else:
                state, spike = update_poisson(state, params, self._lanes[n % LANES])

            # reserved bits 127:67 are written back as 0
            kept = (record >> 64) & 7
            self._records[n] = unsigned(state, 32) | unsigned(high, 32) << 32 | kept << 64
            if spike:
                words.append(spike_word(self.step, n))

        words.append(end_of_step_word(self.step, len(words)))
        self.spike_count = (self.spike_count + len(words) - 1) & COUNT_MASK
        self.step = (self.step + 1) & STEP_MASK
        return words

    # --- internals -----------------------------------------------------------

    def _load_tiles(self):
        self._tile_sets = [ParameterSet.from_words(words) for words in self._applied]

    def _load_seeds(self, seed=None):
        seed = self._seed if seed is None else seed
        self._lanes = [Xorshift64(state) for state in lane_seeds(seed)]

    @staticmethod
    def _check_index(index, size):
        if not 0 <= index < size:
            raise IndexError(f"index {index} outside 0..{size - 1}")

    def _check_set_word(self, set_index, word):
        self._check_index(set_index, SETS)
        self._check_index(word, SET_WORDS)
