#!/usr/bin/env python3
"""Traces the scan chains of a chiusi_ldpc netlist and judges the scan shift simulation."""

import argparse
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAINS = 32
CHAIN_LIMIT = 350
SCAN_CELL = re.compile(r"^SDFH")
CLOCK_GATE = re.compile(r"^ICG")
NON_INVERTING = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTING = re.compile(r"^(INV|CKINV)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SPARE = "spare_"
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}


def base(cell):
    return re.sub(r"_ASAP7_75t_\w+$", "", cell)


def plain(name):
    """An instance or net name without Verilog or DEF escapes."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


class Netlist:
    def __init__(self, path, outputs):
        text = Path(path).read_text()
        self.text = text
        self.instances = {}
        self.drivers = {}
        self.ports = {}
        header = re.search(r"\bmodule\s+(\w+)", text)
        if not header:
            raise ValueError(f"{path}: no module")
        self.top = header.group(1)
        for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            for name in names.split(","):
                name = name.strip()
                if width:
                    high, low = (int(value) for value in width[1:-1].split(":"))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                else:
                    self.ports[name] = direction
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = ("port", port, None)
        statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
        connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
        for cell, name, body in statement.findall(text):
            if cell in KEYWORDS:
                continue
            name = plain(name)
            pins = {pin: plain(net) for pin, net in connection.findall(body)}
            self.instances[name] = (cell, pins)
            for pin, net in pins.items():
                if pin in outputs.get(base(cell), ()) and net:
                    if net in self.drivers:
                        raise ValueError(f"{path}: net {net} has two drivers")
                    self.drivers[net] = ("cell", name, pin)
        for target, source in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
            self.drivers[plain(target)] = ("assign", plain(source), None)

    def back(self, net, limit=64):
        """Walks back from a net through buffers and inverters. Gives the
        instance or port that starts the walk, its kind and the inversions."""
        inversions = 0
        for _ in range(limit):
            driver = self.drivers.get(net)
            if driver is None:
                return "open", net, inversions
            kind, name, pin = driver
            if kind == "port":
                return "port", name, inversions
            if kind == "assign":
                net = name
                continue
            cell, pins = self.instances[name]
            if NON_INVERTING.match(base(cell)) or INVERTING.match(base(cell)):
                inversions += bool(INVERTING.match(base(cell)))
                net = pins.get("A", "")
                continue
            if SCAN_CELL.match(base(cell)) and pin == "QN":
                return "flop", name, inversions
            return "cell", name, inversions
        return "loop", net, inversions

    def clock_root(self, net, limit=64):
        """Walks back from a clock pin's net through buffers, inverters and
        clock gates. Gives the port or cell where the walk stops."""
        for _ in range(limit):
            kind, name, _ = self.back(net)
            if kind != "cell":
                return kind, name
            cell, pins = self.instances[name]
            if not CLOCK_GATE.match(base(cell)):
                return kind, name
            net = pins.get("CLK", "")
        return "loop", net


def kit_outputs(model_dir):
    outputs = {}
    for path in sorted(Path(model_dir).glob("asap7sc7p5t_*.v")):
        module = None
        for line in path.read_text().splitlines():
            found = re.match(r"\s*module\s+(\w+)", line)
            if found:
                module = base(found.group(1))
                outputs.setdefault(module, set())
                continue
            found = re.match(r"\s*output\s+([^;]+);", line)
            if found and module:
                outputs[module].update(name.strip() for name in found.group(1).split(","))
    return outputs


def read_table(path, header):
    """Rows of a tab-separated list that must start with the given header."""
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0] != "\t".join(header):
        raise ValueError(f"{path} does not start with the header '{' '.join(header)}'")
    rows = []
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(header) or not fields[1]:
            raise ValueError(f"{path}: unparsed line '{line}'")
        rows.append(fields)
    return rows


def read_stitch(path):
    chains = {}
    for chain, position, name in read_table(path, ("chain", "position", "instance")):
        if not (chain.isdigit() and position.isdigit()):
            raise ValueError(f"{path}: unparsed line '{chain} {position} {name}'")
        chains.setdefault(int(chain), []).append((int(position), plain(name)))
    return {chain: [name for _, name in sorted(entries)] for chain, entries in chains.items()}


def read_used(path):
    """The spare cells that a metal-only change put to use, with their roles."""
    return {plain(name): (group, master, role) for group, name, master, role in
            read_table(path, ("group", "instance", "master", "role"))}


def prepare(args):
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for stale in ("structure.txt", "chains.hex", "files.f", "netlist.v", "sim.log", "sim.status", "sim.seconds"):
        (work / stale).unlink(missing_ok=True)
    model_dir = Path(args.platform) / "verilog/stdcell"
    outputs = kit_outputs(model_dir)
    if not outputs:
        sys.exit(f"scan: no cell models in {model_dir}")
    netlist = Netlist(args.netlist, outputs)
    faults = []
    lines = ["# Scan chains and shift simulation of chiusi_ldpc, written by scripts/scan_sim.py",
             f"netlist {args.netlist}", f"stitch list {args.stitch}", f"used spares {args.spares_used}"]

    # Unused spare cells are tied off and belong to no chain. A used spare
    # flop or clock gate is held to the rules of the ordinary ones.
    spares = {name for name in netlist.instances if name.startswith(SPARE)}
    used = read_used(args.spares_used)
    for name, (group, master, role) in sorted(used.items()):
        if name not in spares:
            faults.append(f"the used spare {name} is no spare cell of the netlist")
        elif netlist.instances[name][0] != master or not name.startswith(group + "_"):
            faults.append(f"the used spare {name} is listed as {master} of group {group}, "
                          f"but it is {netlist.instances[name][0]} of group {name.rsplit('_', 2)[0]}")
    unused = spares - set(used)
    scan_flops = {name for name, (cell, _) in netlist.instances.items() if SCAN_CELL.match(base(cell))} - unused
    gates = {name for name, (cell, _) in netlist.instances.items() if CLOCK_GATE.match(base(cell))} - unused
    spare_flops = [name for name in unused if SCAN_CELL.match(base(netlist.instances[name][0]))]
    spare_gates = [name for name in unused if CLOCK_GATE.match(base(netlist.instances[name][0]))]

    # Each chain as it stands, traced back from scan_out to scan_in
    traced = {}
    for chain in range(CHAINS):
        port_out, port_in = f"scan_out[{chain}]", f"scan_in[{chain}]"
        if netlist.ports.get(port_out) != "output" or netlist.ports.get(port_in) != "input":
            faults.append(f"chain {chain}: no ports {port_in} and {port_out}")
            continue
        flops = []
        kind, name, _ = netlist.back(port_out)
        while kind == "flop" and len(flops) <= len(scan_flops):
            flops.append(name)
            kind, name, _ = netlist.back(netlist.instances[name][1].get("SI", ""))
        flops.reverse()
        traced[chain] = flops
        if kind != "port" or name != port_in:
            if kind == "cell":
                where = f"cell {name} ({netlist.instances[name][0]})"
            elif kind == "open":
                where = f"the undriven net {name}" if name else "an unconnected scan input"
            else:
                where = f"{kind} {name}"
            faults.append(f"chain {chain}: the walk back from {port_out} stops after {len(flops)} flops at {where}, "
                          f"not at {port_in}")
        if len(flops) > CHAIN_LIMIT:
            faults.append(f"chain {chain}: {len(flops)} flops, over {CHAIN_LIMIT}")
    on_chain = [name for flops in traced.values() for name in flops]
    if len(on_chain) != len(set(on_chain)):
        faults.append(f"{len(on_chain) - len(set(on_chain))} flops on two chains")
    chained_spares = sorted(unused & set(on_chain))
    if chained_spares:
        faults.append(f"{len(chained_spares)} unused spare flops on a chain, such as {chained_spares[0]}")
    off_chain = sorted(scan_flops - set(on_chain))
    if off_chain:
        faults.append(f"{len(off_chain)} scan flops on no chain, such as {', '.join(off_chain[:3])}")

    # The intended chains are the stitch list's
    intended = read_stitch(args.stitch)
    if sorted(intended) != list(range(CHAINS)):
        faults.append(f"the stitch list has chains {sorted(intended)[:3]}... not 0 to {CHAINS - 1}")
    for chain, flops in sorted(intended.items()):
        missing = [name for name in flops if name not in scan_flops]
        if missing:
            faults.append(f"chain {chain}: {len(missing)} listed flops are no scan flops of the netlist, such as {missing[0]}")
        actual = traced.get(chain, [])
        if actual != flops:
            position = next((i for i, (a, b) in enumerate(zip(actual, flops)) if a != b), min(len(actual), len(flops)))
            faults.append(f"chain {chain}: the netlist differs from the stitch list at position {position} "
                          f"({len(actual)} flops traced, {len(flops)} listed)")
    listed_at = {name: (chain, position) for chain, flops in intended.items() for position, name in enumerate(flops)}
    used_on_chains = []
    for name in sorted(set(used) & scan_flops):
        if SCAN_CELL.match(base(netlist.instances[name][0])):
            if name in listed_at:
                used_on_chains.append(f"used spare flop {name} ({used[name][2]}) on chain {listed_at[name][0]} "
                                      f"at position {listed_at[name][1]}")
            else:
                faults.append(f"the used spare flop {name} is not in the stitch list")

    # Expected parity: one inversion for each flop and each inverter on the
    # intended links. A broken link is counted without inverters.
    expected = {}
    for chain in range(CHAINS):
        flops = intended.get(chain, [])
        inversions = len(flops)
        previous = ("port", f"scan_in[{chain}]")
        for name in flops + [None]:
            if name is None:
                start = netlist.back(f"scan_out[{chain}]")
            elif name in netlist.instances:
                start = netlist.back(netlist.instances[name][1].get("SI", ""))
            else:
                start = ("missing", name, 0)
            if start[:2] == previous:
                inversions += start[2]
            previous = ("flop", name)
        expected[chain] = (len(flops), inversions % 2)

    # Scan enables: every scan flop's SE and every clock gate's test enable on scan_en, not inverted
    for group, members in (("scan flops", scan_flops), ("clock gates", gates)):
        wrong = {}
        for name in sorted(members):
            kind, source, inversions = netlist.back(netlist.instances[name][1].get("SE", ""))
            if kind != "port" or source != "scan_en" or inversions % 2:
                if kind == "cell":
                    label = "cell " + netlist.instances[source][0]
                elif kind == "port" and source == "scan_en":
                    label = "scan_en inverted"
                elif kind == "open":
                    label = "no driver"
                else:
                    label = f"{kind} {source}"
                wrong.setdefault(label, []).append(name)
        for label, names in sorted(wrong.items(), key=lambda item: -len(item[1])):
            faults.append(f"{len(names)} {group} take SE from {label}, not from scan_en, such as {names[0]}")

    # Clock pins: every scan flop and clock gate clocked from clk
    for group, members in (("scan flops", scan_flops), ("clock gates", gates)):
        wrong = {}
        for name in sorted(members):
            kind, source = netlist.clock_root(netlist.instances[name][1].get("CLK", ""))
            if kind != "port" or source != "clk":
                label = f"cell {netlist.instances[source][0]}" if kind == "cell" else "no driver" if kind == "open" else f"{kind} {source}"
                wrong.setdefault(label, []).append(name)
        for label, names in sorted(wrong.items(), key=lambda item: -len(item[1])):
            faults.append(f"{len(names)} {group} take CLK from {label}, not from clk, such as {names[0]}")

    lengths = [len(flops) for flops in traced.values()]
    lines.append(f"{len(spare_flops)} unused spare flops and {len(spare_gates)} unused spare clock gates left out")
    lines += used_on_chains
    lines.append(f"{len(scan_flops)} scan flops, {len(gates)} clock gates, {len(on_chain)} flops on {len(traced)} traced chains"
                 + (f" of {min(lengths)} to {max(lengths)}" if lengths else ""))
    lines.append("chain\tlength\tparity\tfirst\tlast")
    for chain in range(CHAINS):
        length, parity = expected[chain]
        flops = intended.get(chain, [])
        lines.append(f"{chain}\t{length}\t{parity}\t{flops[0] if flops else '-'}\t{flops[-1] if flops else '-'}")
    lines += [f"FAULT {fault}" for fault in faults]
    (work / "structure.txt").write_text("\n".join(lines) + "\n")

    # Simulation inputs: every flavour on the kit's one model set
    (work / "chains.hex").write_text("".join(f"{parity:01x}{length:04x}\n" for length, parity in
                                             (expected[chain] for chain in range(CHAINS))))
    text = re.sub(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\)\s*;\s*$", "", netlist.text, flags=re.M)
    (work / "netlist.v").write_text(re.sub(r"_ASAP7_75t_(?:L|SL)\b", "_ASAP7_75t_R", text))
    models = sorted(str(path) for path in model_dir.glob("asap7sc7p5t_*.v"))
    macros = sorted(str(path) for path in (ROOT / "rtl/models").glob("*.sv"))
    files = models + macros + [str(work.resolve() / "netlist.v"), str(ROOT / "tests/scan/scan_shift_tb.sv")]
    (work / "files.f").write_text("\n".join(files) + "\n")
    print(f"scan: {len(scan_flops)} scan flops in {len(traced)} chains, {len(faults)} structural faults; "
          f"simulation inputs in {work}")
    return 0


def judge(args):
    work = Path(args.work)
    report = Path(args.report)
    faults = []
    structure = work / "structure.txt"
    lines = structure.read_text().splitlines() if structure.is_file() else []
    if not lines:
        faults.append(f"no structure record in {work}; prepare did not run")
    faults += [line[len("FAULT "):] for line in lines if line.startswith("FAULT ")]

    log_path = work / "sim.log"
    log = log_path.read_text(errors="replace").splitlines() if log_path.is_file() else []
    status_path = work / "sim.status"
    status = status_path.read_text().strip() if status_path.is_file() else ""
    seconds_path = work / "sim.seconds"
    seconds = seconds_path.read_text().strip() if seconds_path.is_file() else "?"
    chain_lines = [line for line in log if re.match(r"chain \d+: \d+ flops", line)]
    mismatch_lines = [line for line in log if line.startswith("mismatch:")]
    verdicts = [line for line in log if line.startswith(("SCAN PASS", "SCAN FAIL"))]
    if not log:
        faults.append("no simulation log")
    elif status != "0":
        faults.append(f"the simulator ended with status {status or 'unknown'}")
    if log and verdicts != ["SCAN PASS"]:
        faults.append("the simulation did not end in SCAN PASS" + (f" ({verdicts[-1]})" if verdicts else ""))
    if log and len(chain_lines) != CHAINS:
        faults.append(f"the simulation reported {len(chain_lines)} chains, not {CHAINS}")
    failing = [line for line in chain_lines if not line.endswith(" 0 mismatches")]
    if failing:
        faults.append(f"{len(failing)} of {CHAINS} chains shift wrongly in simulation")

    body = [line for line in lines if not line.startswith("FAULT ")]
    body += ["", f"simulation: status {status or 'none'}, {seconds} s"]
    body += chain_lines + mismatch_lines[:64]
    body += [line for line in log if line.startswith("summary:")]
    body += [f"FAULT {fault}" for fault in faults]
    verdict = "PASS" if not faults else "FAIL"
    passing = CHAINS - len(failing) if len(chain_lines) == CHAINS else 0
    summary = f"{verdict} scan_sim: {passing} of {CHAINS} chains shift correctly, {len(faults)} faults"
    body.append(summary)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(body) + "\n")
    for fault in faults[:12]:
        print(f"FAULT {fault}")
    print(summary)
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=("prepare", "judge"),
                        help="prepare: trace the chains and write the simulation's inputs; "
                             "judge: read the simulation log, write the report and exit 1 on any fault")
    parser.add_argument("--netlist", help="netlist with the chains stitched")
    parser.add_argument("--stitch", help="stitch list (chain, position, instance)")
    parser.add_argument("--spares-used", help="spare cells in use (group, instance, master, role); the base gives the header alone")
    parser.add_argument("--work", default="build/owncheck/scan")
    parser.add_argument("--report", default="build/owncheck/scan_sim.rpt")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR",
                        os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")))
    args = parser.parse_args()
    if args.step == "prepare":
        if not args.netlist or not Path(args.netlist).is_file():
            print(f"FAIL scan_sim: no netlist at {args.netlist}")
            return 1
        for name, path in (("stitch list", args.stitch), ("list of used spares", args.spares_used)):
            if not path or not Path(path).is_file():
                print(f"FAIL scan_sim: no {name} at {path}")
                return 1
        try:
            return prepare(args)
        except ValueError as error:
            print(f"FAIL scan_sim: {error}")
            return 1
    return judge(args)


if __name__ == "__main__":
    sys.exit(main())
