import collections
import unittest

import numpy as np

from model import decoder, rs, transmitter, trellis
from model.transmitter import DVBS, DSS


def noiseless_steps(bits, rate, phase, mapping=0):
    """Serial stream from info bit 0, started at the last bit of the wanted phase before bit 16."""
    pattern = trellis.PATTERNS[rate]
    x, y = trellis.encode_bits(bits)
    serial = trellis.puncture(x, y, rate)
    first = 4 * pattern.period
    begin = first + phase
    serial = serial[begin:]
    serial = serial[:len(serial) // 2 * 2]
    a = 2.0 * serial[0::2] - 1.0
    b = 2.0 * serial[1::2] - 1.0
    i, q = trellis.unmap_amplitudes(a, b, mapping)
    symbols = np.stack([transmitter.quantize(i), transmitter.quantize(q)], axis=1)
    steps = trellis.depuncture(symbols, rate, phase, mapping)
    info_of_step0 = 4 * pattern.bits + pattern.order[phase][0]
    return steps, info_of_step0


class ReedSolomon(unittest.TestCase):

    def setUp(self):
        self.rng = np.random.default_rng(1)

    def test_codeword_syndromes_are_zero(self):
        for k in (188, 130):
            words = rs.encode(self.rng.integers(0, 256, size=(20, k)))
            self.assertEqual(words.shape[1], k + 16)
            self.assertFalse(rs.syndromes(words).any())

    def test_generator_roots(self):
        for i in range(16):
            self.assertEqual(rs.poly_eval(rs.GENERATOR, int(rs.EXP[i])), 0)

    def test_errors_only_up_to_eight(self):
        word = rs.encode(self.rng.integers(0, 256, size=(1, 188)))[0]
        for count in range(1, 9):
            received = word.copy()
            where = self.rng.choice(204, size=count, replace=False)
            received[where] ^= self.rng.integers(1, 256, size=count)
            result = rs.decode(received)
            self.assertTrue(result.accepted)
            self.assertEqual(result.decode, 1)
            self.assertEqual(result.corrected, count)
            self.assertTrue(np.array_equal(result.data, word))

    def test_nine_errors_never_accepted_wrongly(self):
        word = rs.encode(self.rng.integers(0, 256, size=(1, 130)))[0]
        for _ in range(30):
            received = word.copy()
            where = self.rng.choice(146, size=9, replace=False)
            received[where] ^= self.rng.integers(1, 256, size=9)
            result = rs.decode(received)
            if result.accepted:
                self.assertFalse(rs.syndromes(result.data).any())
                self.assertFalse(np.array_equal(result.data, word))

    def test_erasures_and_errors(self):
        word = rs.encode(self.rng.integers(0, 256, size=(1, 188)))[0]
        for errors, erasures in ((1, 10), (2, 8), (3, 6), (4, 4), (0, 12), (5, 2)):
            received = word.copy()
            where = self.rng.choice(204, size=errors + erasures, replace=False)
            received[where] ^= self.rng.integers(1, 256, size=errors + erasures)
            flagged = where[errors:]
            result = rs.decode(received, flagged)
            self.assertTrue(result.accepted, (errors, erasures))
            expected_decode = 1 if 2 * (errors + erasures) <= 16 else 2
            self.assertEqual(result.decode, expected_decode, (errors, erasures))
            self.assertTrue(np.array_equal(result.data, word))

    def test_erasure_weight_limit(self):
        word = rs.encode(self.rng.integers(0, 256, size=(1, 188)))[0]
        received = word.copy()
        where = self.rng.choice(204, size=13, replace=False)
        received[where] ^= 0x11
        self.assertFalse(rs.decode(received, where[1:]).accepted)  # 2 * 1 + 12 = 14 > 12
        result = rs.decode(received, where)                         # 13 flags are never used
        self.assertFalse(result.accepted)
        self.assertTrue(np.array_equal(result.data, received))


class EnergyDispersal(unittest.TestCase):

    def test_prbs_start(self):
        self.assertEqual([int(v) for v in transmitter.PRBS_GROUP[:8]],
                         [0x03, 0xF6, 0x08, 0x34, 0x30, 0xB8, 0xA3, 0x93])

    def test_disperse_then_descramble(self):
        packets = transmitter.make_packets(DVBS, 0, 16, seed=3)
        sent = transmitter.disperse(packets, 0)
        self.assertEqual(int(sent[0, 0]), 0xB8)
        self.assertEqual(int(sent[8, 0]), 0xB8)
        self.assertEqual(int(sent[3, 0]), 0x47)
        for row in range(16):
            self.assertTrue(np.array_equal(transmitter.descramble(sent[row], row % 8), packets[row]))


class Interleaver(unittest.TestCase):

    def test_model_against_branch_fifos(self):
        rng = np.random.default_rng(2)
        data = rng.integers(0, 256, size=12 * 400)
        fifos = [collections.deque([None] * (j * 17)) for j in range(12)]
        channel = []
        for y, value in enumerate(data):
            fifo = fifos[y % 12]
            fifo.append(value)
            channel.append(fifo.popleft())
        y_of_x = transmitter.interleave_positions(0, len(channel))
        for x, value in enumerate(channel):
            if y_of_x[x] >= 0:
                self.assertEqual(value, data[y_of_x[x]])
            else:
                self.assertIsNone(value)

    def test_deinterleaver_restores_with_2244_bytes_delay(self):
        rng = np.random.default_rng(3)
        data = list(rng.integers(0, 256, size=12 * 500))
        tx_fifos = [collections.deque([-1] * (j * 17)) for j in range(12)]
        rx_fifos = [collections.deque([-1] * ((11 - j) * 17)) for j in range(12)]
        out = []
        for y, value in enumerate(data):
            branch = y % 12
            tx_fifos[branch].append(value)
            sent = tx_fifos[branch].popleft()
            rx_fifos[branch].append(sent)
            out.append(rx_fifos[branch].popleft())
        delay = transmitter.INTERLEAVER_DELAY
        self.assertEqual(delay, 2244)
        self.assertEqual(out[delay:], data[:len(data) - delay])

    def test_positions_are_inverse(self):
        y = transmitter.interleave_positions(5000, 9000)
        x = transmitter.deinterleave_positions(int(y.min()), int(y.max()) + 1)
        back = x[y - int(y.min())]
        self.assertTrue(np.array_equal(back, np.arange(5000, 9000)))


class Trellis(unittest.TestCase):

    def test_mapping_inverse(self):
        a = np.array([1.0, -1.0, 1.0, -1.0])
        b = np.array([1.0, 1.0, -1.0, -1.0])
        for mapping in range(8):
            i, q = trellis.unmap_amplitudes(a, b, mapping)
            soft_i = transmitter.quantize(i)
            soft_q = transmitter.quantize(q)
            got_a, got_b = trellis.map_pair(soft_i, soft_q, mapping)
            self.assertTrue(np.array_equal(got_a, transmitter.quantize(a)), mapping)
            self.assertTrue(np.array_equal(got_b, transmitter.quantize(b)), mapping)

    def test_noiseless_every_rate_and_phase(self):
        rng = np.random.default_rng(4)
        bits = rng.integers(0, 2, size=4000)
        for rate in trellis.PUNCTURE:
            for phase in range(trellis.PATTERNS[rate].period):
                steps, first = noiseless_steps(bits, rate, phase, mapping=(rate + phase) % 8)
                decoded, _ = trellis.decode_pass(steps)
                reference = bits[first:first + len(decoded)]
                self.assertGreater(len(decoded), 3000)
                self.assertTrue(np.array_equal(decoded, reference), (rate, phase))

    def test_erase_flags_follow_the_pattern(self):
        bits = np.zeros(200, dtype=np.int64)
        steps, first = noiseless_steps(bits, 4, 3)
        pattern = trellis.PATTERNS[4]
        index = (first + np.arange(1, len(steps))) % pattern.bits
        self.assertTrue(np.array_equal(steps.erase_x[1:], ~pattern.has_x[index]))
        self.assertTrue(np.array_equal(steps.erase_y[1:], ~pattern.has_y[index]))

    def test_pin_forces_the_path(self):
        rng = np.random.default_rng(5)
        bits = rng.integers(0, 2, size=2000)
        x, y = trellis.encode_bits(bits)
        erased = np.ones(len(bits), dtype=bool)
        steps = trellis.Steps(np.zeros(len(bits), dtype=np.int64), np.zeros(len(bits), dtype=np.int64),
                              erased, erased, np.arange(len(bits)))
        pins = np.ones(len(bits), dtype=bool)
        decoded, _ = trellis.decode_pass(steps, pins, bits)
        self.assertTrue(np.array_equal(decoded, bits[:len(decoded)]))

    def test_block_grid_offset(self):
        rng = np.random.default_rng(6)
        bits = rng.integers(0, 2, size=3000)
        steps, first = noiseless_steps(bits, 0, 0)
        for offset in (0, 32, 64):
            decoded, _ = trellis.decode_pass(steps, grid_offset=offset)
            self.assertTrue(np.array_equal(decoded, bits[first:first + len(decoded)]), offset)


class Acquisition(unittest.TestCase):

    def test_search_finds_mapping_five(self):
        sent = transmitter.transmit(DVBS, 0, 0, 5, seed=21, channel_bytes=8000, es_n0_db=5.0)
        settings = decoder.Settings(passes=1, lock_count=1, node_threshold=560)
        attempts = decoder.acquire(sent.symbols, settings)
        self.assertEqual(attempts[-1].outcome, "locked")
        self.assertEqual(attempts[-1].hypothesis, (0, 0, 5))
        self.assertEqual([a.outcome for a in attempts[:-1]], ["rejected"] * 3)

    def test_inverted_sync_moves_to_partner(self):
        sent = transmitter.transmit(DVBS, 0, 0, 2, seed=22, channel_bytes=12000, es_n0_db=5.0)
        settings = decoder.Settings(passes=1, lock_count=1, node_threshold=560)
        attempts = decoder.acquire(sent.symbols, settings)
        self.assertEqual([a.outcome for a in attempts], ["inverted", "locked"])
        self.assertEqual(attempts[-1].hypothesis, (0, 0, 2))

    def test_fixed_rate_and_superframe_phase(self):
        sent = transmitter.transmit(DVBS, 2, 2, 4, seed=23, channel_bytes=10000, es_n0_db=8.0,
                                    start_byte=-700)
        settings = decoder.Settings(passes=1, lock_count=1, fixed=(2, 2, 4))
        result = decoder.decode(sent.symbols, settings)
        self.assertTrue(result.locked)
        self.assertGreater(len(result.packets), 0)
        self.assertEqual(sum(result.errors), 0)

    def test_dss_sync_pattern(self):
        pairs = decoder.sync_pairs(DSS, 0x1D)
        positions = sorted(p for p, _ in pairs[(0, 0)])
        self.assertEqual(positions, [0, 142, 232, 464, 554, 786])
        sent = transmitter.transmit(DSS, 5, 0, 0, seed=24, channel_bytes=4000, es_n0_db=9.0,
                                    start_byte=554 - 876)
        settings = decoder.Settings(std=DSS, passes=1, lock_count=1, node_threshold=560)
        attempts = decoder.acquire(sent.symbols, settings)
        self.assertEqual(attempts[-1].outcome, "locked")
        self.assertEqual(attempts[-1].hypothesis, (5, 0, 0))


class NodeTest(unittest.TestCase):

    def test_constant_stream_has_no_excess(self):
        symbols = np.ones((3000, 2), dtype=np.int64)
        steps = trellis.depuncture(symbols, 0, 0, 0)
        test = decoder.node_test(steps, 0, 512)
        self.assertTrue(test.passed)
        self.assertEqual(test.value, 0)
        self.assertEqual(test.step, decoder.NODE_WAIT + decoder.NODE_WINDOW[0] + decoder.NODE_LAG - 1)
        test = decoder.node_test(steps, 0, 511)
        self.assertFalse(test.passed)
        self.assertEqual(test.step, decoder.NODE_WAIT + decoder.NODE_LAG)

    def test_threshold_zero_rejects_at_once(self):
        symbols = np.ones((3000, 2), dtype=np.int64)
        for rate in trellis.PUNCTURE:
            for mapping in decoder.MAPPING_ORDER:
                test = decoder.node_test(trellis.depuncture(symbols, rate, 0, mapping), rate, 0)
                self.assertFalse(test.passed, (rate, mapping))
                self.assertEqual(test.step, decoder.NODE_WAIT + decoder.NODE_LAG, (rate, mapping))

    def test_right_passes_and_wrong_fail_at_every_rate(self):
        levels = {0: 3.0, 1: 4.5, 2: 5.5, 3: 6.5, 4: 7.5, 5: 7.0}
        for rate, level in levels.items():
            std = DSS if rate == 5 else DVBS
            period = trellis.PATTERNS[rate].period
            sent = transmitter.transmit(std, rate, 0, 1, seed=40 + rate, channel_bytes=3000, es_n0_db=level)
            for start in (11, 200):
                symbols = sent.symbols[start:]
                right = (2 * start) % period
                test = decoder.node_test(trellis.depuncture(symbols, rate, right, 1), rate, 560)
                self.assertTrue(test.passed, (rate, start, test.value))
                wrong = [(rate, right, 0), (rate, (right + 1) % period, 1), (rate, right, 5),
                         ((rate + 1) % 6, 0, 1), ((rate + 3) % 6, 1, 5)]
                for hypothesis in wrong:
                    test = decoder.node_test(trellis.depuncture(symbols, *hypothesis), hypothesis[0], 560)
                    self.assertFalse(test.passed, (rate, start, hypothesis, test.value))

                # At 5/6 and 6/7 mapping m ^ 5 fits the code as well, and passes
                if rate in (3, 5):
                    test = decoder.node_test(trellis.depuncture(symbols, rate, right, 4), rate, 560)
                    self.assertTrue(test.passed, (rate, start, test.value))

    def test_search_keeps_the_phase_reference(self):
        sent = transmitter.transmit(DVBS, 1, 2, 4, seed=41, channel_bytes=12000, es_n0_db=6.5,
                                    start_byte=-777)
        settings = decoder.Settings(passes=1, lock_count=1, rate_mask=0x03)
        attempts = decoder.acquire(sent.symbols, settings)
        self.assertEqual(attempts[-1].outcome, "locked")
        self.assertEqual(attempts[-1].hypothesis, (1, 2, 4))
        self.assertEqual([a.outcome for a in attempts[:-1]], ["rejected"] * (len(attempts) - 1))
        for before, after in zip(attempts, attempts[1:]):
            last = before.used - 1
            steps = trellis.depuncture(sent.symbols[before.start_symbol:], before.hypothesis[0],
                                       (before.hypothesis[1] + 2 * before.start_symbol)
                                       % trellis.PATTERNS[before.hypothesis[0]].period, before.hypothesis[2])
            self.assertEqual(after.start_symbol, before.start_symbol + int(steps.symbol_of_step[last]) + 1)


class RoundTrip(unittest.TestCase):

    def check(self, sent, result):
        expected = transmitter.expected_stream(sent)
        self.assertTrue(result.locked)
        self.assertGreater(len(result.packets), 0)
        for packet, error in zip(result.packets, result.errors):
            self.assertEqual(error, 0)
            number = (int(packet[1]) << 16) | (int(packet[2]) << 8) | int(packet[3])
            self.assertTrue(np.array_equal(packet, expected[number]))

    def test_one_pass_dvbs(self):
        sent = transmitter.transmit(DVBS, 0, 0, 1, seed=31, channel_bytes=6000, es_n0_db=5.0)
        result = decoder.decode(sent.symbols, decoder.Settings(passes=1, lock_count=1, fixed=(0, 0, 1)))
        self.check(sent, result)

    def test_two_passes_pins_match_the_stream(self):
        sent = transmitter.transmit(DVBS, 0, 0, 0, seed=32, channel_bytes=9000, es_n0_db=4.0)
        result = decoder.decode(sent.symbols, decoder.Settings(passes=2, lock_count=1, fixed=(0, 0, 0)))
        self.check(sent, result)
        first = result.passes[0]
        pinned = np.flatnonzero(first.pin_valid)
        self.assertGreater(len(pinned), 8 * 204 * 5)
        steps = len(result.passes[1].bits)
        pinned = pinned[pinned < steps]
        self.assertTrue(np.array_equal(first.pin_bit[pinned], result.passes[1].bits[pinned]))
        self.assertEqual(result.passes[1].uncorrectable, 0)
        self.assertEqual(result.passes[1].corrected, 0)

    def test_one_pass_dss_with_offset(self):
        sent = transmitter.transmit(DSS, 5, 3, 5, seed=33, channel_bytes=5000, es_n0_db=8.0,
                                    start_byte=554 - 876, dss_sync=0x5C)
        settings = decoder.Settings(std=DSS, passes=1, lock_count=1, fixed=(5, 3, 5), dss_sync=0x5C)
        self.check(sent, decoder.decode(sent.symbols, settings))


if __name__ == "__main__":
    unittest.main()
