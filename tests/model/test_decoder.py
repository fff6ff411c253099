# Decoder against a plain scalar rendering of the arithmetic and schedule
import os
import sys
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)

from model.channel import Source, awgn_llr, random_codeword, sigma_from_ebn0  # noqa: E402
from model.ldpc_code import SHIFTS, Code  # noqa: E402
from model.ldpc_decoder import decode  # noqa: E402


def scalar_decode(llr, cap, early_exit):
    posterior = [int(v) for v in llr]
    stored = {}

    def edges(row):
        return [(8 * c + j, c, j, row - c) for c in range(3) for j in range(8)
                if 0 <= row - c < 40]

    def run_layer(row):
        for check in range(16):
            old = stored.get((row, check))
            values = []
            for edge, c, j, position in edges(row):
                bit = 128 * position + 16 * j + (check + SHIFTS[c][j]) % 16
                message = 0
                if old is not None:
                    magnitude = old["m2"] if edge == old["x"] else old["m1"]
                    message = -magnitude if old["sign"][edge] else magnitude
                values.append((edge, bit, posterior[bit] - message))
            strength = {edge: min(max(abs(q) - 1, 0), 15) for edge, _, q in values}
            m1 = min(strength.values())
            x = min(edge for edge in strength if strength[edge] == m1)
            m2 = min(strength[edge] for edge in strength if edge != x)
            parity = 0
            for _, _, q in values:
                parity ^= q < 0
            signs = {}
            for edge, bit, q in values:
                signs[edge] = parity ^ (q < 0)
                magnitude = m2 if edge == x else m1
                message = -magnitude if signs[edge] else magnitude
                posterior[bit] = max(-63, min(63, q + message))
            stored[(row, check)] = {"m1": m1, "m2": m2, "x": x, "sign": signs}

    def satisfied(row, hard):
        for check in range(16):
            parity = 0
            for _, c, j, position in edges(row):
                parity ^= hard[128 * position + 16 * j + (check + SHIFTS[c][j]) % 16]
            if parity:
                return False
        return True

    output = [0] * 5120
    flags = [False] * 40
    layers = []
    anchor, count = 0, 0
    forward, rows = True, [0, 1, 2, 3]
    while True:
        for row in rows:
            run_layer(row)
        layers += rows
        hard = [output[n] if n < 128 * anchor else int(posterior[n] < 0) for n in range(5120)]
        passed = all(satisfied(row, hard) for row in range(anchor, anchor + 3))
        if (passed and early_exit) or count == cap:
            output[128 * anchor:128 * anchor + 128] = hard[128 * anchor:128 * anchor + 128]
            flags[anchor] = not passed
            anchor, count = anchor + 1, 0
            if anchor == 40:
                return output, flags, layers
        else:
            count += 1
        if forward:
            start = 40 if rows[-1] == 41 else rows[-1] + 1
            rows = list(range(start, anchor - 1, -1))
        else:
            rows = list(range(rows[-1] + 1, min(anchor + 3, 41) + 1))
        forward = not forward


class DecoderTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.code = Code()

    def frame(self, seed, ebn0):
        source = Source(seed)
        codeword = random_codeword(self.code, source)
        return codeword, awgn_llr(codeword, sigma_from_ebn0(ebn0), source)

    def compare(self, llr, cap, early_exit):
        result = decode(self.code, llr, cap, early_exit)
        output, flags, layers = scalar_decode(llr, cap, early_exit)
        self.assertEqual(result.layers, layers)
        self.assertEqual([int(b) for b in result.hard], output)
        self.assertEqual([bool(f) for f in result.unconverged], flags)
        return result

    def test_noisy_frame_matches(self):
        result = self.compare(self.frame(11, 4.0)[1], 3, True)
        self.assertGreater(result.stalls, 10)
        self.assertTrue(result.unconverged.any())

    def test_early_exit_off_matches(self):
        self.compare(self.frame(12, 4.5)[1], 1, False)

    def test_clean_schedule(self):
        codeword, llr = self.frame(13, 7.0)
        result = self.compare(llr, 3, True)
        self.assertEqual(result.stalls, 0)
        self.assertEqual(list(result.hard), list(codeword))
        self.assertEqual(result.layers[:20], [0, 1, 2, 3, 4, 3, 2, 1, 2, 3, 4, 5, 6, 5, 4, 3,
                                              4, 5, 6, 7])
        self.assertEqual(result.layers[-14:], [36, 37, 38, 39, 40, 39, 38, 37, 38, 39, 40, 41,
                                               40, 39])
        self.assertEqual(len(result.layers), 158)

    def test_stall_schedules(self):
        # Early exit off fixes the schedule whatever the data.
        llr = self.frame(14, 7.0)[1]
        once = decode(self.code, llr, 1, False).layers
        self.assertEqual(once[:27], [0, 1, 2, 3, 4, 3, 2, 1, 0, 1, 2, 3, 4, 5, 4, 3, 2, 1,
                                     2, 3, 4, 5, 6, 5, 4, 3, 2])
        twice = decode(self.code, llr, 2, False).layers
        self.assertEqual(twice[:40], [0, 1, 2, 3, 4, 3, 2, 1, 0, 1, 2, 3, 4, 3, 2, 1, 2, 3, 4,
                                      5, 4, 3, 2, 1, 2, 3, 4, 5, 6, 5, 4, 3, 2, 3, 4, 5, 6, 5,
                                      4, 3])


if __name__ == "__main__":
    unittest.main()
