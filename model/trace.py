# Per-layer posterior and decision dump of one frame, for RTL debugging
import argparse
import sys

from model.frames import read_in_file, split_segments, unpack
from model.ldpc_code import BLOCKS, POSITIONS, POSITION_BITS, Z, Code
from model.ldpc_decoder import decode


class Tracer:
    def __init__(self, code, out, written_only, messages):
        self.code = code
        self.out = out
        self.written_only = written_only
        self.messages = messages
        self.count = 0

    def after_layer(self, row, anchor, posterior, messages):
        out = self.out
        positions = self.code.positions_of_row(row) if self.written_only else range(POSITIONS)
        out.write(f"layer {self.count} row {row} anchor {anchor}\n")
        for position in positions:
            for block in range(BLOCKS):
                start = position * POSITION_BITS + block * Z
                values = " ".join(f"{v:3d}" for v in posterior[start:start + Z])
                out.write(f"  p {position:2d} b {block} {values}\n")
        if self.messages:
            for i in range(Z):
                signs = "".join(str(s) for s in messages.signs[row][i])
                out.write(f"  check {i:2d} m1 {messages.minimum1[row][i]:2d} "
                          f"m2 {messages.minimum2[row][i]:2d} x {messages.index[row][i]:2d} "
                          f"signs e0..23 {signs}\n")
        self.count += 1

    def after_decision(self, decision):
        rows = f"{decision.rows[0]}..{decision.rows[-1]}"
        verdict = "retire" if decision.retired else "stall"
        self.out.write(f"decision {decision.sweep} rows {rows} anchor {decision.anchor} "
                       f"passed {int(decision.passed)} extra {decision.extra_passes} {verdict}\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Dump one frame's decoding layer by layer.")
    parser.add_argument("vectors", help="an input vector file (NAME.in.hex)")
    parser.add_argument("--frame", type=int, default=0, help="frame number in the file, from 0")
    parser.add_argument("--written", action="store_true",
                        help="dump only the positions that each layer writes")
    parser.add_argument("--messages", action="store_true", help="also dump each layer's messages")
    parser.add_argument("-o", "--output", help="output file (default standard output)")
    args = parser.parse_args(argv)

    frames = [frame for segment in split_segments(read_in_file(args.vectors))
              for frame in unpack(segment)]
    if not 0 <= args.frame < len(frames):
        parser.error(f"the file has {len(frames)} frames")
    frame = frames[args.frame]

    code = Code()
    out = open(args.output, "w") if args.output else sys.stdout
    out.write(f"frame {args.frame} tag 0x{frame.tag:02x} cap {frame.cap} "
              f"early exit {int(frame.early_exit)}\n")
    out.write("posteriors are block j, bits 0 to 15 in stored order\n")
    if args.messages:
        out.write("x is the lowest edge index among ties for m1\n")
    result = decode(code, frame.llr, frame.cap, frame.early_exit,
                    observer=Tracer(code, out, args.written, args.messages))
    for position in range(POSITIONS):
        bits = result.position_bits(position)
        words = []
        for block in range(BLOCKS):
            value = sum(int(bits[Z * block + bit]) << bit for bit in range(Z))
            words.append(f"{value:04x}")
        flag = int(result.unconverged[position])
        out.write(f"output p {position:2d} unconverged {flag} {' '.join(words)}\n")
    if args.output:
        out.close()
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
