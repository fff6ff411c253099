#!/usr/bin/env python3
"""The basis of the SRAMs' derates in constraints/common.sdc.

The SRAMs have a typical view only. The constraints scale its delays and
timing checks by how the kit's own flip-flops change from TT to SS and FF.
This script reads the sequential Liberty of the platform (PLATFORM_DIR, or
--lib-dir) in LVT, RVT and SLVT at TT, SS and FF, takes the D flip-flops
with a high-active clock (DFFHQN*, DFFHQx4, SDFH*), and prints for each
flavour the ratios of the SS and FF tables to the TT table, entry by entry:

- clock-to-output (the rising_edge arcs' cell_rise and cell_fall);
- setup and hold of D on CLK (setup_rising and hold_rising, rise and fall
  constraints).

Entries whose TT value is 5 ps or less are left out, since a ratio of near
zero values says nothing. 'first' is the entry at the tables' smallest slews
(5 ps on both indices). The last lines give the ranges over the three
flavours that the constraints' comments quote. It exits 1 when a file or an
arc is missing.

    python3 scripts/sram_derate_basis.py
"""
import argparse
import os
import re
import statistics
import sys

FLAVOURS = ("LVT", "RVT", "SLVT")
CORNERS = ("TT", "SS", "FF")
CELLS = re.compile(r"(DFFHQN|DFFHQx4|SDFH)")
KINDS = {
    "rising_edge": ("cell_rise", "cell_fall"),
    "setup_rising": ("rise_constraint", "fall_constraint"),
    "hold_rising": ("rise_constraint", "fall_constraint"),
}
MIN_TT_PS = 5.0


def read_arcs(path):
    """{(cell, pin, timing_type, table): [values]} of the chosen cells' arcs to CLK."""
    text = open(path).read()
    cells = [(m.group(1), m.end()) for m in re.finditer(r"\n  cell \((\w+)\) \{", text)]
    arcs = {}
    for index, (cell, start) in enumerate(cells):
        if not CELLS.match(cell):
            continue
        end = cells[index + 1][1] if index + 1 < len(cells) else len(text)
        body = text[start:end]
        pins = [(m.group(1), m.start()) for m in re.finditer(r"\n    pin \((\w+)\)", body)]
        for number, (pin, pin_start) in enumerate(pins):
            pin_end = pins[number + 1][1] if number + 1 < len(pins) else len(body)
            for timing in re.finditer(r"timing \(\) \{(.*?)\n      \}", body[pin_start:pin_end], re.S):
                block = timing.group(1)
                related = re.search(r'related_pin : "(\w+)"', block)
                kind = re.search(r"timing_type : (\w+)", block)
                if not related or related.group(1) != "CLK" or not kind or kind.group(1) not in KINDS:
                    continue
                if kind.group(1) != "rising_edge" and pin != "D":
                    continue
                for table in KINDS[kind.group(1)]:
                    found = re.search(table + r" \(\w+\) \{(.*?)\}", block, re.S)
                    if not found:
                        continue
                    values = re.search(r"values \((.*?)\);", found.group(1), re.S).group(1)
                    numbers = [float(x) for x in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", values)]
                    arcs[(cell, pin, kind.group(1), table)] = numbers
    return arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    parser.add_argument("--lib-dir", default=os.path.join(platform, "lib", "NLDM"))
    args = parser.parse_args()

    totals = {}
    print(f"{'flavour':8}{'arc':14}{'corner':7}{'first':>14}{'all entries':>14}{'median':>8}{'n':>6}")
    for flavour in FLAVOURS:
        libs = {}
        for corner in CORNERS:
            path = os.path.join(args.lib_dir, f"asap7sc7p5t_SEQ_{flavour}_{corner}_nldm_220123.lib")
            if not os.path.exists(path):
                print(f"missing: {path}", file=sys.stderr)
                return 1
            libs[corner] = read_arcs(path)
        if not libs["TT"]:
            print(f"no flip-flop arcs in {flavour} TT", file=sys.stderr)
            return 1
        for kind in KINDS:
            for corner in ("SS", "FF"):
                first, entries = [], []
                for key, typical in libs["TT"].items():
                    if key[2] != kind:
                        continue
                    other = libs[corner].get(key)
                    if other is None or len(other) != len(typical):
                        print(f"{flavour} {corner}: no arc {key}", file=sys.stderr)
                        return 1
                    if typical[0] > MIN_TT_PS:
                        first.append(other[0] / typical[0])
                    entries += [o / t for o, t in zip(other, typical) if t > MIN_TT_PS]
                if not first or not entries:
                    print(f"{flavour} {kind} {corner}: no entries", file=sys.stderr)
                    return 1
                median = statistics.median(entries)
                totals.setdefault((kind, corner), []).append((min(first), max(first), min(entries), max(entries), median))
                print(f"{flavour:8}{kind:14}{corner + '/TT':7}{min(first):7.2f}..{max(first):<5.2f}"
                      f"{min(entries):7.2f}..{max(entries):<5.2f}{median:8.2f}{len(entries):6d}")
    print()
    print("over the three flavours:")
    for (kind, corner), rows in totals.items():
        print(f"  {kind:14}{corner}/TT: first {min(r[0] for r in rows):.2f} to {max(r[1] for r in rows):.2f},"
              f" all entries {min(r[2] for r in rows):.2f} to {max(r[3] for r in rows):.2f},"
              f" medians {min(r[4] for r in rows):.2f} to {max(r[4] for r in rows):.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
