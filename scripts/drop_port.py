#!/usr/bin/env python3
"""Writes a flat netlist with one output port turned into an inner wire: drop_port.py PORT NETLIST > COPY.

With --registers CHANGE RECORD, each spare flip-flop that a metal-only change
made into a register (CHANGE: instance and RTL register, tab-separated) takes
the name that synthesis gave that register (RECORD, the register record), so
that equivalence pairs it with the RTL by name.
"""

import argparse
import re
import sys


def synthesized_names(change_path, record_path):
    record = {}
    for line in open(record_path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) >= 3:
            record[fields[0]] = fields[2]
    names = {}
    lines = open(change_path).read().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "register"]:
        sys.exit(f"{change_path}: no header 'instance register'")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 2:
            sys.exit(f"{change_path}: unparsed line '{line}'")
        instance, register = fields
        if register not in record:
            sys.exit(f"{record_path}: no register {register}")
        names[instance] = record[register]
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--registers", nargs=2, metavar=("CHANGE", "RECORD"))
    parser.add_argument("port")
    parser.add_argument("netlist")
    args = parser.parse_args()
    port, path = args.port, args.netlist
    text = open(path).read()
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"{path}: no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"{path}: no port {port}")
    names.remove(port)
    text = text[:header.start(1)] + ", ".join(names) + text[header.end(1):]
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    if not declaration.search(text):
        sys.exit(f"{path}: no output declaration of {port}")
    wire = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;", re.M)
    text = declaration.sub("" if wire.search(text) else r"\1wire\2" + port + ";", text, count=1)
    if args.registers:
        for instance, name in synthesized_names(*args.registers).items():
            cell = re.compile(r"^(\s*\S+\s+)" + re.escape(instance) + r"(\s*\()", re.M)
            if len(cell.findall(text)) != 1:
                sys.exit(f"{path}: instance {instance} not found once")
            text = cell.sub(lambda match: match.group(1) + "\\" + name + " " + match.group(2), text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
