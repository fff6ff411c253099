# Code construction, 4-cycle check and encoder
import os
import random
import subprocess
import sys
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)

from model.ldpc_code import (BLOCKS, COUPLING, SHIFTS, Code, FourCycleError,  # noqa: E402
                             difference_rule_holds, find_four_cycle)


def run_check(*options):
    return subprocess.run([sys.executable, "-m", "model.ldpc_code", *options], cwd=ROOT,
                          capture_output=True, text=True)


class FourCycleTest(unittest.TestCase):
    def test_real_table_passes(self):
        run = run_check()
        self.assertEqual(run.returncode, 0, run.stderr)
        self.assertIn("PASS no 4-cycle", run.stdout)

    def test_zero_table_fails(self):
        run = run_check("--zero-table")
        self.assertEqual(run.returncode, 1)
        self.assertIn("FAIL 4-cycle", run.stderr)
        with self.assertRaises(FourCycleError):
            Code(((0,) * BLOCKS,) * COUPLING, encoder=False)

    def test_one_changed_shift_fails(self):
        # S[0][1] = 3 repeats the (0, 1) difference of block 0
        shifts = [list(row) for row in SHIFTS]
        shifts[0][1] = 3
        self.assertFalse(difference_rule_holds(shifts))
        with self.assertRaises(FourCycleError):
            Code(shifts, encoder=False)

    def test_rule_agrees_with_brute_force(self):
        # Tables that keep the rule come from the real one by a per-block
        # offset and a block permutation, which leave every difference as it is.
        source = random.Random(3)
        for _ in range(3):
            order = list(range(BLOCKS))
            source.shuffle(order)
            offsets = [source.randrange(16) for _ in range(BLOCKS)]
            shifts = [[(row[j] + offsets[j]) % 16 for j in order] for row in SHIFTS]
            self.assertTrue(difference_rule_holds(shifts))
            self.assertIsNone(find_four_cycle(rebuild(shifts)))
        for _ in range(3):
            shifts = [[source.randrange(16) for _ in range(BLOCKS)] for _ in range(COUPLING)]
            self.assertFalse(difference_rule_holds(shifts))
            self.assertIsNotNone(find_four_cycle(rebuild(shifts)))

def rebuild(shifts):
    # Bypass the check in the constructor to look at a bad table's graph.
    import model.ldpc_code as ldpc_code
    saved = ldpc_code.check_four_cycles
    ldpc_code.check_four_cycles = lambda code: None
    try:
        return Code(shifts, encoder=False)
    finally:
        ldpc_code.check_four_cycles = saved

class EncoderTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.code = Code()

    def test_dimension(self):
        self.assertEqual(self.code.rank, 670)
        self.assertEqual(self.code.dimension, 5120 - 670)

    def test_codewords(self):
        source = random.Random(5)
        for _ in range(3):
            word = self.code.encode([source.getrandbits(1) for _ in range(self.code.dimension)])
            self.assertTrue(self.code.is_codeword(word))
            word[source.randrange(len(word))] ^= 1
            self.assertFalse(self.code.is_codeword(word))

    def test_row_degrees(self):
        degrees = [len(edges) for edges in self.code.row_edges]
        self.assertEqual(degrees[:2] + degrees[-2:], [8, 16, 16, 8])
        self.assertTrue(all(d == 24 for d in degrees[2:-2]))
        self.assertTrue((self.code.dense_matrix().sum(axis=0) == 3).all())

    def test_circulant_direction(self):
        # check i of row r reads bit (i + S[c][j]) mod 16
        matrix = self.code.dense_matrix()
        row, c, j, i = 5, 1, 2, 7
        column = 128 * (row - c) + 16 * j + (i + SHIFTS[c][j]) % 16
        self.assertEqual(matrix[16 * row + i, column], 1)
        self.assertEqual(int(matrix[16 * row + i, 128 * (row - c) + 16 * j:][:16].sum()), 1)

if __name__ == "__main__":
    unittest.main()
