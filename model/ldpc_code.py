# Code definition, 4-cycle check and encoder
import numpy as np

Z = 16
BLOCKS = 8
POSITIONS = 40
ROWS = 42
COUPLING = 3
POSITION_BITS = BLOCKS * Z
FRAME_BITS = POSITIONS * POSITION_BITS
CHECKS = ROWS * Z

SHIFTS = (
    (6, 2, 12, 13, 2, 3, 15, 5),
    (3, 14, 1, 5, 13, 10, 15, 15),
    (9, 12, 4, 4, 1, 3, 0, 1),
)


class FourCycleError(Exception):
    pass


def bit_index(position, block, bit):
    return POSITION_BITS * position + Z * block + bit


class Code:
    def __init__(self, shifts=SHIFTS, encoder=True):
        self.shifts = tuple(tuple(int(s) % Z for s in row) for row in shifts)

        # edges of each row, in edge index order e = 8c + j
        self.row_edges = []
        self.row_index = []
        for row in range(ROWS):
            edges = []
            for c in range(COUPLING):
                position = row - c
                if 0 <= position < POSITIONS:
                    for j in range(BLOCKS):
                        edges.append((BLOCKS * c + j, c, j, position))
            self.row_edges.append(edges)
            index = np.zeros((Z, len(edges)), dtype=np.int64)
            for k, (_, c, j, position) in enumerate(edges):
                for i in range(Z):
                    index[i, k] = bit_index(position, j, (i + self.shifts[c][j]) % Z)
            self.row_index.append(index)
        self.row_edge_ids = [np.array([e for e, _, _, _ in edges]) for edges in self.row_edges]

        check_four_cycles(self)
        if encoder:
            self._build_encoder()

    def positions_of_row(self, row):
        return sorted({edge[3] for edge in self.row_edges[row]})

    def dense_matrix(self):
        matrix = np.zeros((CHECKS, FRAME_BITS), dtype=np.uint8)
        for row in range(ROWS):
            for i in range(Z):
                matrix[Z * row + i, self.row_index[row][i]] = 1
        return matrix

    def row_syndrome(self, row, hard):
        return np.bitwise_xor.reduce(hard[self.row_index[row]], axis=1)

    def syndrome(self, bits):
        bits = np.asarray(bits, dtype=np.uint8)
        return np.concatenate([self.row_syndrome(row, bits) for row in range(ROWS)])

    def is_codeword(self, bits):
        return not self.syndrome(bits).any()

    # encoder
    def _build_encoder(self):
        pivots = []
        for row in range(ROWS):
            for i in range(Z):
                vector = 0
                for column in self.row_index[row][i]:
                    vector |= 1 << int(column)
                for column, pivot_row in pivots:
                    if vector >> column & 1:
                        vector ^= pivot_row
                if vector == 0:
                    continue
                column = (vector & -vector).bit_length() - 1
                for k, (other_column, pivot_row) in enumerate(pivots):
                    if pivot_row >> column & 1:
                        pivots[k] = (other_column, pivot_row ^ vector)
                pivots.append((column, vector))
        self.rank = len(pivots)
        self.pivots = [(column, pivot_row & ~(1 << column)) for column, pivot_row in pivots]
        pivot_columns = {column for column, _ in pivots}
        self.free_columns = [n for n in range(FRAME_BITS) if n not in pivot_columns]
        self.dimension = len(self.free_columns)

    def encode(self, info_bits):
        assert len(info_bits) == self.dimension
        word = 0
        for column, bit in zip(self.free_columns, info_bits):
            if bit:
                word |= 1 << column
        for column, pivot_row in self.pivots:
            if (pivot_row & word).bit_count() & 1:
                word |= 1 << column
        bits = np.array([word >> n & 1 for n in range(FRAME_BITS)], dtype=np.uint8)
        if not self.is_codeword(bits):
            raise AssertionError("encoder produced a word with a nonzero syndrome")
        return bits


def find_four_cycle(code):
    # Brute force over every column pair of the lifted matrix: two columns that
    # share two checks close a 4-cycle.
    matrix = code.dense_matrix().astype(np.float32)
    columns = matrix.T.copy()
    chunk = 512
    for start in range(0, FRAME_BITS, chunk):
        overlap = columns[start:start + chunk] @ matrix
        for k in range(overlap.shape[0]):
            overlap[k, start + k] = 0
        if overlap.max() >= 2:
            first, second = np.argwhere(overlap >= 2)[0]
            return start + int(first), int(second), int(overlap[first, second])
    return None


def check_four_cycles(code):
    found = find_four_cycle(code)
    if found is not None:
        first, second, shared = found
        raise FourCycleError(f"4-cycle: columns {first} and {second} share {shared} checks")
    if not difference_rule_holds(code.shifts):
        raise FourCycleError("difference rule fails although no 4-cycle was found")


def difference_rule_holds(shifts):
    def column(a, b):
        return [(shifts[a][j] - shifts[b][j]) % Z for j in range(BLOCKS)]
    for a, b in ((0, 1), (0, 2), (1, 2)):
        if len(set(column(a, b))) != BLOCKS:
            return False
    return not set(column(1, 2)) & set(column(0, 1))


def main(argv=None):
    import argparse
    import sys
    parser = argparse.ArgumentParser(description="Build the code and check it for 4-cycles.")
    parser.add_argument("--zero-table", action="store_true", help="use an all-zero shift table")
    args = parser.parse_args(argv)
    shifts = ((0,) * BLOCKS,) * COUPLING if args.zero_table else SHIFTS
    try:
        code = Code(shifts)
    except FourCycleError as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1
    print(f"PASS no 4-cycle, rank {code.rank}, dimension {code.dimension}")
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
