#!/usr/bin/env python3
"""Port slacks of the views' read-back against a sign-off report of the same layout, by port group."""

import argparse
import hashlib
import json
import math
import re
import sys
import tomllib
from pathlib import Path


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def merge(worst, group, side, value):
    key = (group, side)
    if key not in worst or value < worst[key]:
        worst[key] = value


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise ValueError(f"{where}: {text!r} is not a number")
    if not math.isfinite(value):
        raise ValueError(f"{where}: {text!r} is not a finite number")
    return value


def signoff_slacks(table):
    """Worst setup and hold slack in ps by port group, as sign-off's timer listed its endpoints."""
    rows = [line.rstrip("\n").split("\t") for line in table.open()]
    ports = {row[1] for row in rows if row[0] == "port" and len(row) > 2}
    if not ports:
        raise ValueError(f"{table}: no port rows")
    if not rows or rows[-1] != ["end"]:
        raise ValueError(f"{table}: the table does not end")
    worst = {}
    slack_rows = 0
    for index, row in enumerate(rows, 1):
        if row[0] != "slack":
            continue
        if len(row) != 7 or row[1] not in ("max", "min") or row[3] not in ("0", "1"):
            raise ValueError(f"{table}:{index}: unparsed slack row {row}")
        slack_rows += 1
        _, side, _, at_port, slack, end, start = row
        port = end if at_port == "1" else start
        if port not in ports or port == "clk":
            continue
        merge(worst, group_of(port), "setup" if side == "max" else "hold",
              number(slack, f"{table}:{index}") * 1000.0)
    if not slack_rows:
        raise ValueError(f"{table}: no slack rows")
    return worst, {group_of(port) for port in ports if port != "clk"}


def views_slacks(table):
    worst = {}
    groups = set()
    for index, line in enumerate(table.open(), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 4:
            raise ValueError(f"{table}:{index}: unparsed line {line!r}")
        port, _, setup, hold = fields
        groups.add(group_of(port))
        for side, text in (("setup", setup), ("hold", hold)):
            if text != "INF":
                merge(worst, group_of(port), side, number(text, f"{table}:{index}"))
    if not groups:
        raise ValueError(f"{table}: no ports")
    return worst, groups


def layout_of(report, definition, config):
    """The sign-off run must be the configuration's, on the same final DEF as the views."""
    settings = tomllib.loads(config.read_text())
    name = settings.get("name", config.stem)
    if report.get("name") != name:
        raise ValueError(f"sign-off's report is of {report.get('name')}, not of {name} ({config})")
    judged = settings["files"]["def"]
    if judged not in report["inputs"]:
        raise ValueError(f"sign-off's report does not list {judged}, the final DEF of {config}")
    return report["inputs"][judged] == hashlib.sha256(definition.read_bytes()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", required=True, type=Path, help="the read-back's folder with its port tables")
    parser.add_argument("--signoff", required=True, type=Path, help="a sign-off run's folder with report.json")
    parser.add_argument("--def", dest="definition", required=True, type=Path, help="the views' final DEF")
    parser.add_argument("--config", required=True, type=Path, help="the sign-off configuration of that run")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--tolerance", type=float, default=2.0, help="ps")
    args = parser.parse_args()

    failed = 0
    try:
        report = json.loads((args.signoff / "report.json").read_text())
        same = layout_of(report, args.definition, args.config)
        slack_items = {item["name"]: item for item in report["checks"]["slack"]["items"]}
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL sign-off's report in {args.signoff}: {error}")
        print("== done")
        return 1
    print(f"sign-off report {args.signoff}: verdict {report.get('verdict')}, version {report.get('version')}")
    if not same:
        print(f"FAIL sign-off's report in {args.signoff} is of another layout than {args.definition}")
        failed += 1

    for corner in args.corners:
        try:
            for role in ("setup", "hold"):
                if f"{role}/{args.mode}/{corner}" not in slack_items:
                    raise ValueError(f"its slack check has no item {role}/{args.mode}/{corner}")
            signed, signed_groups = signoff_slacks(args.signoff / "timing" / args.mode / corner / "sta.tsv")
            read, read_groups = views_slacks(args.check / f"ports_sta_driven_{args.mode}_{corner}.tsv")
        except (OSError, ValueError) as error:
            print(f"FAIL ports {args.mode} {corner}: {error}")
            failed += 1
            continue

        print(f"== {args.mode} {corner}: worst slack in ps by port group, views and sign-off")
        print(f"{'ports':<18} {'setup':>9} {'sign-off':>9} {'diff':>6} {'hold':>9} {'sign-off':>9} {'diff':>6}")
        worst_difference = {"setup": 0.0, "hold": 0.0}
        faults = []
        for group in sorted(signed_groups | read_groups):
            line = f"{group:<18}"
            for side in ("setup", "hold"):
                ours = read.get((group, side))
                theirs = signed.get((group, side))
                if ours is None and theirs is None:
                    line += f" {'none':>9} {'none':>9} {'':>6}"
                    continue
                if ours is None or theirs is None:
                    faults.append(f"{group} {side} in one report only")
                    line += f" {'none' if ours is None else f'{ours:+.1f}':>9} {'none' if theirs is None else f'{theirs:+.1f}':>9} {'?':>6}"
                    continue
                difference = ours - theirs
                worst_difference[side] = max(worst_difference[side], abs(difference))
                if abs(difference) > args.tolerance:
                    faults.append(f"{group} {side} {difference:+.1f}")
                if ours < 0 or theirs < 0:
                    faults.append(f"{group} {side} negative")
                line += f" {ours:+9.1f} {theirs:+9.1f} {difference:+6.1f}"
            print(line)
        listed = ", ".join(faults[:10]) + (f" and {len(faults) - 10} more" if len(faults) > 10 else "")
        verdict = "FAIL" if faults else "PASS"
        failed += bool(faults)
        print(f"{verdict} ports {args.mode} {corner} against sign-off: {len(signed_groups | read_groups)} groups, "
              f"worst difference {worst_difference['setup']:.1f} ps setup, {worst_difference['hold']:.1f} ps hold "
              f"(tolerance {args.tolerance:g} ps, no slack below 0){'; ' + listed if listed else ''}")
    print("== done")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
