# Layered offset min-sum window decoder, bit-exact
from dataclasses import dataclass, field

import numpy as np

from model.ldpc_code import BLOCKS, COUPLING, FRAME_BITS, POSITION_BITS, POSITIONS, ROWS, Z

LLR_MIN, LLR_MAX = -16, 15
POSTERIOR_LIMIT = 63
MAGNITUDE_MAX = 15
EDGES = COUPLING * BLOCKS
DEFAULT_CAP = 3
DEFAULT_EARLY_EXIT = True

FORWARD = "forward"
BACKWARD = "backward"


@dataclass
class Decision:
    sweep: str
    rows: list
    anchor: int
    passed: bool
    retired: bool
    extra_passes: int


@dataclass
class Result:
    hard: np.ndarray
    unconverged: np.ndarray
    extra_passes: np.ndarray
    layers: list = field(default_factory=list)
    decisions: list = field(default_factory=list)

    @property
    def stalls(self):
        return sum(1 for decision in self.decisions if not decision.retired)

    def position_bits(self, position):
        return self.hard[position * POSITION_BITS:(position + 1) * POSITION_BITS]


class Messages:
    # Zero messages stand for an empty row slot, so R_old is 0 before a row's
    # first layer.
    def __init__(self):
        self.minimum1 = np.zeros((ROWS, Z), dtype=np.int64)
        self.minimum2 = np.zeros((ROWS, Z), dtype=np.int64)
        self.index = np.zeros((ROWS, Z), dtype=np.int64)
        self.signs = np.zeros((ROWS, Z, EDGES), dtype=np.int64)

    def old(self, row, edge_ids):
        magnitude = np.where(edge_ids[None, :] == self.index[row][:, None],
                             self.minimum2[row][:, None], self.minimum1[row][:, None])
        return np.where(self.signs[row][:, edge_ids] == 1, -magnitude, magnitude)


def layer(code, posterior, messages, row):
    index = code.row_index[row]
    edge_ids = code.row_edge_ids[row]

    extrinsic = posterior[index] - messages.old(row, edge_ids)
    negative = (extrinsic < 0).astype(np.int64)
    magnitude = np.clip(np.abs(extrinsic) - 1, 0, MAGNITUDE_MAX)

    # lowest edge index wins a tie for m1
    smallest = np.argmin(magnitude, axis=1)
    minimum1 = magnitude[np.arange(Z), smallest]
    minimum2 = np.partition(magnitude, 1, axis=1)[:, 1]
    parity = np.bitwise_xor.reduce(negative, axis=1)

    new_sign = parity[:, None] ^ negative
    new_magnitude = np.where(np.arange(len(edge_ids))[None, :] == smallest[:, None],
                             minimum2[:, None], minimum1[:, None])
    message = np.where(new_sign == 1, -new_magnitude, new_magnitude)
    posterior[index] = np.clip(extrinsic + message, -POSTERIOR_LIMIT, POSTERIOR_LIMIT)

    messages.minimum1[row] = minimum1
    messages.minimum2[row] = minimum2
    messages.index[row] = edge_ids[smallest]
    messages.signs[row][:, edge_ids] = new_sign


def anchor_passes(code, hard, anchor):
    return all(not code.row_syndrome(row, hard).any() for row in (anchor, anchor + 1, anchor + 2))


def llr_to_posterior(llr):
    llr = np.asarray(llr, dtype=np.int64).reshape(FRAME_BITS)
    if llr.min() < LLR_MIN or llr.max() > LLR_MAX:
        raise ValueError("LLR outside the 5-bit range")
    return llr.copy()


def decode(code, llr, cap=DEFAULT_CAP, early_exit=DEFAULT_EARLY_EXIT, observer=None):
    if not 0 <= cap <= 3:
        raise ValueError("cap must be 0 to 3")
    posterior = llr_to_posterior(llr)
    messages = Messages()
    frozen = np.zeros(FRAME_BITS, dtype=np.uint8)
    result = Result(hard=frozen, unconverged=np.zeros(POSITIONS, dtype=bool),
                    extra_passes=np.zeros(POSITIONS, dtype=np.int64))

    anchor = 0
    count = 0
    sweep = FORWARD
    rows = list(range(0, 4))
    while True:
        for row in rows:
            layer(code, posterior, messages, row)
            result.layers.append(row)
            if observer is not None:
                observer.after_layer(row, anchor, posterior, messages)

        # decision on the hard decisions after the sweep's last write-back
        hard = (posterior < 0).astype(np.uint8)
        hard[:anchor * POSITION_BITS] = frozen[:anchor * POSITION_BITS]
        passed = anchor_passes(code, hard, anchor)
        retired = (passed and early_exit) or count >= cap
        result.decisions.append(Decision(sweep, rows, anchor, passed, retired, count))
        if observer is not None:
            observer.after_decision(result.decisions[-1])
        if retired:
            span = slice(anchor * POSITION_BITS, (anchor + 1) * POSITION_BITS)
            frozen[span] = hard[span]
            result.unconverged[anchor] = not passed
            result.extra_passes[anchor] = count
            anchor += 1
            count = 0
            if anchor == POSITIONS:
                return result
        else:
            count += 1

        # next sweep
        if sweep == FORWARD:
            top = rows[-1]
            start = ROWS - 2 if top == ROWS - 1 else top + 1
            rows = list(range(start, anchor - 1, -1))
            sweep = BACKWARD
        else:
            bottom = rows[-1]
            rows = list(range(bottom + 1, min(anchor + 3, ROWS - 1) + 1))
            sweep = FORWARD
