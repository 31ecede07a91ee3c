#!/usr/bin/env python3
"""Maps release 1.2's drain register, top_busy and revision 2 onto the top's spare cells.

Reads the top's final netlist and DEF, finds every existing net that the change
taps by simulating the cone of the register that reads it, picks each spare by
its distance to its inputs and loads, restitches the used spare flops into the
nearest CORE_CLK chains, and writes the change file that make top-metal-change
applies.
"""
import argparse
import gzip
import math
import os
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

WIDTH = 1024
MASK = (1 << WIDTH) - 1
LOW_LAYERS = {"M1", "M2", "M3"}
# removed wiring may reach M4; a tap wired higher is taken from a copy or built from lower nets
HIGHEST_TAP_LAYER = 4
# a copy of a tapped net found outside its cone must lie this close to its loads
NEAR_UM = 40.0


def top_layer(layers):
    return max((int(layer[1:]) for layer in layers), default=0)
SEQUENTIAL = ("SDFH", "DFF", "ICG", "DHL", "DLL")


class MapError(Exception):
    pass


# netlist and layout

def read_netlist(path):
    text = re.sub(r"//.*", "", Path(path).read_text())
    body = text[text.index(");", text.index("module")) + 2:]
    cells = {}
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w\[\]\.$]*)\s*\((.*?)\);", body, re.M | re.S):
        master, name, connections = match.groups()
        if master in ("wire", "input", "output", "inout", "assign", "module", "endmodule"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", connections):
            pins[pin.group(1)] = pin.group(2).strip()
        cells[name.strip()] = (master, pins)
    return cells


def def_name(name):
    name = name[1:] if name.startswith("\\") else name
    return name.replace("[", "\\[").replace("]", "\\]")


def verilog_name(name):
    name = name.replace("\\[", "[").replace("\\]", "]")
    return "\\" + name if re.search(r"[^\w]", name) else name


def read_def(path):
    """Cell places in um and the routing layers of every net."""
    places = {}
    layers = {}
    units = 1000
    section = None
    entry = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith(("COMPONENTS ", "NETS ")):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if section is None:
                continue
            entry.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = "".join(entry)
            entry = []
            if section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.S)
                if match:
                    places[verilog_name(match.group(1))] = (int(match.group(3)) / units, int(match.group(4)) / units)
            else:
                match = re.match(r"\s*-\s+(\S+)", text)
                if match:
                    layers[verilog_name(match.group(1))] = set(re.findall(r"\b(M\d)\b", text))
    return places, layers


def read_functions(flow_home):
    functions = {}
    directions = {}
    for path in sorted(Path(flow_home, "platforms/asap7/lib/NLDM").glob("asap7sc7p5t_*_RVT_TT_*.lib*")):
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for cell in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            base = re.sub(r"_ASAP7_75t_\w+$", "", cell.group(1))
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin.group(2))
                if direction:
                    directions[(base, pin.group(1))] = direction.group(1)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", pin.group(2))
                if function:
                    expression = function.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
                    functions[(base, pin.group(1))] = compile(expression, base, "eval")
    if not functions:
        raise MapError(f"no Liberty functions under {flow_home}")
    return functions, directions


def base_cell(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


class Design:
    def __init__(self, netlist, layout, flow_home):
        self.cells = read_netlist(netlist)
        self.places, self.layers = read_def(layout)
        self.functions, self.directions = read_functions(flow_home)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            base = base_cell(master)
            for pin, net in pins.items():
                if self.directions.get((base, pin)) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.values = {}
        self.preset = {}

    def cell(self, pattern):
        found = [name for name in self.cells if re.fullmatch(pattern, name)]
        if len(found) != 1:
            raise MapError(f"{len(found)} cells match {pattern}")
        return found[0]

    def pin_net(self, cell, pin):
        return self.cells[cell][1][pin]

    def place(self, cell):
        return self.places[cell]

    # simulation, one bit per pattern; register outputs and ports are free
    def reset_patterns(self, seed):
        self.values = dict(self.preset)
        self.random = random.Random(seed)

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.driver.get(current)
            code = None
            if source is not None:
                master, pins = self.cells[source[0]]
                base = base_cell(master)
                if not base.startswith(SEQUENTIAL):
                    code = self.functions.get((base, source[1]))
            if code is None:
                self.values[current] = self.random.getrandbits(WIDTH)
                stack.pop()
                continue
            inputs = {pin: other for pin, other in pins.items() if self.directions.get((base, pin)) == "input"}
            missing = [other for other in inputs.values() if other not in self.values]
            if missing:
                stack.extend(missing)
                continue
            values = {pin: self.values[other] for pin, other in inputs.items()}
            self.values[current] = eval(code, {}, {"v": values}) & MASK
            stack.pop()
        return self.values[net]

    def q(self, cell):
        return ~self.value(self.pin_net(cell, "QN")) & MASK

    def cone(self, net):
        """Nets in the combinational fan-in of a net."""
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            source = self.driver.get(current)
            if source is None:
                continue
            master, pins = self.cells[source[0]]
            base = base_cell(master)
            if base.startswith(SEQUENTIAL):
                continue
            stack.extend(other for pin, other in pins.items() if self.directions.get((base, pin)) == "input")
        return seen

    def fanout(self, net):
        """A net and every net that buffers or inverters drive from it."""
        seen = {net}
        stack = [net]
        while stack:
            current = stack.pop()
            for cell, pin in self.loads[current]:
                master, pins = self.cells[cell]
                if re.match(r"(BUF|INV|HB)", base_cell(master)):
                    output = pins.get("Y")
                    if output and output not in seen:
                        seen.add(output)
                        stack.append(output)
        return seen


# taps: existing nets found by function

class Tap:
    def __init__(self, name, rtl, function, search, polarity, found_in, optional=False, register=None):
        self.name, self.rtl, self.function, self.search = name, rtl, function, search
        self.polarity, self.found_in = polarity, found_in
        self.optional = optional or register is not None
        self.register = register
        self.copy = False
        self.net = None


def choose_net(design, tap, seeds, anchor):
    def matching(search):
        candidates = None
        for seed in seeds:
            design.reset_patterns(seed)
            target = tap.function(design) & MASK
            if target in (0, MASK):
                raise MapError(f"{tap.name}: the patterns leave its function constant")
            wanted = target if tap.polarity == "+" else ~target & MASK
            matches = {net for net in search(design) if net in design.driver and design.value(net) == wanted}
            candidates = matches if candidates is None else candidates & matches
        return candidates

    candidates = matching(tap.search) if tap.search else set()
    # a copy wired lower elsewhere keeps the upper layers out of the change
    def near(net):
        source = design.driver[net][0]
        return source in design.places and distance(design.place(source), anchor) <= NEAR_UM

    # copies are taken through buffers and inverter pairs alone, never by simulation, since a
    # net that the patterns cannot tell apart from the tap need not carry it
    if all(top_layer(design.layers.get(net, set())) > 3 for net in candidates):
        low = {net for net in buffered_copies(design, candidates)
               if top_layer(design.layers.get(net, set())) <= 3 and near(net)}
        if low:
            candidates = low
            tap.found_in += ", and taken from a buffered copy wired on M1 to M3"
    if not candidates and tap.register is not None:
        tap.copy = True
        return None
    if not candidates:
        raise MapError(f"{tap.name}: no net carries {tap.rtl} in {tap.found_in}")

    def cost(net):
        high = min(max(top_layer(design.layers.get(net, set())), 3), HIGHEST_TAP_LAYER + 1)
        source = design.driver[net][0]
        x, y = design.place(source) if source in design.places else anchor
        # a net of many loads is rerouted whole, so a local copy is worth some distance
        return (high, math.hypot(x - anchor[0], y - anchor[1]) + 2.0 * len(design.loads[net]), net)

    tap.net = min(candidates, key=cost)
    tap.layers = sorted(design.layers.get(tap.net, set()))
    # a register whose every output net runs high is copied onto a spare flop from its D net
    if top_layer(tap.layers) > HIGHEST_TAP_LAYER and tap.register is not None:
        tap.copy = True
        tap.net = None
        return None
    if top_layer(tap.layers) > HIGHEST_TAP_LAYER and not tap.optional:
        raise MapError(f"{tap.name}: {tap.rtl} is wired up to {tap.layers[-1]} on every copy")
    return tap.net


def buffered_copies(design, nets):
    """Nets of the same polarity joined to these through buffers and inverters."""
    polarity = {net: 0 for net in nets}
    stack = list(nets)
    while stack:
        net = stack.pop()
        here = polarity[net]
        neighbours = []
        source = design.driver.get(net)
        if source is not None:
            master, pins = design.cells[source[0]]
            kind = base_cell(master)
            if re.match(r"(BUF|INV|HB)", kind) and "A" in pins:
                neighbours.append((pins["A"], here ^ kind.startswith("INV")))
        for cell, pin in design.loads.get(net, []):
            master, pins = design.cells[cell]
            kind = base_cell(master)
            if pin == "A" and re.match(r"(BUF|INV|HB)", kind) and "Y" in pins:
                neighbours.append((pins["Y"], here ^ kind.startswith("INV")))
        for other, parity in neighbours:
            if other not in polarity:
                polarity[other] = parity
                stack.append(other)
    return {net for net, parity in polarity.items() if parity == 0}


# spare gates

KINDS = {"and2": ["and2"], "nand2": ["nand2"], "nor2": ["nor2"], "or2": ["or2"], "inv": ["inv", "inv_strong"],
         "aoi22": ["aoi22"], "oai22": ["oai22"], "flop": ["flop"]}
PINS = {"and2": ["A", "B"], "nand2": ["A", "B"], "nor2": ["A", "B"], "or2": ["A", "B"], "inv": ["A"],
        "aoi22": ["A1", "A2", "B1", "B2"], "oai22": ["A1", "A2", "B1", "B2"], "flop": ["D"]}


def spares(design):
    found = defaultdict(list)
    for name in design.cells:
        match = re.fullmatch(r"spare_(\d+)_([a-z0-9_]+?)_(\d+)", name)
        if match and name in design.places:
            found[match.group(2)].append(name)
    return found


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def assign_spares(design, gates, fixed):
    """Each gate on the free spare of its kind nearest to its inputs and loads."""
    free = spares(design)
    places = dict(fixed)
    chosen = {}
    for _ in range(4):
        anchors = {}
        for gate in gates:
            points = [places[source] for source in gate["inputs"] if source in places]
            points += [places[load] for load in gate["loads"] if load in places]
            if points:
                anchors[gate["name"]] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        pairs = []
        for gate in gates:
            anchor = anchors.get(gate["name"])
            if anchor is None:
                continue
            for kind in KINDS[gate["kind"]]:
                for spare in free[kind]:
                    pairs.append((distance(anchor, design.place(spare)), gate["name"], spare))
        pairs.sort()
        chosen = {}
        taken = set()
        for length, gate, spare in pairs:
            if gate in chosen or spare in taken:
                continue
            chosen[gate] = (spare, length)
            taken.add(spare)
        for gate, (spare, _) in chosen.items():
            places[gate] = design.place(spare)
    missing = [gate["name"] for gate in gates if gate["name"] not in chosen]
    if missing:
        raise MapError(f"no spare left for {', '.join(missing)}")
    return chosen, anchors


# scan

def chain_hops(design, clock_nets):
    """Scan flop pairs whose first QN feeds the next SI, on the CORE_CLK register tree."""
    hops = []
    for name, (master, pins) in design.cells.items():
        if not base_cell(master).startswith("SDFH") or name.startswith("spare_"):
            continue
        if pins.get("CLK") not in clock_nets:
            continue
        net = pins.get("QN")
        for load, pin in design.loads.get(net, []):
            if pin == "SI" and base_cell(design.cells[load][0]).startswith("SDFH") and not load.startswith("spare_"):
                hops.append((name, load, net))
    return hops


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    args = parser.parse_args()
    try:
        text = map_change(args)
    except MapError as error:
        print(f"map_drain: {error}", file=sys.stderr)
        return 1
    Path(args.out).write_text(text)
    print(f"map_drain: wrote {args.out}")
    return 0


def map_change(args):
    design = Design(args.netlist, args.layout, args.flow_home)
    cell = design.cell

    csr = "u_csr_registers"
    address = [cell(rf"\\{csr}\.access_address\[{k}\]\$\S+") for k in range(16)]
    pending = cell(rf"\\{csr}\.access_pending\$\S+")
    write = cell(rf"\\{csr}\.access_write\$\S+")
    wdata0 = cell(rf"\\{csr}\.access_wdata\[0\]\$\S+")
    rdata = {bit: cell(rf"\\{csr}\.cross_rdata\[{bit}\]\$\S+") for bit in (0, 1, 8)}
    combine = cell(rf"\\{csr}\.cfg_combine_enable\$\S+")
    core_reset = cell(r"\\u_core_reset_sync\.reset\$\S+")
    req_ready = cell(r"\\u_ingress\.req_ready\$\S+")
    ingress_valid = cell(r"\\u_ingress\.ingress_valid\$\S+")
    dist_pending = cell(r"\\u_distribution\.read_pending\$\S+")
    dist_valid = [cell(rf"\\u_distribution\.dist_valid\[{k}\]\$\S+") for k in range(8)]
    counts = [[cell(rf"\\u_request_queues\.queue\[{k}\]\.count\[{b}\]\$\S+") for b in range(5)] for k in range(8)]
    collect_valid = cell(r"\\u_response_collector\.collect_valid\$\S+")
    fifo_pending = cell(r"\\u_response_fifo\.read_pending\$\S+")
    stored = [cell(rf"\\u_response_fifo\.stored\[{b}\]\$\S+") for b in range(8)]
    stage_count = [cell(rf"\\u_response_fifo\.stage_count\[{b}\]\$\S+") for b in range(2)]
    rsp_valid = cell(r"\\u_response_fifo\.rsp_valid\$\S+")

    # biased patterns: register addresses near the map, queues and the fifo often empty
    def bias(seed):
        rng = random.Random(seed)
        words = [rng.choice([rng.randrange(0, 0x20), rng.randrange(0, 0x10000), rng.randrange(0, 0x400) & ~3,
                             rng.randrange(0, 0x14) & ~3]) for _ in range(WIDTH)]
        preset = {}
        for k, flop in enumerate(address):
            preset[design.pin_net(flop, "QN")] = sum((((word >> k) & 1) ^ 1) << i for i, word in enumerate(words))
        for flop, ones in [(ingress_valid, 3), (dist_pending, -3), (cell(r"\\link_in_up\$\S+"), 3)] + \
                [(cell(rf"\\slice_up_seen\[{k}\]\$\S+"), 3) for k in range(8)]:
            value = rng.getrandbits(WIDTH) | rng.getrandbits(WIDTH)
            value = value if ones > 0 else ~value & MASK
            preset[design.pin_net(flop, "QN")] = ~value & MASK
        for group in counts + [stored]:
            empty = rng.getrandbits(WIDTH) & rng.getrandbits(WIDTH)
            for flop in group:
                preset[design.pin_net(flop, "QN")] = empty | rng.getrandbits(WIDTH) | rng.getrandbits(WIDTH)
        return preset

    seeds = [11, 12, 13, 14, 15, 16]
    presets = {seed: bias(seed) for seed in seeds}
    reset_patterns = design.reset_patterns

    def reset_with_bias(seed):
        design.preset = presets[seed]
        reset_patterns(seed)
    design.reset_patterns = reset_with_bias

    def a(k):
        return lambda d: d.q(address[k])

    def zero(bits):
        def function(d):
            value = MASK
            for k in bits:
                value &= ~d.q(address[k])
            return value & MASK
        return function

    def word(index):
        def function(d):
            value = zero([0, 1])(d)
            for k in range(2, 16):
                bit = d.q(address[k])
                value &= bit if (index >> (k - 2)) & 1 else ~bit
            return value & MASK
        return function

    def read(d):
        return d.q(pending) & ~d.q(write) & MASK

    def cone_of(*cells):
        return lambda d: set().union(*(d.cone(d.pin_net(c, "D")) for c in cells))

    def fanout_of(flop):
        return lambda d: d.fanout(d.pin_net(flop, "QN"))

    csr_cone = cone_of(rdata[0], rdata[1], rdata[8], combine, pending,
                       cell(rf"\\{csr}\.cfg_timeout\[0\]\$\S+"))
    taps = [
        Tap("read", "access_pending & ~access_write", read, csr_cone, "+", "the read-data registers' cone"),
        Tap("write", "access_pending & access_write", lambda d: d.q(pending) & d.q(write), csr_cone, "+",
            "the CONTROL register's cone", optional=True),
        Tap("pending_n", "~access_pending", lambda d: d.q(pending), fanout_of(pending), "-",
            "the fan-out of access_pending"),
        Tap("write_n", "~access_write", lambda d: d.q(write), fanout_of(write), "-", "the fan-out of access_write"),
        Tap("read_identifier", "read of ID (access_pending & ~access_write & select_identifier)",
            lambda d: read(d) & word(0)(d), csr_cone, "+", "the read-data registers' cone"),
        Tap("select_busy", "select_busy", word(3), csr_cone, "+", "the read-data registers' cone"),
        Tap("upper_zero", "access_address[15:6] == 0 & ~access_address[3]",
            lambda d: zero(list(range(6, 16)) + [3])(d), csr_cone, "+", "the ID select's cone"),
        Tap("aligned", "access_address[1:0] == 0", zero([0, 1]), csr_cone, "+", "the ID select's cone"),
        Tap("address2", "access_address[2]", a(2), csr_cone, "+", "the selects' cone"),
        Tap("address4_n", "~access_address[4]", a(4), csr_cone, "-", "the selects' cone"),
        Tap("address5", "access_address[5]", a(5), csr_cone, "+", "the selects' cone"),
        Tap("wdata0", "access_wdata[0]", lambda d: d.q(wdata0), lambda d: csr_cone(d) | d.fanout(d.pin_net(wdata0, "QN")),
            "+", "the fan-out of access_wdata[0]"),
        Tap("csr_reset", "core reset of the register file", lambda d: d.q(core_reset), cone_of(pending, combine), "+",
            "the cone of access_pending"),
        Tap("ingress_idle", "~ingress_valid", lambda d: d.q(ingress_valid), fanout_of(ingress_valid), "-",
            "the fan-out of ingress_valid", register=ingress_valid),
        Tap("egress_idle", "~rsp_valid", lambda d: d.q(rsp_valid), fanout_of(rsp_valid), "-",
            "the fan-out of rsp_valid", register=rsp_valid),
        Tap("dist_pending", "u_distribution.read_pending", lambda d: d.q(dist_pending), fanout_of(dist_pending), "+",
            "the fan-out of the distribution's read_pending", register=dist_pending),
        Tap("dist_pending_n", "~u_distribution.read_pending", lambda d: d.q(dist_pending), fanout_of(dist_pending), "-",
            "the fan-out of the distribution's read_pending", register=dist_pending),
        Tap("bypass", "u_distribution.bypass", None, cone_of(*dist_valid), "+", "the cone of dist_valid"),
        Tap("dist_reset", "core reset of the distribution registers", lambda d: d.q(core_reset),
            cone_of(dist_pending, *dist_valid), "+", "the cone of the distribution register"),
        Tap("collect_idle", "~collect_valid", lambda d: d.q(collect_valid), fanout_of(collect_valid), "-",
            "the fan-out of collect_valid", register=collect_valid),
        Tap("fifo_rows", "~u_response_fifo.ram_empty (stored != 0)", nonzero_of(design, stored),
            cone_of(fifo_pending, *stored), "+", "the cone of the fifo's read_pending and row count"),
        Tap("fifo_pending", "u_response_fifo.read_pending", lambda d: d.q(fifo_pending), fanout_of(fifo_pending), "+",
            "the fan-out of the fifo's read_pending", register=fifo_pending),
        Tap("stage0", "u_response_fifo.stage_count[0]", lambda d: d.q(stage_count[0]), fanout_of(stage_count[0]), "+",
            "the fan-out of stage_count[0]", register=stage_count[0]),
        Tap("stage1_n", "~u_response_fifo.stage_count[1]", lambda d: d.q(stage_count[1]), fanout_of(stage_count[1]), "-",
            "the fan-out of stage_count[1]", register=stage_count[1]),
    ]
    read_select = [cell(rf"\\u_distribution\.read_select\[{k}\]\$\S+") for k in range(8)]
    distribution_cone = cone_of(dist_pending, *dist_valid, *read_select)
    for k in range(8):
        taps.append(Tap(f"queue{k}", f"~queue_empty[{k}] (queue {k} holds a request)", nonzero_of(design, counts[k]),
                        distribution_cone, "+", "the distribution register's cone"))

    # bypass: ingress_valid & an idle target queue with a credit & no queue read; found as the net
    # whose value moves dist_valid[k] off read_select's copy
    bypass_tap = next(t for t in taps if t.name == "bypass")
    bypass_tap.function = bypass_function(design, dist_valid)

    anchors = {
        "read": design.place(rdata[0]), "write": design.place(combine), "read_identifier": design.place(rdata[1]),
        "select_busy": design.place(rdata[8]), "upper_zero": design.place(rdata[0]), "aligned": design.place(rdata[0]),
        "address2": design.place(rdata[0]), "address4_n": design.place(rdata[0]), "address5": design.place(rdata[0]),
        "wdata0": design.place(rdata[0]), "csr_reset": design.place(pending),
    }
    for tap in taps:
        anchor = anchors.get(tap.name)
        if anchor is None:
            register = {"ingress_idle": ingress_valid, "egress_idle": rsp_valid, "dist_pending": dist_pending, "dist_pending_n": dist_pending,
                        "bypass": dist_pending, "dist_reset": dist_pending, "collect_idle": collect_valid,
                        "fifo_rows": fifo_pending, "fifo_pending": fifo_pending, "stage0": stage_count[0],
                        "stage1_n": stage_count[1]}.get(tap.name, dist_pending)
            anchor = design.place(register)
        choose_net(design, tap, seeds, anchor)
    net = {tap.name: tap.net for tap in taps if tap.net is not None}

    # the register pins that the change rewires
    d_nets = {
        "rdata0_d": design.pin_net(rdata[0], "D"), "rdata1_d": design.pin_net(rdata[1], "D"),
        "rdata8_d": design.pin_net(rdata[8], "D"), "ready_d": design.pin_net(req_ready, "D"),
    }
    net.update(d_nets)

    # logic, as (name, kind, inputs, meaning); names without a tap are new nets
    gates = []
    copies = {}
    write_tap = next(t for t in taps if t.name == "write")
    if top_layer(write_tap.layers) > HIGHEST_TAP_LAYER:
        write_tap.rtl += f" (its own net {def_name(write_tap.net)} reaches {write_tap.layers[-1]}, so it is rebuilt)"
        del net["write"]
        gates.append(("write", "nor2", ["pending_n", "write_n"], "access_pending & access_write"))
    for tap in taps:
        if tap.copy:
            register_name = tap.register.lstrip("\\").split("$")[0]
            net[tap.name + "_d"] = design.pin_net(tap.register, "D")
            copies[tap.name + "_d"] = register_name
            if tap.polarity == "-":
                gates.append((tap.name, "flop", [tap.name + "_d"], f"~{register_name} (QN of a copy of the register)"))
            else:
                gates.append((tap.name + "_n", "flop", [tap.name + "_d"], f"~{register_name} (QN of a copy of the register)"))
                gates.append((tap.name, "inv", [tap.name + "_n"], register_name))
    gates += [
        ("select_upper", "and2", ["upper_zero", "aligned"], "address[15:6] == 0, bit 3 low, aligned"),
        ("select_low", "nor2", ["address4_n", "address2"], "bit 4 high, bit 2 low"),
        ("select_drain_n", "nand2", ["select_upper", "select_low"], "~(select_upper & select_low)"),
        ("select_drain", "nor2", ["select_drain_n", "address5"], "select_drain, word 4"),
        ("write_drain_n", "nand2", ["write", "select_drain"], "~write enable of DRAIN"),
        ("write_drain", "inv", ["write_drain_n"], "write enable of DRAIN"),
        ("read_drain_n", "nand2", ["read", "select_drain"], "~read of DRAIN"),
        ("drain", "inv", ["drain_q_n"], "drain"),
        ("drain_hold_n", "aoi22", ["write_drain", "wdata0", "write_drain_n", "drain"], "~(write ? wdata[0] : drain)"),
        ("drain_d", "nor2", ["drain_hold_n", "csr_reset"], "next drain, cleared by the core reset"),
        ("drain_q_n", "flop", ["drain_d"], "~drain (QN)"),
        ("rdata0_old_n", "inv", ["rdata0_d"], "~read-data bit 0 of release 1.1"),
        ("rdata0_new", "oai22", ["rdata0_old_n", "read_identifier", "read_drain_n", "drain_q_n"],
         "read-data bit 0: ID bit 0 dropped, drain under the DRAIN select"),
        ("rdata1_new", "or2", ["rdata1_d", "read_identifier"], "read-data bit 1: ID bit 1 taken"),
        ("ready_new", "and2", ["ready_d", "drain_q_n"], "next req_ready, held low while drain is 1"),
        ("sent_idle", "nor2", ["bypass", "dist_pending"], "~(bypass | read_pending)"),
        ("sent_d", "nor2", ["sent_idle", "dist_reset"], "next sent"),
        ("sent_q_n", "flop", ["sent_d"], "~sent (QN)"),
        ("seen_d", "nor2", ["sent_q_n", "dist_reset"], "next sent_seen"),
        ("seen_q_n", "flop", ["seen_d"], "~sent_seen (QN)"),
        ("queues_01_idle", "nor2", ["queue0", "queue1"], "queues 0 and 1 empty"),
        ("queues_23_idle", "nor2", ["queue2", "queue3"], "queues 2 and 3 empty"),
        ("queues_45_idle", "nor2", ["queue4", "queue5"], "queues 4 and 5 empty"),
        ("queues_67_idle", "nor2", ["queue6", "queue7"], "queues 6 and 7 empty"),
        ("queues_03_busy", "nand2", ["queues_01_idle", "queues_23_idle"], "a queue of 0 to 3 holds a request"),
        ("queues_47_busy", "nand2", ["queues_45_idle", "queues_67_idle"], "a queue of 4 to 7 holds a request"),
        ("queues_idle", "nor2", ["queues_03_busy", "queues_47_busy"], "every request queue empty"),
        ("queued_busy", "nand2", ["queues_idle", "dist_pending_n"], "a queue or a queue read holds a request"),
        ("sent_busy", "nand2", ["sent_q_n", "seen_q_n"], "sent | sent_seen"),
        ("requests_idle", "nor2", ["queued_busy", "sent_busy"], "no request past the ingress register"),
        ("rows_idle", "nor2", ["fifo_rows", "fifo_pending"], "no row stored or read"),
        ("collected_idle", "and2", ["rows_idle", "collect_idle"], "no collected response, row or row read"),
        ("front_busy", "nand2", ["stage1_n", "egress_idle"], "stage_count[1] | rsp_valid"),
        ("front_idle", "nor2", ["front_busy", "stage0"], "staging entries and egress register empty"),
        ("request_idle", "and2", ["requests_idle", "ingress_idle"], "the top holds no request"),
        ("response_idle", "and2", ["collected_idle", "front_idle"], "the top holds no response"),
        ("top_idle", "and2", ["request_idle", "response_idle"], "~top_busy"),
        ("read_busy_n", "nand2", ["read", "select_busy"], "~read of BUSY"),
        ("read_top_busy", "nor2", ["read_busy_n", "top_idle"], "read of BUSY with top_busy"),
        ("rdata8_new", "or2", ["rdata8_d", "read_top_busy"], "read-data bit 8: top_busy under the BUSY select"),
    ]
    loads = {
        "rdata0_new": rdata[0], "rdata1_new": rdata[1], "rdata8_new": rdata[8], "ready_new": req_ready,
    }
    # positions of the existing drivers and loads
    fixed = {}
    for name, value in net.items():
        if value is None:
            continue
        source = design.driver.get(value)
        if source and source[0] in design.places:
            fixed[name] = design.place(source[0])
    for gate, load in loads.items():
        fixed["load:" + gate] = design.place(load)
    consumers = defaultdict(list)
    for name, kind, inputs, _ in gates:
        for source in inputs:
            consumers[source].append(name)
    table = []
    for name, kind, inputs, meaning in gates:
        table.append({"name": name, "kind": kind, "inputs": inputs,
                      "loads": consumers[name] + (["load:" + name] if name in loads else []), "meaning": meaning})
    chosen, gate_anchors = assign_spares(design, table, fixed)

    # scan: each used flop after the nearest CORE_CLK hop whose QN net and SE net stay on M1 to M3
    clock_nets = {design.pin_net(spare, "CLK") for spare, _ in chosen.values() if spare.startswith("spare_") and "_flop_" in spare}
    hops = chain_hops(design, set(n for n in design.loads if "core_clk" in n and n.startswith("clknet_leaf")))
    used_hops = set()
    restitch = {}
    for name, kind, _, _ in gates:
        if kind != "flop":
            continue
        spare = chosen[name][0]
        here = design.place(spare)
        options = []
        for first, second, qn in hops:
            if first in used_hops or second in used_hops:
                continue
            if top_layer(design.layers.get(qn, set())) > 3:
                continue
            enable = design.pin_net(first, "SE")
            if top_layer(design.layers.get(enable, set())) > HIGHEST_TAP_LAYER:
                continue
            # a hop on the spare's own clock leaf keeps the two new scan paths off the skew
            other_leaf = 0.0 if design.pin_net(first, "CLK") == design.pin_net(spare, "CLK") else 20.0
            options.append((distance(here, design.place(first)) + distance(here, design.place(second)) + other_leaf,
                            first, second, qn, enable))
        if not options:
            raise MapError(f"no chain hop on M1 to M3 near {spare}")
        length, first, second, qn, enable = min(options)
        used_hops.update((first, second))
        restitch[name] = (first, second, qn, enable, length)

    used = {source for _, _, inputs, _ in gates for source in inputs}
    taps = [tap for tap in taps if tap.name in used and tap.name in net]
    return write_change(design, taps, gates, chosen, restitch, net, loads, copies, args)


def zero_of(design, flops):
    def function(d):
        value = MASK
        for flop in flops:
            value &= ~d.q(flop)
        return value & MASK
    return function


def nonzero_of(design, flops):
    return lambda d: ~zero_of(design, flops)(d) & MASK


def bypass_function(design, dist_valid):
    """u_distribution.bypass from its registers: an arriving request whose queue is idle and has a credit."""
    cell = design.cell
    ingress_valid = cell(r"\\u_ingress\.ingress_valid\$\S+")
    address = [cell(rf"\\u_ingress\.ingress_data\[{64 + k}\]\$\S+") for k in range(48)]
    counts = [[cell(rf"\\u_request_queues\.queue\[{k}\]\.count\[{b}\]\$\S+") for b in range(5)] for k in range(8)]
    credits = [[cell(rf"\\u_distribution\.link\[{k}\]\.credit\[{b}\]\$\S+") for b in range(4)] for k in range(8)]
    link_in_up = cell(r"\\link_in_up\$\S+")
    slice_up = [cell(rf"\\slice_up_seen\[{k}\]\$\S+") for k in range(8)]
    pending = cell(r"\\u_distribution\.read_pending\$\S+")

    def function(d):
        hash_bits = []
        for bit in range(3):
            value = 0
            for byte in range(6):
                value ^= d.q(address[8 * byte + bit])
            hash_bits.append(value)
        empty = [zero_of(d, counts[k])(d) for k in range(8)]
        credit_ok = [d.q(link_in_up) & d.q(slice_up[k]) & nonzero_of(d, credits[k])(d) & MASK for k in range(8)]
        launch = 0
        for k in range(8):
            launch |= ~empty[k] & credit_ok[k]
        hit = 0
        for k in range(8):
            select = MASK
            for bit in range(3):
                select &= hash_bits[bit] if (k >> bit) & 1 else ~hash_bits[bit]
            hit |= select & empty[k] & credit_ok[k]
        return d.q(ingress_valid) & hit & ~launch & ~d.q(pending) & MASK
    return function


OUTPUT = {"flop": "QN"}


def write_change(design, taps, gates, chosen, restitch, net, loads, copies, args):
    lines = [
        "# Release 1.2 on the top's spare cells: the DRAIN register, BUSY bit 8 top_busy and",
        "# revision 2. Written by eco/map_drain.py from the base top's final netlist and DEF;",
        "# change the script and write it again rather than editing this file.",
        "layers M2-M3",
        "",
        "# existing nets, each found by simulating the cone of the register that reads it",
    ]
    for tap in taps:
        lines.append(f"#   {def_name(tap.net)}: {tap.rtl}, in {tap.found_in} (wired on {'-'.join(tap.layers) or 'no layer'})")
    rtl_pins = {"rdata0_d": "D of cross_rdata[0], moved off its register",
                "rdata1_d": "D of cross_rdata[1], moved off its register",
                "rdata8_d": "D of cross_rdata[8], moved off its register",
                "ready_d": "D of req_ready, moved off its register"}
    for name, register in copies.items():
        rtl_pins[name] = f"D of {register}, also the D of its copy on a spare flop, since each net of its output runs above M{HIGHEST_TAP_LAYER}"
    for name, meaning in rtl_pins.items():
        layers = "-".join(sorted(design.layers.get(net[name], set()))) or "no layer"
        lines.append(f"#   {def_name(net[name])}: {meaning} (wired on {layers})")
    lines += ["", "# spares, each the nearest free one of its kind to its inputs and loads"]
    for name, kind, _, meaning in gates:
        spare, length = chosen[name]
        lines.append(f"#   {spare} ({length:.1f} um): {meaning}")
    lines += ["", "# new nets"]
    new_nets = {}
    for name, kind, _, _ in gates:
        new_nets[name] = f"eco_drain_{name}"
        lines.append(f"new_net eco_drain_{name}")

    def source_net(source):
        return new_nets[source] if source in new_nets else def_name(net[source])

    for name, kind, inputs, meaning in gates:
        spare = chosen[name][0]
        lines += ["", f"# {meaning}"]
        for pin, source in zip(PINS[kind], inputs):
            lines.append(f"disconnect {spare}/{pin}")
            lines.append(f"connect {spare}/{pin} {source_net(source)}")
        lines.append(f"connect {spare}/{OUTPUT.get(kind, 'Y')} {new_nets[name]}")
        if kind == "flop":
            first, second, qn, enable, length = restitch[name]
            lines += [f"# scan: after {def_name(first)}, ahead of {def_name(second)} ({length:.1f} um)",
                      f"disconnect {spare}/SE", f"connect {spare}/SE {def_name(enable)}",
                      f"disconnect {spare}/SI", f"connect {spare}/SI {def_name(qn)}",
                      f"disconnect {def_name(second)}/SI", f"connect {def_name(second)}/SI {new_nets[name]}"]
    lines += ["", "# registers moved to the new logic"]
    for name, register in loads.items():
        lines.append(f"disconnect {def_name(register)}/D")
        lines.append(f"connect {def_name(register)}/D {new_nets[name]}")
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    sys.exit(main())
