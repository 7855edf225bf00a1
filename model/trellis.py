import numpy as np

VITERBI_LATENCY = 320
TRACEBACK_DEPTH = 128
DECODE_BLOCK = 96
PIN_PENALTY = 32
DECISION_OFFSET = 6  # a decision at step t is the input bit of step t - 6

# PUNCTURE PATTERNS BY RATE CODE

PUNCTURE = {
    0: ("1", "1"),
    1: ("10", "11"),
    2: ("101", "110"),
    3: ("10101", "11010"),
    4: ("1000101", "1111010"),
    5: ("100101", "111010"),
}
RATE_NAMES = {0: "1/2", 1: "2/3", 2: "3/4", 3: "5/6", 4: "7/8", 5: "6/7"}


class Pattern:
    def __init__(self, rate):
        x_row, y_row = PUNCTURE[rate]
        self.rate = rate
        self.bits = len(x_row)
        self.has_x = np.array([c == "1" for c in x_row])
        self.has_y = np.array([c == "1" for c in y_row])
        order = []
        for i in range(self.bits):
            if self.has_x[i]:
                order.append((i, 0))
            if self.has_y[i]:
                order.append((i, 1))
        self.order = order
        self.period = len(order)


PATTERNS = {rate: Pattern(rate) for rate in PUNCTURE}


# ENCODER

def encode_bits(bits, state=0):
    """Rate 1/2 mother code; returns X (171) and Y (133) per input bit."""
    bits = np.asarray(bits, dtype=np.int64)
    history = np.zeros(len(bits) + 6, dtype=np.int64)

    # Register before the first bit, oldest first: u(-6) .. u(-1) = s[0] .. s[5]
    for k in range(6):
        history[k] = (state >> k) & 1
    history[6:] = bits
    u0 = history[6:]
    u1 = history[5:-1]
    u2 = history[4:-2]
    u3 = history[3:-3]
    u5 = history[1:-5]
    u6 = history[0:-6]
    x = u0 ^ u1 ^ u2 ^ u3 ^ u6
    y = u0 ^ u2 ^ u3 ^ u5 ^ u6
    return x, y


def puncture(x, y, rate):
    """Serial stream of transmitted code bits; info bit 0 starts a puncture period."""
    pattern = PATTERNS[rate]
    periods = len(x) // pattern.bits
    x = np.asarray(x[:periods * pattern.bits]).reshape(periods, pattern.bits)
    y = np.asarray(y[:periods * pattern.bits]).reshape(periods, pattern.bits)
    columns = [x[:, i] if which == 0 else y[:, i] for i, which in pattern.order]
    return np.stack(columns, axis=1).reshape(-1)


# MAPPING

def map_pair(i, q, mapping):
    """Received soft pair to code-bit soft pair (a, b) under mapping m."""
    i = np.asarray(i)
    q = np.asarray(q)
    if mapping & 4:
        i, q = q, i
    rotation = mapping & 3
    if rotation == 0:
        return i, q
    if rotation == 1:
        return q, 7 - i
    if rotation == 2:
        return 7 - i, 7 - q
    return 7 - q, i


def unmap_amplitudes(a, b, mapping):
    """Channel side: amplitudes (i, q) that decode to (a, b) under mapping m; negation is ~v."""
    rotation = mapping & 3
    if rotation == 0:
        i, q = a, b
    elif rotation == 1:
        i, q = -b, a
    elif rotation == 2:
        i, q = -a, -b
    else:
        i, q = b, -a
    if mapping & 4:
        i, q = q, i
    return i, q


# DEPUNCTURE

class Steps:
    """Depunctured steps of one hypothesis, from one restart."""

    def __init__(self, soft_x, soft_y, erase_x, erase_y, symbol_of_step):
        self.soft_x = soft_x
        self.soft_y = soft_y
        self.erase_x = erase_x
        self.erase_y = erase_y
        self.symbol_of_step = symbol_of_step

    def __len__(self):
        return len(self.soft_x)


def depuncture(symbols, rate, phase, mapping):
    """symbols: array (N, 2) of (sym_i, sym_q). The first code bit is bit `phase` of the period.

    A step whose earlier code bit was sent before the first received bit starts with that bit
    erased. A step left incomplete at the end of the stream is dropped.
    """
    pattern = PATTERNS[rate]
    symbols = np.asarray(symbols, dtype=np.int64)
    a, b = map_pair(symbols[:, 0], symbols[:, 1], mapping)
    soft = np.stack([a, b], axis=1).reshape(-1)
    count = len(soft)
    position = phase + np.arange(count)
    period = position // pattern.period
    slot = position % pattern.period
    info_of_slot = np.array([i for i, _ in pattern.order])
    kind_of_slot = np.array([w for _, w in pattern.order])
    first_info = info_of_slot[phase]
    step = period * pattern.bits + info_of_slot[slot] - first_info
    kind = kind_of_slot[slot]
    total = int(step[-1]) + 1 if count else 0

    soft_x = np.zeros(total, dtype=np.int64)
    soft_y = np.zeros(total, dtype=np.int64)
    got_x = np.zeros(total, dtype=bool)
    got_y = np.zeros(total, dtype=bool)
    last_bit = np.zeros(total, dtype=np.int64)
    is_x = kind == 0
    soft_x[step[is_x]] = soft[is_x]
    got_x[step[is_x]] = True
    soft_y[step[~is_x]] = soft[~is_x]
    got_y[step[~is_x]] = True
    last_bit[step] = np.arange(count)

    in_period = (np.arange(total) + first_info) % pattern.bits
    need_x = pattern.has_x[in_period]
    need_y = pattern.has_y[in_period]
    complete = (~need_x | got_x) & (~need_y | got_y)
    if total:
        complete[0] = got_x[0] | got_y[0]
    bad = np.flatnonzero(~complete)
    if len(bad):
        total = int(bad[0])
    erase_x = ~got_x[:total]
    erase_y = ~got_y[:total]
    soft_x = np.where(erase_x, 0, soft_x[:total])
    soft_y = np.where(erase_y, 0, soft_y[:total])
    return Steps(soft_x, soft_y, erase_x, erase_y, last_bit[:total] // 2)


# TRANSITIONS

_NEW = np.arange(64)
_INPUT = _NEW >> 5
PREDECESSOR = [((_NEW & 31) << 1) | k for k in (0, 1)]


def _code_index(old, u):
    x = u ^ (old >> 5) ^ (old >> 4) ^ (old >> 3) ^ old
    y = u ^ (old >> 4) ^ (old >> 3) ^ (old >> 1) ^ old
    return 2 * (x & 1) + (y & 1)


CODE_INDEX = [_code_index(PREDECESSOR[k], _INPUT) for k in (0, 1)]


def branch_costs(steps):
    """Branch metric per step for the four (X, Y) code pairs, shape (T, 4)."""
    cost_x = np.stack([steps.soft_x, 7 - steps.soft_x], axis=1)
    cost_y = np.stack([steps.soft_y, 7 - steps.soft_y], axis=1)
    cost_x[steps.erase_x] = 0
    cost_y[steps.erase_y] = 0
    table = np.empty((len(steps), 4), dtype=np.int64)
    for x in (0, 1):
        for y in (0, 1):
            table[:, 2 * x + y] = cost_x[:, x] + cost_y[:, y]
    return table


# ADD, COMPARE, SELECT

def add_compare_select(costs, pin_valid=None, pin_bit=None, metrics=None):
    """Runs the 64-state trellis over the steps.

    costs: (T, 4) or batched (B, T, 4). Returns decisions (T, 64) as uint8 (batched: (B, T, 64)),
    state 0's metric after each step and the final metrics. Metrics are kept as exact integers,
    which gives the same decisions as 10-bit modulo arithmetic because the spread stays below 512.
    """
    batched = costs.ndim == 3
    if not batched:
        costs = costs[None]
    batch, length, _ = costs.shape
    if metrics is None:
        metrics = np.zeros((batch, 64), dtype=np.int64)
    decisions = np.zeros((batch, length, 64), dtype=np.uint8)
    metric0 = np.zeros((batch, length), dtype=np.int64)
    gather0 = costs[:, :, CODE_INDEX[0]]
    gather1 = costs[:, :, CODE_INDEX[1]]
    predecessor0 = PREDECESSOR[0]
    predecessor1 = PREDECESSOR[1]
    pinned = np.zeros(length, dtype=bool) if pin_valid is None else np.asarray(pin_valid, dtype=bool)
    bits = np.zeros(length, dtype=np.int64) if pin_bit is None else np.asarray(pin_bit, dtype=np.int64)
    for t in range(length):
        candidate0 = metrics[:, predecessor0] + gather0[:, t]
        candidate1 = metrics[:, predecessor1] + gather1[:, t]
        choose1 = candidate0 > candidate1
        metrics = np.where(choose1, candidate1, candidate0)
        if pinned[t]:
            # Pin override: states whose newest bit contradicts the pin copy their partner.
            keep = bits[t]
            half = metrics.reshape(batch, 2, 32)
            half[:, 1 - keep] = half[:, keep] + PIN_PENALTY
            choice = choose1.reshape(batch, 2, 32)
            choice[:, 1 - keep] = choice[:, keep]
        decisions[:, t] = choose1
        metric0[:, t] = metrics[:, 0]
    if not batched:
        return decisions[0], metric0[0], metrics[0]
    return decisions, metric0, metrics


# BLOCK TRACEBACK

def traceback(decisions, grid_offset=0):
    """Decoded bits from the decisions of steps 0..T-1 of one pass.

    Blocks lie on a 96-step grid counted from the restart, and step 0 of this pass sits
    grid_offset steps after the restart (the steps before it hold zero decisions). Block b
    starts from state 0 at the end of step 96b + 223 and delivers the bits of steps
    96b - 6 .. 96b + 89. Returns the bits of the steps whose block window lies inside
    the decisions (bits before step 0 are dropped).
    """
    length = len(decisions)
    padded = np.zeros((length + grid_offset, 64), dtype=np.uint8)
    padded[grid_offset:] = decisions
    window = TRACEBACK_DEPTH + DECODE_BLOCK
    blocks = (len(padded) - window) // DECODE_BLOCK + 1
    if blocks <= 0:
        return np.zeros(0, dtype=np.uint8)
    ends = np.arange(blocks) * DECODE_BLOCK + window - 1
    state = np.zeros(blocks, dtype=np.int64)
    out = np.zeros(blocks * DECODE_BLOCK, dtype=np.uint8)
    base = np.arange(blocks) * DECODE_BLOCK
    for k in range(window):
        t = ends - k
        decision = padded[t, state].astype(np.int64)
        if k >= TRACEBACK_DEPTH:
            out[base + (DECODE_BLOCK - 1 - (k - TRACEBACK_DEPTH))] = decision
        state = ((state & 31) << 1) | decision
    # out[q] is the decision at padded step q, i.e. the bit of padded step q - 6
    bits = out[DECISION_OFFSET + grid_offset:]
    return bits


def decode_pass(steps, pin_valid=None, pin_bit=None, grid_offset=0):
    """One Viterbi pass: decisions, state-0 metrics and decoded bits for every local step."""
    costs = branch_costs(steps)
    decisions, metric0, _ = add_compare_select(costs, pin_valid, pin_bit)
    bits = traceback(decisions, grid_offset)
    return bits, metric0
