#!/usr/bin/env python3
"""Shapes and nets that a metal-only change altered, from the base and changed DEFs."""

import argparse
import collections
import gzip
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def via_layers(lef_paths, def_text):
    """Cut layer of each via that the DEFs can name."""
    layers = {}
    for path in lef_paths:
        text = read_text(path)
        for match in re.finditer(r"^VIA (\S+)(.*?)^END \1", text, re.S | re.M):
            cuts = re.findall(r"LAYER (V\d+)", match.group(2))
            if cuts:
                layers[match.group(1)] = cuts[0]
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", def_text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            if not name:
                continue
            cut = re.search(r"\+ (?:RECT|POLYGON) (V\d+)", entry) or re.search(r"\+ LAYERS \S+ (V\d+)", entry)
            if cut:
                layers[name.group(1)] = cut.group(1)
    return layers


def section(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        sys.exit(f"FAIL eco_diff: no {name} section")
    return match.group(1)


def entries(body):
    """Each '- name ... ;' entry of a DEF section, by name."""
    result = {}
    for entry in re.split(r"\n\s*- ", "\n" + body):
        entry = entry.strip()
        if not entry:
            continue
        if not entry.endswith(";"):
            sys.exit(f"FAIL eco_diff: unterminated entry {entry[:60]}")
        name = entry.split(None, 1)[0]
        result[name] = entry
    return result


POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


def shapes(entry, cuts):
    """The routed shapes of one net entry as (layer, description) pairs."""
    routing = re.split(r"\+ (?:ROUTED|FIXED|COVER)\b", entry, maxsplit=1)
    if len(routing) < 2:
        return [], entry
    connections = routing[0]
    result = []
    for segment in re.split(r"\bNEW\b", routing[1]):
        tokens = segment.replace(";", " ").split()
        if not tokens:
            continue
        layer = tokens[0]
        text = " ".join(tokens[1:])
        points = []
        x = y = None
        for match in POINT.finditer(text):
            mx, my = match.group(1), match.group(2)
            x = x if mx == "*" else int(mx)
            y = y if my == "*" else int(my)
            points.append((x, y))
        rect = re.search(r"RECT\s*\(([^)]*)\)", text)
        tail = POINT.sub(" ", re.sub(r"RECT\s*\([^)]*\)", " ", text)).split()
        vias = [token for token in tail if token in cuts]
        if rect:
            result.append((layer, ("rect", points[0] if points else None, tuple(rect.group(1).split()))))
        elif len(points) >= 2:
            for start, end in zip(points, points[1:]):
                result.append((layer, ("wire", start, end)))
        for via in vias:
            result.append((cuts[via], ("via", via, points[-1] if points else None)))
    return result, connections


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF with the vias")
    parser.add_argument("--touched", required=True, help="nets that the change connects, one a line")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    base_text = read_text(args.base)
    changed_text = read_text(args.changed)
    cuts = via_layers(args.lef, base_text)
    cuts.update(via_layers([], changed_text))
    touched = set(line.strip() for line in open(args.touched) if line.strip())

    lines = []
    failed = []

    for name in ("COMPONENTS", "SPECIALNETS", "PINS"):
        if section(base_text, name) != section(changed_text, name):
            base_entries = entries(section(base_text, name))
            changed_entries = entries(section(changed_text, name))
            differing = sorted(key for key in set(base_entries) | set(changed_entries)
                               if base_entries.get(key) != changed_entries.get(key))
            lines.append(f"{name}: {len(differing)} entries differ, e.g. {differing[:5]}")
            failed.append(name)
        else:
            lines.append(f"{name}: unchanged")
    for name in ("DIEAREA", "ROW"):
        base_lines = [line for line in base_text.splitlines() if line.startswith(name)]
        changed_lines = [line for line in changed_text.splitlines() if line.startswith(name)]
        lines.append(f"{name}: {'unchanged' if base_lines == changed_lines else 'changed'}")
        if base_lines != changed_lines:
            failed.append(name)

    base_nets = entries(section(base_text, "NETS"))
    changed_nets = entries(section(changed_text, "NETS"))
    added = collections.Counter()
    removed = collections.Counter()
    rerouted = []
    reconnected = []
    for name in sorted(set(base_nets) | set(changed_nets)):
        before = base_nets.get(name, "")
        after = changed_nets.get(name, "")
        if before == after:
            continue
        before_shapes, before_pins = shapes(before, cuts) if before else ([], "")
        after_shapes, after_pins = shapes(after, cuts) if after else ([], "")
        if sorted(before_pins.split()) != sorted(after_pins.split()):
            reconnected.append(name)
        gone = collections.Counter(before_shapes) - collections.Counter(after_shapes)
        new = collections.Counter(after_shapes) - collections.Counter(before_shapes)
        if gone or new:
            rerouted.append(name)
        for (layer, _shape), count in gone.items():
            removed[layer] += count
        for (layer, _shape), count in new.items():
            added[layer] += count

    untouched = sorted(set(rerouted) - touched)
    lines.append(f"nets touched: {len(touched)}")
    lines.append(f"nets reconnected: {len(reconnected)}")
    lines.append(f"nets rerouted: {len(rerouted)}, of them untouched: {len(untouched)}")
    for name in untouched[:40]:
        lines.append(f"  untouched but rerouted: {name}")
    if set(reconnected) - touched:
        failed.append("reconnected nets outside the touched list")
        lines.append(f"  reconnected, not in the touched list: {sorted(set(reconnected) - touched)[:10]}")
    lines.append("shapes by layer (removed, added):")
    for layer in sorted(set(added) | set(removed), key=lambda name: (int(name[1:]), name[0] == "V")):
        lines.append(f"  {layer:4} {removed[layer]:6} {added[layer]:6}")
    if untouched:
        failed.append("untouched nets rerouted")
    lines.append(("FAIL eco_diff: " + ", ".join(failed)) if failed else "PASS eco_diff")

    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
