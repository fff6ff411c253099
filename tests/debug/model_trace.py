# Model side of the debug bench: write-back trace and comparison with the RTL's
import argparse
import sys

from model.frames import read_in_file, split_segments, unpack
from model.ldpc_code import POSITION_BITS, Code
from model.ldpc_decoder import decode


class Recorder:
    def __init__(self, code):
        self.code = code
        self.layers = []
        self.decisions = []

    def after_layer(self, row, anchor, posterior, messages):
        blocks = {}
        for position in self.code.positions_of_row(row):
            for block in range(8):
                word = 0
                for bit in range(16):
                    value = int(posterior[POSITION_BITS * position + 16 * block + bit])
                    word |= (value & 0x7F) << (7 * bit)
                blocks[(position, block)] = word
        self.layers.append((row, blocks))

    def after_decision(self, decision):
        self.decisions.append((decision.anchor, int(decision.passed), int(decision.retired)))


def model_run(path):
    code = Code()
    recorder = Recorder(code)
    for segment in split_segments(read_in_file(path)):
        for frame in unpack(segment):
            decode(code, frame.llr, frame.cap, frame.early_exit, observer=recorder)
    return recorder


def rtl_run(path):
    layers = {}
    decisions = []
    pushes = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "W":
                seq, row, position, block = (int(f) for f in fields[1:5])
                entry = layers.setdefault(seq, (row, {}))
                if entry[0] != row:
                    raise ValueError(f"layer {seq} has rows {entry[0]} and {row}")
                entry[1][(position, block)] = int(fields[5], 16)
            elif fields[0] == "D":
                decisions.append(tuple(int(f) for f in fields[1:4]))
            elif fields[0] == "P":
                pushes.append(int(fields[1]))
    return [layers[k] for k in sorted(layers)], decisions, pushes


def lanes(word):
    return [((word >> (7 * i)) & 0x7F) - (128 if (word >> (7 * i)) & 0x40 else 0) for i in range(16)]


def main(argv=None):
    parser = argparse.ArgumentParser(description="Compare the RTL write-back trace with the model.")
    parser.add_argument("vectors")
    parser.add_argument("rtl_trace")
    args = parser.parse_args(argv)

    model = model_run(args.vectors)
    layers, decisions, pushes = rtl_run(args.rtl_trace)
    print(f"model: {len(model.layers)} layers, {len(model.decisions)} decisions")
    print(f"rtl:   {len(layers)} layers, {len(decisions)} decisions")
    status = 0
    for seq, ((row, want), got) in enumerate(zip(model.layers, layers)):
        if got[0] != row:
            print(f"FAIL layer {seq}: rtl row {got[0]}, model row {row}")
            print("  model rows", [r for r, _ in model.layers[max(0, seq - 8):seq + 4]])
            print("  rtl rows  ", [r for r, _ in layers[max(0, seq - 8):seq + 4]])
            status = 1
            break
        bad = [key for key in want if got[1].get(key) != want[key]]
        extra = [key for key in got[1] if key not in want]
        if bad or extra:
            print(f"FAIL layer {seq} row {row}: {len(bad)} blocks differ, {len(extra)} unexpected")
            for key in bad[:4]:
                print(f"  position {key[0]} block {key[1]}")
                print(f"    model {lanes(want[key])}")
                print(f"    rtl   {lanes(got[1][key]) if key in got[1] else None}")
            status = 1
            break
    if status == 0 and len(layers) != len(model.layers):
        print("FAIL layer count differs")
        status = 1
    for k, (want, got) in enumerate(zip(model.decisions, decisions)):
        if want != got:
            print(f"FAIL decision {k}: rtl {got}, model {want}")
            status = 1
            break
    if len(pushes) > 1:
        gaps = [b - a for a, b in zip(pushes, pushes[1:])]
        print(f"retirements {len(pushes)}, cycles per position {(pushes[-1] - pushes[0]) / (len(pushes) - 1):.2f}, largest gap {max(gaps)}")
    print("PASS" if status == 0 else "FAIL")
    return status


if __name__ == "__main__":
    sys.exit(main())
