import numpy as np

from model import rs, trellis
from model.transmitter import (DVBS, DSS, SYNC_BYTE, GROUP_SYNC_BYTE, DSS_SYNC_DEFAULT, BRANCHES,
                               CELL, STANDARDS, descramble)

DELAY_STEPS = 21568
NODE_WAIT = 64
NODE_LAG = 2          # the state-0 metric after step n reaches the node test with step n + 2
NODE_BASE = 512       # NODE_THRESHOLD that allows no excess
NODE_WINDOW = {0: 512, 1: 1024, 2: 2048, 3: 4096, 4: 4096, 5: 4096}   # steps, by rate code
NODE_SCALE = {0: 30, 1: 25, 2: 27, 3: 24, 4: 14, 5: 18}                 # quarters, by rate code
DSS_SPACING = 554
ASSEMBLY_LATENCY = 8
RS_LATENCY = 408
RS_INPUT_OFFSET = trellis.VITERBI_LATENCY + ASSEMBLY_LATENCY + 8 * (2244 + 1)  # 18288 steps
RS_OUTPUT_OFFSET = RS_INPUT_OFFSET + 8 * RS_LATENCY
NODE_THRESHOLD_DEFAULT = 560
MAPPING_ORDER = (0, 1, 4, 5)
LOSS_SUPERFRAMES = 6     # of uncorrectable pass 1 codewords that drop a lock


class Settings:
    """Register view of the decoder; values default to the reset values."""

    def __init__(self, std=DVBS, passes=3, descramble=True, rate_mask=0x3F,
                 dss_sync=DSS_SYNC_DEFAULT, fixed=None, lock_count=2, loss_count=3,
                 hunt_dwell=64, node_threshold=NODE_THRESHOLD_DEFAULT):
        self.std = std
        self.passes = passes
        self.descramble = descramble
        self.rate_mask = rate_mask
        self.dss_sync = dss_sync
        self.fixed = fixed  # (rate, phase, mapping) or None for the search
        self.lock_count = lock_count
        self.loss_count = loss_count
        self.hunt_dwell = hunt_dwell
        self.node_threshold = node_threshold


def search_order(settings):
    rates = [0, 1, 2, 3, 4] if settings.std == DVBS else [5, 0, 1]
    order = []
    for rate in rates:
        if not (settings.rate_mask >> rate) & 1:
            continue
        for phase in range(trellis.PATTERNS[rate].period):
            for mapping in MAPPING_ORDER:
                order.append((rate, phase, mapping))
    return order


def node_limit(rate, register):
    """Bound on the excess at a rate code: NODE_SCALE quarters of NODE_THRESHOLD - 512, rounded down."""
    return (NODE_SCALE[rate] * (int(register) - NODE_BASE)) >> 2


def hard_costs(steps):
    """Cost of the hard decisions of each step, min(v, 7 - v) summed over its received bits."""
    cost_x = np.where(steps.erase_x, 0, np.minimum(steps.soft_x, 7 - steps.soft_x))
    cost_y = np.where(steps.erase_y, 0, np.minimum(steps.soft_y, 7 - steps.soft_y))
    return cost_x + cost_y


def node_excess(steps, metric0, window):
    """Excess after each step n = 64 .. 63 + window: growth of state 0's metric since step 63 less
    the hard-decision cost of steps 64 .. n. Works on one hypothesis or a batch."""
    growth = metric0[..., NODE_WAIT:NODE_WAIT + window] - metric0[..., NODE_WAIT - 1:NODE_WAIT]
    return growth - np.cumsum(steps[..., NODE_WAIT:NODE_WAIT + window], axis=-1)


class NodeTest:
    def __init__(self, passed, value, step):
        self.passed = passed
        self.value = value  # excess at the decision
        self.step = step    # step whose strobe carries the decision


def node_test(steps, rate, register):
    """Node test of one hypothesis, or None if the stream ends before the decision."""
    window = NODE_WINDOW[rate]
    needed = NODE_WAIT + window
    if len(steps) < needed + NODE_LAG:
        return None
    head = head_steps(steps, needed)
    _, metric0, _ = trellis.add_compare_select(trellis.branch_costs(head))
    excess = node_excess(hard_costs(head), metric0, window)
    over = np.flatnonzero(excess > node_limit(rate, register))
    if len(over):
        first = int(over[0])
        return NodeTest(False, int(excess[first]), NODE_WAIT + first + NODE_LAG)
    return NodeTest(True, int(excess[-1]), needed - 1 + NODE_LAG)


# NODE SYNC

class Framing:
    pass


def byte_windows(bits):
    """Value of the byte whose LSB is bit n, with zeros before bit 0."""
    padded = np.concatenate([np.zeros(7, dtype=np.int64), np.asarray(bits, dtype=np.int64)])
    windows = np.zeros(len(bits), dtype=np.int64)
    for k in range(8):
        windows = (windows << 1) | padded[k:k + len(bits)]
    return windows


def sync_pairs(std, sync):
    """(phase, inverted) -> list of (relative position, expected byte) in one superframe."""
    pairs = {}
    if std == DVBS:
        for phase in range(8):
            for inverted in (0, 1):
                expect = []
                for i in range(8):
                    value = GROUP_SYNC_BYTE if i == phase else SYNC_BYTE
                    expect.append((204 * i, value ^ (0xFF if inverted else 0)))
                pairs[(phase, inverted)] = expect
    else:
        for phase in range(6):
            for inverted in (0, 1):
                expect = sorted(((DSS_SPACING * (k - phase)) % 876, sync ^ (0xFF if inverted else 0))
                                for k in range(6))
                pairs[(phase, inverted)] = expect
    return pairs


def run_sync(bits, settings, dwell_end=None, hunt_from=0):
    """Hunt, verify and locked states over the pass-1 decisions of one hypothesis.

    The decision of step n is consumed at step n + 320, and an event on it takes effect with
    n + 321 steps consumed. The hunt takes candidates from step hunt_from on, and an event that
    needs dwell_end steps or more loses to the dwell. Returns a Framing with kind 'locked',
    'inverted', 'dwell', 'lost' or 'end' and the steps consumed at that event.
    """
    std = settings.std
    frame = STANDARDS[std].superframe
    latency = trellis.VITERBI_LATENCY + 1
    pairs = sync_pairs(std, settings.dss_sync)
    if std == DVBS:
        patterns = [SYNC_BYTE, GROUP_SYNC_BYTE]
    else:
        patterns = [settings.dss_sync, settings.dss_sync ^ 0xFF]
    windows = byte_windows(bits)
    available = len(bits)
    stream_end = available + trellis.VITERBI_LATENCY
    candidates = np.flatnonzero(np.isin(windows, patterns))
    result = Framing()
    result.false_candidates = 0

    def finish(kind, time):
        result.kind = kind
        result.time = time
        return result

    def out_of_data():
        if dwell_end is not None and dwell_end <= stream_end:
            return finish("dwell", dwell_end)
        return finish("end", stream_end)

    def late(time):
        return dwell_end is not None and time >= dwell_end

    def byte(msb):
        return int(windows[msb + 7])

    search_from = max(0, hunt_from - trellis.VITERBI_LATENCY)
    while True:
        # Hunt
        index = int(np.searchsorted(candidates, search_from))
        if index >= len(candidates):
            return out_of_data()
        last = int(candidates[index])
        if late(last + latency):
            return finish("dwell", dwell_end)
        first_msb = last - 7

        # Verify
        previous = None
        good = 0
        window = 0
        dead_at = None
        tie_end = None
        while good < settings.lock_count:
            base = first_msb + 8 * frame * window
            deaths = {}
            unknown = False
            for pair, expect in pairs.items():
                for position, value in expect:
                    msb = base + 8 * position
                    if msb + 7 >= available:
                        unknown = True
                        break
                    if byte(msb) != value:
                        deaths[pair] = msb
                        break
            if len(deaths) == len(pairs):
                dead_at = max(deaths.values())
                break
            end_time = base + 8 * frame - 1 + latency
            if unknown or base + 8 * frame - 1 >= available:
                return out_of_data()
            if late(end_time):
                return finish("dwell", dwell_end)
            alive = [pair for pair in pairs if pair not in deaths]
            if len(alive) != 1:
                # The hunt skips the candidate's byte of the next superframe
                tie_end = base + 8 * frame + 8
                break
            good = good + 1 if alive[0] == previous else 1
            previous = alive[0]
            window += 1
        if tie_end is not None:
            search_from = tie_end
            result.false_candidates += 1
            continue
        if dead_at is not None:
            if late(dead_at + 7 + latency):
                return finish("dwell", dwell_end)
            search_from = dead_at + 8
            result.false_candidates += 1
            continue

        phase, inverted = previous
        result.first_msb = first_msb
        result.phase = phase
        result.inverted = inverted
        result.lock_time = first_msb + 8 * frame * window - 1 + latency
        result.lock_window = window
        if inverted:
            return finish("inverted", result.lock_time)

        # Locked
        # DSS scores every framing shifted by up to five codewords from the locked one (key 0)
        if std == DSS:
            normal = {shift: [((DSS_SPACING * (k + shift - phase)) % frame, settings.dss_sync)
                              for k in range(6)] for shift in range(-5, 6)}
            phase_key = 0
        else:
            normal = {p: expect for (p, inv), expect in pairs.items() if inv == 0}
            phase_key = phase
        need = (len(normal[phase_key]) + 1) // 2
        bad = 0
        while True:
            base = first_msb + 8 * frame * window
            if base + 8 * frame - 1 >= available:
                return finish("locked", result.lock_time)
            hits = {p: sum(byte(base + 8 * position) == value for position, value in expect)
                    for p, expect in normal.items()}
            own = hits[phase_key]
            if own < need or any(h > own for p, h in hits.items() if p != phase_key):
                bad += 1
            else:
                bad = 0
            window += 1
            if bad >= settings.loss_count:
                return finish("lost", base + 8 * frame - 1 + latency)


def codeword_loss(bits, framing, settings):
    """Steps consumed when a run of uncorrectable pass 1 codewords drops the lock, or None.

    A codeword is seen with the step at which its first byte leaves pass 1's RS stage, and the run
    that drops the lock is LOSS_SUPERFRAMES superframes of codewords long.
    """
    std = settings.std
    standard = STANDARDS[std]
    n = standard.codeword
    frame = standard.superframe
    limit = LOSS_SUPERFRAMES * standard.codewords_per_superframe
    bit_phase = framing.first_msb % 8
    candidate = framing.first_msb // 8
    if std == DVBS:
        superframe = candidate + 204 * framing.phase
    else:
        superframe = candidate - DSS_SPACING * framing.phase
    valid_from = candidate + settings.lock_count * frame
    start = valid_from + ((superframe - valid_from) % n)
    count = (len(bits) - bit_phase) // 8
    if count <= 0:
        return None
    packed = np.asarray(bits[bit_phase:bit_phase + 8 * count], dtype=np.int64).reshape(count, 8)
    values = (packed << np.arange(7, -1, -1)).sum(axis=1)
    run = 0
    while True:
        ys = np.arange(start, start + n)
        xs = ys + CELL * BRANCHES * ((ys - superframe) % BRANCHES)
        if xs.max() >= count:
            return None
        if rs.decode(values[xs], []).accepted:
            run = 0
        else:
            run += 1
            if run == limit:
                return bit_phase + 8 * start + RS_OUTPUT_OFFSET + 1
        start += n


class Attempt:
    def __init__(self, hypothesis, start_symbol, node, outcome, used):
        self.hypothesis = hypothesis
        self.start_symbol = start_symbol
        self.node = node
        self.outcome = outcome
        self.used = used  # steps consumed under this hypothesis
        self.steps = None
        self.bits = None
        self.framing = None


def acquire(symbols, settings, max_attempts=2000):
    """Hypothesis search and node sync; the last attempt is the one in use at the stream end.

    Every restart takes effect after the step that raised it, which is the last step of the old
    hypothesis. The new one starts at the first symbol that gave no bit to that step or any earlier
    one, and its puncture phase counts from the first symbol after the configuration.
    """
    order = search_order(settings)
    index = 0
    hypothesis = settings.fixed if settings.fixed is not None else order[0]
    skip_node = settings.fixed is not None
    start = 0
    attempts = []
    while len(attempts) < max_attempts and start < len(symbols):
        rate, phase, mapping = hypothesis
        period = trellis.PATTERNS[rate].period
        steps = trellis.depuncture(symbols[start:], rate, (phase + 2 * start) % period, mapping)
        node = None
        dwell_end = None
        hunt_from = 0
        if not skip_node:
            test = node_test(steps, rate, settings.node_threshold)
            if test is None:
                attempts.append(Attempt(hypothesis, start, None, "end", len(steps)))
                break
            node = test.value
            if not test.passed:
                attempts.append(Attempt(hypothesis, start, node, "rejected", test.step + 1))
                start += int(steps.symbol_of_step[test.step]) + 1
                index += 1
                hypothesis = order[index % len(order)]
                continue
            hunt_from = test.step + 1
        if settings.fixed is None:
            dwell_end = hunt_from + max(1, settings.hunt_dwell) * 1024

        # Decode up to the dwell limit first, then the whole stream once locked
        limit = len(steps) if dwell_end is None else min(len(steps), dwell_end)
        bits, _ = trellis.decode_pass(head_steps(steps, limit))
        bits = bits[:max(0, limit - trellis.VITERBI_LATENCY)]
        framing = run_sync(bits, settings, dwell_end, hunt_from)
        if framing.kind == "locked" and limit < len(steps):
            bits, _ = trellis.decode_pass(steps)
            bits = bits[:max(0, len(steps) - trellis.VITERBI_LATENCY)]
            framing = run_sync(bits, settings, dwell_end, hunt_from)
        if framing.kind in ("locked", "lost"):
            loss = codeword_loss(bits, framing, settings)
            if loss is not None and loss <= len(steps) and (framing.kind == "locked" or loss < framing.time):
                framing.kind = "lost"
                framing.time = loss
        attempt = Attempt(hypothesis, start, node, framing.kind, framing.time)
        attempt.steps = steps
        attempt.bits = bits
        attempt.framing = framing
        attempt.hunt_from = hunt_from
        attempts.append(attempt)
        if framing.kind in ("locked", "end"):
            break
        start += int(steps.symbol_of_step[min(framing.time, len(steps)) - 1]) + 1
        skip_node = settings.fixed is not None
        if framing.kind == "inverted":
            hypothesis = (rate, phase, mapping ^ 2)
            skip_node = True
            continue
        if settings.fixed is None:
            index += 1
            hypothesis = order[index % len(order)]
    return attempts


def head_steps(steps, count):
    return trellis.Steps(steps.soft_x[:count], steps.soft_y[:count], steps.erase_x[:count],
                         steps.erase_y[:count], steps.symbol_of_step[:count])


# PASSES

class Codeword:
    __slots__ = ("start", "place", "result", "erasures", "entered", "left", "info_left")


class Pass:
    pass


class Decode:
    pass


def expected_sync(std, place, sync):
    if std == DSS:
        return sync
    return GROUP_SYNC_BYTE if place == 0 else SYNC_BYTE


def decode(symbols, settings):
    """Full decode of a symbol stream; returns a Decode with every pass and the output."""
    attempts = acquire(np.asarray(symbols), settings)
    out = Decode()
    out.attempts = attempts
    out.settings = settings
    out.locked = bool(attempts) and attempts[-1].outcome == "locked"
    if not out.locked:
        return out
    final = attempts[-1]
    steps = final.steps
    framing = final.framing
    std = settings.std
    standard = STANDARDS[std]
    n = standard.codeword
    frame = standard.superframe
    total = len(steps)
    out.hypothesis = final.hypothesis
    out.start_symbol = final.start_symbol
    out.framing = framing
    out.total_steps = total
    out.steps_before = sum(a.used for a in attempts[:-1])
    out.lock_step = out.steps_before + framing.lock_time

    # Framing
    bit_phase = framing.first_msb % 8
    candidate = framing.first_msb // 8
    if std == DVBS:
        superframe = candidate + 204 * framing.phase
    else:
        superframe = candidate - DSS_SPACING * framing.phase
    valid_from = candidate + settings.lock_count * frame
    first = valid_from + ((superframe - valid_from) % n)
    out.bit_phase = bit_phase
    out.superframe_byte = superframe
    out.valid_byte = valid_from
    out.first_codeword = first

    def channel_of(y):
        return y + CELL * BRANCHES * ((y - superframe) % BRANCHES)

    def place_of(start):
        return ((start - superframe) // n) % standard.codewords_per_superframe

    passes = []
    pin_valid = None
    pin_bit = None
    for k in range(settings.passes):
        delay = DELAY_STEPS * k
        local = total - delay
        result = Pass()
        result.index = k + 1
        result.codewords = []
        passes.append(result)
        if local <= trellis.TRACEBACK_DEPTH + trellis.DECODE_BLOCK + trellis.VITERBI_LATENCY:
            result.bits = np.zeros(0, dtype=np.uint8)
            result.bytes = np.zeros(0, dtype=np.int64)
            break
        head = head_steps(steps, local)
        if k == 0:
            bits = final.bits
        else:
            bits, _ = trellis.decode_pass(head, pin_valid[:local], pin_bit[:local], delay % 96)
        decided = min(len(bits), local - trellis.VITERBI_LATENCY)
        bits = bits[:decided]
        result.bits = bits
        count = (decided - bit_phase) // 8
        packed = bits[bit_phase:bit_phase + 8 * count].reshape(count, 8).astype(np.int64)
        result.bytes = (packed << np.arange(7, -1, -1)).sum(axis=1)

        # Codewords through the deinterleaver and the RS
        previous = passes[k - 1] if k else None
        start = first
        while True:
            ys = np.arange(start, start + n)
            xs = channel_of(ys)
            if xs.max() >= count:
                break
            word = Codeword()
            word.start = start
            word.place = place_of(start)
            received = result.bytes[xs]
            flags = []
            if previous is not None:
                earlier = previous.by_start.get(start)
                if earlier is not None and not earlier.result.accepted:
                    differ = received != previous.bytes[xs]
                    differ[0] = False
                    flags = [int(i) for i in np.flatnonzero(differ)]
            word.erasures = flags
            word.result = rs.decode(received, flags)
            last = start + n - 1
            word.entered = bit_phase + 8 * last + RS_INPUT_OFFSET + delay
            word.left = word.entered + 8 * RS_LATENCY
            word.info_left = bit_phase + 8 * (start + standard.packet - 1) + RS_OUTPUT_OFFSET + delay
            result.codewords.append(word)
            start += n
        result.by_start = {w.start: w for w in result.codewords}
        counted = [w for w in result.codewords if w.entered <= total - 1]
        result.counted = len(counted)
        result.uncorrectable = sum(not w.result.accepted for w in counted)
        result.corrected = sum(w.result.accepted and w.result.corrected > 0 for w in counted)
        result.corrected_bytes = sum(w.result.corrected for w in counted if w.result.accepted)
        left = [w for w in result.codewords if w.left <= total - 1]
        result.uncorrectable_left = sum(not w.result.accepted for w in left)
        result.counted_left = len(left)
        result.erasure_decodes = sum(w.result.decode == 2 for w in counted)

        # Feedback to the next pass
        if k + 1 < settings.passes:
            next_local = max(0, total - DELAY_STEPS * (k + 1))
            pin_valid = np.zeros(max(next_local, 1), dtype=bool)
            pin_bit = np.zeros(max(next_local, 1), dtype=np.int64)
            for word in result.codewords:
                ys = np.arange(word.start, word.start + n)
                xs = channel_of(ys)
                values = np.array(word.result.data, dtype=np.int64)
                values[0] = expected_sync(std, word.place, settings.dss_sync)
                pinned = np.full(n, word.result.accepted)
                pinned[0] = True
                for x, value, pin in zip(xs, values, pinned):
                    if not pin:
                        continue
                    first_step = bit_phase + 8 * x
                    if first_step + 8 > next_local:
                        continue
                    pin_valid[first_step:first_step + 8] = True
                    pin_bit[first_step:first_step + 8] = (value >> np.arange(7, -1, -1)) & 1
            result.pin_valid = pin_valid
            result.pin_bit = pin_bit
            if k == 0:
                out.channel_bit_errors = channel_bit_errors(steps, pin_valid, pin_bit, next_local)
    out.passes = passes

    # Output of the last active pass
    last_pass = passes[settings.passes - 1] if len(passes) == settings.passes else None
    packets = []
    errors = []
    numbers = []
    if last_pass is not None and last_pass.codewords:
        for word in last_pass.codewords:
            if word.info_left > total - 1:
                break
            data = np.array(word.result.data[:standard.packet], dtype=np.int64)
            if std == DVBS and settings.descramble:
                data = descramble(data, word.place)
            packets.append(data)
            errors.append(0 if word.result.accepted else 1)
            numbers.append((word.start - first) // n)
    out.packets = packets
    out.errors = errors
    out.packet_index = numbers
    if settings.passes < 2:
        out.channel_bit_errors = 0
    return out


def channel_bit_errors(steps, pin_valid, pin_bit, count):
    """Re-encoded pins against the hard decisions of pass 2's input, where all 7 bits are known."""
    if count <= 7:
        return 0
    valid = pin_valid[:count].astype(np.int64)
    bit = pin_bit[:count].astype(np.int64)
    known = valid.copy()
    for shift in range(1, 7):
        known[shift:] &= valid[:-shift]
        known[:shift] = 0
    x, y = trellis.encode_bits(bit)
    hard_x = (steps.soft_x[:count] >= 4).astype(np.int64)
    hard_y = (steps.soft_y[:count] >= 4).astype(np.int64)
    use = known.astype(bool)
    errors = ((x != hard_x) & use & ~steps.erase_x[:count]).sum()
    errors += ((y != hard_y) & use & ~steps.erase_y[:count]).sum()
    return int(errors)
