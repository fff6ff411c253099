#!/usr/bin/env python3
"""Each layout check must pass on the built DEFs and fail on a copy spoilt for it."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
WORK = ROOT / "build/tests/checks"
STAGE_FILES = {"floorplan": "1_floorplan.def", "global": "2_2_global.def", "placed": "2_3_place.def"}


def die_rectangle(text):
    return re.sub(r"^DIEAREA .*;$", lambda m: "DIEAREA ( 0 0 ) ( %s %s ) ;" % bounds(m.group(0)), text, count=1, flags=re.M)


def bounds(line):
    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
    return max(numbers[0::2]), max(numbers[1::2])


def die_larger(text):
    def scale(match):
        return re.sub(r"\d+", lambda number: str(int(number.group(0)) * 6 // 5), match.group(0))
    return re.sub(r"^DIEAREA .*;$", scale, text, count=1, flags=re.M)


def sram_turned(text):
    return re.sub(r"(fakeregfile_128x64 \+ FIXED \( \d+ \d+ \)) FN", r"\1 N", text, count=1)


def pin_moved(text):
    return re.sub(r"(- in_data\[0\] \+ NET .*?\+ (?:FIXED|PLACED) \( )(\d+) (\d+)", r"\g<1>\2 20000", text, count=1, flags=re.S)


def pin_on_m8(text):
    return re.sub(r"(- in_data\[0\] \+ NET .*?\+ LAYER )M4", r"\1M8", text, count=1, flags=re.S)


def cell_in_notch(text):
    x, y = bounds(re.search(r"^DIEAREA .*;$", text, re.M).group(0))
    return re.sub(r"(- \S+ (?!TAPCELL)\w+_ASAP7_75t_\w+ \+ (?:SOURCE \w+ \+ )?PLACED \( )\d+ \d+",
                  lambda m: f"{m.group(1)}{x * 3 // 4} {y * 3 // 4}", text, count=1)


def all_slvt(text):
    head, rest = text.split("\nCOMPONENTS ", 1)
    body, tail = rest.split("\nEND COMPONENTS", 1)
    body = re.sub(r"_ASAP7_75t_[LR] ", "_ASAP7_75t_SL ", body)
    return head + "\nCOMPONENTS " + body + "\nEND COMPONENTS" + tail


def chain_cut(text):
    head, rest = text.split("\nNETS ", 1)
    rest = re.sub(r" \( \S+ SI \)", "", rest, count=1)
    return head + "\nNETS " + rest


def capture_far(text):
    return re.sub(r"(- u_post_rf\.g_read\\\[0\\\]\.captured\\\[0\\\]\S* \w+ \+ (?:SOURCE \w+ \+ )?PLACED \( )\d+ \d+",
                  r"\g<1>3000 3000", text, count=1)


def spare_removed(text):
    found = re.search(r"^\s*- (spare_\d+_\w+) \w+ \+ FIXED .*;\n", text, re.M)
    if not found:
        return text
    text = text.replace(found.group(0), "", 1)
    text = re.sub(r"^COMPONENTS (\d+) ;", lambda m: f"COMPONENTS {int(m.group(1)) - 1} ;", text, count=1, flags=re.M)
    return re.sub(r" \( " + found.group(1) + r" \w+ \)", "", text)


def spare_unfixed(text):
    return re.sub(r"^(\s*- spare_\d+_\w+ \w+ \+ )FIXED", r"\1PLACED", text, count=1, flags=re.M)


CASES = [
    ("floorplan", "outline", die_rectangle),
    ("floorplan", "utilization", die_larger),
    ("floorplan", "macros", sram_turned),
    ("floorplan", "pins", pin_moved),
    ("floorplan", "layers", pin_on_m8),
    ("placed", "keepouts", cell_in_notch),
    ("placed", "slvt", all_slvt),
    ("placed", "chains", chain_cut),
    ("global", "rf_wire", capture_far),
    ("placed", "spares", spare_removed),
    ("placed", "spares", spare_unfixed),
]


def run(stage, path, report, flow):
    command = [sys.executable, str(ROOT / "scripts/check_targets.py"), "--only", stage, f"--{stage}", str(path), "--report", str(report),
               "--spares", str(flow / "reports/spares.tsv")]
    subprocess.run(command, capture_output=True, text=True, timeout=1500)
    return report.read_text().splitlines() if report.is_file() else []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", default=str(ROOT / "build/flow"), help="the flow's results folder")
    flow = Path(parser.parse_args().flow).resolve()
    defs = {stage: flow / name for stage, name in STAGE_FILES.items()}
    WORK.mkdir(parents=True, exist_ok=True)
    passed = failed = 0
    for stage, path in defs.items():
        if not path.is_file():
            print(f"FAIL {stage}: no DEF at {path}; build it with make place")
            failed += 1
            continue
        lines = run(stage, path, WORK / f"{stage}_good.txt", flow)
        if lines and not any(line.startswith("FAIL") for line in lines):
            print(f"PASS {stage}: the built DEF passes {len(lines)} checks")
            passed += 1
        else:
            print(f"FAIL {stage}: the built DEF does not pass: " + "; ".join(line for line in lines if line.startswith("FAIL")))
            failed += 1
    for stage, check, spoil in CASES:
        source = defs[stage]
        if not source.is_file():
            print(f"FAIL {check}: no {stage} DEF to spoil")
            failed += 1
            continue
        text = source.read_text()
        bad = spoil(text)
        if bad == text:
            print(f"FAIL {check}: the spoiling changed nothing")
            failed += 1
            continue
        path = WORK / f"{check}_{spoil.__name__}.def"
        path.write_text(bad)
        lines = run(stage, path, WORK / f"{check}_{spoil.__name__}.txt", flow)
        caught = [line for line in lines if line.startswith(f"FAIL {stage} {check}:")]
        if caught:
            print(f"PASS {check}: caught, {caught[0]}")
            passed += 1
        else:
            print(f"FAIL {check}: not caught on {path}")
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
