"""Routed wire from every register-file entry flip-flop to the capture flip-flops that it feeds.

A path runs from an entry flip-flop's QN through the read multiplexers, the
shifter and any buffers to the D pin of a capture flip-flop. We take its
length as the sum, over the nets along it, of each net's whole routed length,
branches towards other loads included. That is the stricter of the two
readings of the target, since the route from the driving pin to the one pin
that the path takes is only part of it. The report gives both figures.
"""

import heapq
import os
import re
import sys
import time

import odb
from openroad import Design, Tech

ENTRY = re.compile(r"^u_post_rf\.g_entry\[\d+\]\.value\[\d+\]")
CAPTURE = re.compile(r"^u_post_rf\.g_read\[\d+\]\.captured\[\d+\]")
FLOP = re.compile(r"^(SDF|DFF)")
STOP = re.compile(r"^(ICG|DHL|DLL|TIE)")

# Routed DEF, report and limit from the environment; the limit is the specification's
started = time.time()
def_path = os.environ.get("RF_DEF", "build/flow/final.def")
report_path = os.environ.get("RF_REPORT", "build/views/rf_wire_length.rpt")
limit = float(os.environ.get("RF_LIMIT", "60"))
platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))


def fail_early(reason):
    print(f"FAIL rf_wires: {reason}")
    sys.exit(1)


# A report of an earlier run must not outlive a failed one
if os.path.isfile(report_path):
    os.remove(report_path)
if not os.path.isfile(def_path):
    fail_early(f"no routed DEF at {def_path}")

tech = Tech()
tech.readLef(f"{platform}/lef/asap7_tech_1x_201209.lef")
for flavour in ("L", "R", "SL"):
    tech.readLef(f"{platform}/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef")
for macro in ("fakeregfile_128x64", "fakeregfile_64x64"):
    tech.readLef(f"{platform}/lef/{macro}.lef")
design = Design(tech)
design.readDef(def_path)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def name_of(inst):
    return inst.getName().replace("\\", "")


def um(value):
    return value / dbu


# Logic cone of each entry flip-flop, as far as the capture flip-flops
entries = sorted((inst for inst in block.getInsts()
                  if ENTRY.match(name_of(inst)) and FLOP.match(inst.getMaster().getName())), key=name_of)
if not entries:
    fail_early(f"no register-file entry flip-flops in {def_path}")
captures = {name_of(inst) for inst in block.getInsts()
            if CAPTURE.match(name_of(inst)) and FLOP.match(inst.getMaster().getName())}
if not captures:
    fail_early(f"no capture flip-flops in {def_path}")


def sinks_of(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def driver_of(net):
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    return drivers[0] if len(drivers) == 1 else None


cone_nets = {}
pending = [inst.findITerm("QN").getNet() for inst in entries]
while pending:
    net = pending.pop()
    if net is None or net.getName() in cone_nets:
        continue
    cone_nets[net.getName()] = net
    for sink in sinks_of(net):
        inst = sink.getInst()
        master = inst.getMaster()
        if master.isBlock() or FLOP.match(master.getName()) or STOP.match(master.getName()):
            continue
        for out in inst.getITerms():
            if out.isOutputSignal() and out.getNet() is not None:
                pending.append(out.getNet())


# Route graph of a net: nodes are (x, y, layer), segments are split where
# another path starts or a pin touches them, and vias cost no length
class Route:
    def __init__(self, net):
        self.net = net
        self.edges = {}
        self.total = 0
        self.faults = []
        self.segments = []
        self.vias = []
        self.nodes = set()
        wire = net.getWire()
        if wire is None:
            self.faults.append("no routed wire")
            return
        segments = []
        vias = []
        points = {}
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        layer = None
        current = None
        opcode = decoder.next()
        while opcode != odb.dbWireDecoder.END_DECODE:
            if opcode == odb.dbWireDecoder.PATH:
                layer = decoder.getLayer().getName()
                current = None
            elif opcode in (odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
                layer = decoder.getLayer().getName()
                start = points.get(decoder.getJunctionValue())
                current = (start[0], start[1], layer) if start else None
                if opcode == odb.dbWireDecoder.VWIRE:
                    self.faults.append("virtual wire")
            elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                x, y = decoder.getPoint()[:2] if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
                node = (x, y, layer)
                if current is not None and current != node:
                    segments.append((current, node))
                current = node
                points[decoder.getJunctionId()] = node
            elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
                via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
                bottom, top = via.getBottomLayer().getName(), via.getTopLayer().getName()
                if current is None:
                    self.faults.append("via without a point")
                else:
                    other = top if current[2] == bottom else bottom
                    node = (current[0], current[1], other)
                    vias.append((current, node))
                    current = node
                    layer = other
                    points[decoder.getJunctionId()] = node
            opcode = decoder.next()
        self.total = wire.getLength()
        self.segments = segments
        self.vias = vias
        self.nodes = {node for segment in segments + vias for node in segment}

    def attach(self, iterm):
        """Nodes that touch the pin's shapes, adding one where a segment crosses a shape"""
        touching = []
        for layer, rect in iterm.getGeometries():
            name = layer.getName()
            for node in self.nodes:
                if node[2] == name and rect.xMin() <= node[0] <= rect.xMax() and rect.yMin() <= node[1] <= rect.yMax():
                    touching.append(node)
            if touching:
                continue
            for a, b in self.segments:
                if a[2] != name:
                    continue
                x0, x1 = sorted((a[0], b[0]))
                y0, y1 = sorted((a[1], b[1]))
                if x1 < rect.xMin() or x0 > rect.xMax() or y1 < rect.yMin() or y0 > rect.yMax():
                    continue
                x = min(max((rect.xMin() + rect.xMax()) // 2, x0), x1)
                y = min(max((rect.yMin() + rect.yMax()) // 2, y0), y1)
                touching.append((x, y, name))
        return touching

    def build(self, pins):
        """The graph, with segments cut at every node and pin contact on them"""
        cuts = set(self.nodes)
        for nodes in pins.values():
            cuts.update(nodes)
        by_layer = {}
        for node in cuts:
            by_layer.setdefault(node[2], []).append(node)
        self.edges = {}

        def link(a, b, length):
            self.edges.setdefault(a, []).append((b, length))
            self.edges.setdefault(b, []).append((a, length))

        for a, b in self.segments:
            x0, x1 = sorted((a[0], b[0]))
            y0, y1 = sorted((a[1], b[1]))
            inner = sorted((node for node in by_layer.get(a[2], ())
                            if x0 <= node[0] <= x1 and y0 <= node[1] <= y1 and (x0 == x1 or y0 == y1)),
                           key=lambda node: (node[0] - a[0]) ** 2 + (node[1] - a[1]) ** 2)
            for first, second in zip(inner, inner[1:]):
                link(first, second, abs(first[0] - second[0]) + abs(first[1] - second[1]))
            if x0 != x1 and y0 != y1:
                link(a, b, abs(a[0] - b[0]) + abs(a[1] - b[1]))
        for a, b in self.vias:
            link(a, b, 0)
        # A pin's metal carries current too: the router may join two parts
        # of a net on a sink's pin, such as a via landing on one end of a
        # pin's M2 bar and a wire leaving from its other end. The nodes on
        # one pin are joined by their distance.
        for nodes in pins.values():
            for first, second in zip(nodes, nodes[1:]):
                if first != second:
                    link(first, second, abs(first[0] - second[0]) + abs(first[1] - second[1]))

    def distances(self, sources):
        best = {}
        queue = [(0, node) for node in sources]
        heapq.heapify(queue)
        while queue:
            distance, node = heapq.heappop(queue)
            if node in best:
                continue
            best[node] = distance
            for other, length in self.edges.get(node, ()):
                if other not in best:
                    heapq.heappush(queue, (distance + length, other))
        return best


# Driver-to-sink lengths of every net in the cones
hops = {}
totals = {}
route_faults = []
for name, net in cone_nets.items():
    route = Route(net)
    totals[name] = route.total
    driver = driver_of(net)
    if driver is None:
        route_faults.append(f"net {name}: no single driver")
        continue
    if route.faults:
        route_faults.append(f"net {name}: {', '.join(route.faults)}")
    pins = {iterm: route.attach(iterm) for iterm in [driver] + sinks_of(net)}
    route.build(pins)
    if not pins[driver]:
        route_faults.append(f"net {name}: no route reaches the driver {name_of(driver.getInst())}/{driver.getMTerm().getName()}")
        continue
    reach = route.distances(pins[driver])
    for sink in sinks_of(net):
        lengths = [reach[node] for node in pins[sink] if node in reach]
        if lengths:
            hops[(name, sink.getInst().getId(), sink.getMTerm().getName())] = min(lengths)
        else:
            route_faults.append(f"net {name}: no route from the driver to {name_of(sink.getInst())}/{sink.getMTerm().getName()}")


# Longest paths from each output pin on to each capture flip-flop, one by
# whole net lengths and one by driver-to-sink lengths
memo = {}


def longer(a, b):
    return b if a is None or b[0] > a[0] else a


def onward(pin):
    """capture flop -> [(whole length, nets), (driver-to-sink length, nets)] from this output pin"""
    key = (pin.getInst().getId(), pin.getMTerm().getName())
    if key in memo:
        return memo[key]
    memo[key] = {}
    found = {}
    net = pin.getNet()
    if net is None or net.getName() not in cone_nets:
        return found
    name = net.getName()
    for sink in sinks_of(net):
        inst = sink.getInst()
        master = inst.getMaster()
        hop = hops.get((name, inst.getId(), sink.getMTerm().getName()))
        if hop is None:
            continue
        step = [(name, totals[name], hop)]
        if FLOP.match(master.getName()):
            if sink.getMTerm().getName() == "D" and name_of(inst) in captures:
                whole, way = found.get(name_of(inst), (None, None))
                found[name_of(inst)] = (longer(whole, (totals[name], step)), longer(way, (hop, step)))
            continue
        if master.isBlock() or STOP.match(master.getName()):
            continue
        for out in inst.getITerms():
            if not out.isOutputSignal():
                continue
            for capture, (far_whole, far_way) in onward(out).items():
                whole, way = found.get(capture, (None, None))
                found[capture] = (longer(whole, (totals[name] + far_whole[0], step + far_whole[1])),
                                  longer(way, (hop + far_way[0], step + far_way[1])))
    memo[key] = found
    return found


rows = []
for inst in entries:
    reached = onward(inst.findITerm("QN"))
    if not reached:
        rows.append((name_of(inst), None, "", 0, [], None))
        continue
    capture, (whole, _) = max(reached.items(), key=lambda item: (item[1][0][0], item[0]))
    way = max(value[1][0] for value in reached.values())
    rows.append((name_of(inst), whole[0], capture, len(reached), whole[1], way))

unreached = [row for row in rows if row[1] is None]
measured = [row for row in rows if row[1] is not None]
over = [row for row in measured if um(row[1]) > limit]
over_way = [row for row in measured if um(row[5]) > limit]
worst = max(measured, key=lambda row: row[1]) if measured else None
worst_way = max(measured, key=lambda row: row[5]) if measured else None
ok = not unreached and not over and not route_faults and len(rows) == len(entries)
seconds = time.time() - started

lines = [
    f"# Register-file wire lengths of chiusi_ldpc, written by scripts/rf_wires.py from {def_path}",
    "#",
    f"# Limit: {limit:g} um of routed wire from every entry flip-flop to each capture flip-flop",
    "# that it feeds through the read multiplexers and the shifter.",
    "# Measure: the sum, over the nets along the logic path, of each net's whole routed length",
    "# (every segment of its route, branches to other loads included; vias count nothing).",
    "# 'way' is the longest path of the same flip-flop counted by driver-to-sink lengths",
    "# alone, along each net's route from the driving pin to the pin that the path takes.",
    "# Each flip-flop's line gives its longest path, the capture flip-flop at its end and the",
    "# number of capture flip-flops reached; the next line lists the path's nets as",
    "# name(whole um/driver-to-sink um).",
    "#",
    f"# {len(entries)} entry flip-flops, {len(captures)} capture flip-flops, {len(cone_nets)} nets in their cones",
    "",
    f"{'entry flip-flop':44s} {'um':>7s} {'way um':>7s} {'reached':>7s}  capture flip-flop",
]
for entry, whole, capture, reached, nets, way in sorted(rows, key=lambda row: (-(row[1] or 0), row[0])):
    if whole is None:
        lines.append(f"{entry:44s} {'-':>7s} {'-':>7s} {0:7d}  reaches no capture flip-flop")
        continue
    lines.append(f"{entry:44s} {um(whole):7.2f} {um(way):7.2f} {reached:7d}  {capture}")
    lines.append("    " + " ".join(f"{net}({um(total):.1f}/{um(hop):.1f})" for net, total, hop in nets))
lines.append("")
lines += [f"FAULT {fault}" for fault in route_faults[:50]]
if len(route_faults) > 50:
    lines.append(f"FAULT ... and {len(route_faults) - 50} more route faults")
lines += [f"FAULT {row[0]} reaches no capture flip-flop" for row in unreached[:20]]
if worst:
    lines.append(f"longest by driver-to-sink way: {um(worst_way[5]):.2f} um from {worst_way[0]}, "
                 f"{len(over_way)} flip-flops over {limit:g} um by that measure")
summary = (f"{'PASS' if ok else 'FAIL'} rf_wires: {len(entries)} entry flip-flops, {len(over)} over {limit:g} um, "
           f"{len(unreached)} reaching no capture flip-flop, {len(route_faults)} route faults; longest "
           + (f"{um(worst[1]):.2f} um from {worst[0]} to {worst[2]}" if worst else "none")
           + f"; {seconds:.0f} s")
lines.append(summary)
os.makedirs(os.path.dirname(os.path.abspath(report_path)), exist_ok=True)
with open(report_path, "w") as report:
    report.write("\n".join(lines) + "\n")
for fault in route_faults[:10]:
    print(f"FAULT {fault}")
if worst:
    print(lines[-2])
print(summary)
sys.exit(0 if ok else 1)
