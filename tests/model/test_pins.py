import os
import tempfile
import unittest

import numpy as np

from model import cases, decoder, transmitter
from model.transmitter import DVBS


def read_pins(path):
    """Range lines and byte lines of a pin file, read without the writer's code."""
    ranges = {}
    pinned = {}
    undescribed = {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("//"):
                words = line[2:].replace(",", "").replace(":", "").split()
                if len(words) == 13 and words[0] == "pass":
                    ranges[int(words[1])] = (int(words[2]), int(words[5]), int(words[12]) + 1)
                continue
            later, first, value = line.split()
            if value == "--":
                undescribed.setdefault(int(later), []).append(int(first, 16))
            else:
                pinned.setdefault(int(later), []).append((int(first, 16), int(value, 16)))
    return ranges, pinned, undescribed


class PinFile(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        # Phase 1 starts on the Y of info bit 0, the step that the file leaves out
        cls.sent = transmitter.transmit(DVBS, 2, 1, 0, seed=41, channel_bytes=9000, es_n0_db=8.0)
        cls.result = decoder.decode(cls.sent.symbols, decoder.Settings(passes=2, lock_count=1, fixed=(2, 1, 0)))
        handle, cls.path = tempfile.mkstemp(suffix=".pin")
        os.close(handle)
        cases.write_pins(cls.path, cls.result)

    @classmethod
    def tearDownClass(cls):
        os.remove(cls.path)

    def test_bytes_are_the_model_pins(self):
        ranges, pinned, undescribed = read_pins(self.path)
        self.assertEqual(sorted(ranges), [2])
        count, skipped, end = ranges[2]
        self.assertEqual(len(pinned[2]), count)
        self.assertEqual(len(undescribed.get(2, [])), skipped)
        self.assertGreater(count, 204 * 5)
        kept = cases.kept_steps(self.result)
        self.assertEqual(kept, 1)

        first_pass = self.result.passes[0]
        valid = np.zeros(end, dtype=bool)
        for first, value in pinned[2]:
            self.assertEqual((first + kept - self.result.bit_phase) % 8, 0)
            model = slice(first + kept, first + kept + 8)
            self.assertTrue(first_pass.pin_valid[model].all())
            bits = [(value >> (7 - k)) & 1 for k in range(8)]
            self.assertEqual(list(first_pass.pin_bit[model]), bits)
            valid[first:first + 8] = True
        self.assertTrue(np.array_equal(valid, first_pass.pin_valid[kept:end + kept]))
        self.assertEqual(end, self.result.total_steps - decoder.DELAY_STEPS - kept
                         - (self.result.total_steps - decoder.DELAY_STEPS - self.result.bit_phase) % 8)

    def test_undescribed_bytes_are_early_sync_bytes(self):
        _, pinned, undescribed = read_pins(self.path)
        kept = cases.kept_steps(self.result)
        first_pinned = min(first for first, _ in pinned[2])
        self.assertGreater(len(undescribed[2]), 0)
        for first in undescribed[2]:
            x = (first + kept - self.result.bit_phase) // 8
            self.assertEqual((x - self.result.superframe_byte) % 204, 0)
            self.assertLess(x, self.result.first_codeword)
            self.assertLess(first, first_pinned)
            self.assertFalse(self.result.passes[0].pin_valid[first + kept])

    def test_part_of_a_byte_is_refused(self):
        first_pass = self.result.passes[0]
        saved = first_pass.pin_valid.copy()
        try:
            step = int(np.flatnonzero(saved)[100])
            first_pass.pin_valid[step] = False
            with self.assertRaises(RuntimeError):
                cases.pin_bytes(self.result, first_pass)
        finally:
            first_pass.pin_valid = saved


if __name__ == "__main__":
    unittest.main()
