# ============================================================================
# xorshift.py : lane random generators and their seeds
# ============================================================================

MASK64 = (1 << 64) - 1
SEED_MIX = 0x9E3779B97F4A7C15
LANES = 16


def advance(x):
    x ^= (x << 13) & MASK64
    x ^= x >> 7
    x ^= (x << 17) & MASK64
    return x


# A zero result is replaced by the mixing constant because zero is a fixed point.
def lane_seed(seed, lane):
    state = (seed ^ (SEED_MIX * (lane + 1))) & MASK64
    return state if state else SEED_MIX


def lane_seeds(seed):
    return [lane_seed(seed, lane) for lane in range(LANES)]


class Xorshift64:
    def __init__(self, state):
        if not 0 < state <= MASK64:
            raise ValueError("xorshift64 state must be a nonzero 64-bit value")
        self.state = state

    def draw(self):
        self.state = advance(self.state)
        return (self.state >> 49) + 1
