#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ACCESS_ERROR = re.compile(r"DRT-1231\]\s+Pin (\S+) does not have access point")
WIRE_STATUS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
STANDARD_CELL = re.compile(r"_ASAP7_75t_[LRS]L?$")
SPECIAL_WORDS = {"DO", "BY", "STEP", "N", "S", "E", "W", "FN", "FS", "FE", "FW", "RING",
                 "PADRING", "BLOCKRING", "STRIPE", "FOLLOWPIN", "IOWIRE", "COREWIRE", "BLOCKWIRE", "BLOCKAGEWIRE",
                 "FILLWIRE", "FILLWIREOPC", "DRCFILL"}


class ChangeError(Exception):
    pass


# change file

def parse_change(text):
    """Edits and route layers of a change file, in file order."""
    edits = []
    layers = None
    declared = set()
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        keyword = words[0]
        if keyword == "new_net" and len(words) == 2:
            if words[1] in declared:
                raise ChangeError(f"line {number}: net {words[1]} declared twice")
            declared.add(words[1])
            edits.append(("new_net", words[1]))
        elif keyword == "disconnect" and len(words) == 2:
            edits.append(("disconnect", *split_pin(words[1], number)))
        elif keyword == "connect" and len(words) == 3:
            edits.append(("connect", *split_pin(words[1], number), words[2]))
        elif keyword == "layers" and len(words) == 2:
            if layers is not None:
                raise ChangeError(f"line {number}: layers given twice")
            layers = words[1].split("-")
            if len(layers) != 2 or not all(re.fullmatch(r"M\d+", layer) for layer in layers) \
                    or int(layers[0][1:]) > int(layers[1][1:]):
                raise ChangeError(f"line {number}: layers takes a range such as M2-M3, not {words[1]}")
        else:
            raise ChangeError(f"line {number}: not a change: {line}")
    if not any(edit[0] in ("connect", "disconnect") for edit in edits):
        raise ChangeError("no connection to make or break")
    pins = [edit[1:3] for edit in edits if edit[0] == "connect"]
    for pin in set(pins):
        if pins.count(pin) > 1:
            raise ChangeError(f"{pin[0]}/{pin[1]} is connected twice")
    return edits, layers


def split_pin(text, number):
    instance, slash, pin = text.rpartition("/")
    if not slash or not instance or not pin:
        raise ChangeError(f"line {number}: {text} is not INSTANCE/PIN")
    return instance, pin


# DEF nets

class Def:
    """A DEF file as lines, with its nets by name."""

    def __init__(self, text):
        self.lines = text.splitlines(keepends=True)
        self.sections = {}
        self.special = self.section("SPECIALNETS")
        self.regular = self.section("NETS")
        self.nets = {}
        for name, start, end in self.entries(*self.regular):
            self.nets[name] = (start, end)

    @classmethod
    def read(cls, path):
        return cls(Path(path).read_text())

    def section(self, keyword):
        start = next((index for index, line in enumerate(self.lines) if line.split()[:1] == [keyword]), None)
        if start is None:
            raise ChangeError(f"no {keyword} section")
        end = next((index for index in range(start, len(self.lines)) if self.lines[index].split()[:2] == ["END", keyword]),
                   None)
        if end is None:
            raise ChangeError(f"{keyword} section has no end")
        self.sections[keyword] = (start, end)
        return start, end

    def entries(self, start, end):
        index = start + 1
        while index < end:
            words = self.lines[index].split()
            if words[:1] != ["-"]:
                raise ChangeError(f"line {index + 1}: no entry starts here")
            first = index
            while self.lines[index].split()[-1:] != [";"]:
                index += 1
                if index >= end:
                    raise ChangeError(f"line {first + 1}: entry {words[1]} has no end")
            yield words[1], first, index + 1
            index += 1

    def text(self, name):
        start, end = self.nets[name]
        return "".join(self.lines[start:end])

    def outside_nets(self):
        """Every line but the nets' own, with the net count left out."""
        start, end = self.regular
        return self.lines[:start] + self.lines[end + 1:]


def tokens(text):
    return text.replace("(", " ( ").replace(")", " ) ").split()


def parse_net(text):
    """Name, connections, options and wiring statements of one net."""
    words = tokens(text)
    if words[0] != "-" or words[-1] != ";":
        raise ChangeError(f"not a net: {text[:60]}")
    name = words[1]
    index = 2
    connections = []
    while words[index] == "(":
        close = words.index(")", index)
        connections.append(tuple(words[index + 1:index + 3]))
        index = close + 1
    options = []
    wiring = []
    while words[index] != ";":
        if words[index] != "+":
            raise ChangeError(f"net {name}: unexpected {words[index]}")
        keyword = words[index + 1]
        stop = index + 2
        while words[stop] not in ("+", ";"):
            stop += 1
        if keyword in WIRE_STATUS:
            wiring.append((keyword, words[index + 2:stop]))
        else:
            options.append((keyword, words[index + 2:stop]))
        index = stop
    return name, connections, options, wiring


def paths(name, wiring):
    """Each path of a net's wiring as (status, layer, taper, elements)."""
    for status, words in wiring:
        pieces = [[]]
        for word in words:
            if word == "NEW":
                pieces.append([])
            else:
                pieces[-1].append(word)
        for piece in pieces:
            if not piece:
                raise ChangeError(f"net {name}: empty path")
            layer, rest = piece[0], piece[1:]
            taper = bool(rest) and rest[0] == "TAPER"
            if taper:
                rest = rest[1:]
            yield status, layer, taper, path_elements(name, rest)


def path_elements(name, words):
    """Points (x, y, ext or None), vias and patches of one path, with * resolved."""
    elements = []
    x = y = None
    index = 0
    while index < len(words):
        word = words[index]
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            if len(values) not in (2, 3):
                raise ChangeError(f"net {name}: point {' '.join(values)}")
            x = x if values[0] == "*" else int(values[0])
            y = y if values[1] == "*" else int(values[1])
            if x is None or y is None:
                raise ChangeError(f"net {name}: * with no point before it")
            elements.append(("point", x, y, int(values[2]) if len(values) == 3 else None))
            index = close + 1
        elif word == "RECT":
            if words[index + 1] != "(" or words[index + 6] != ")":
                raise ChangeError(f"net {name}: patch {' '.join(words[index:index + 7])}")
            elements.append(("rect", *(int(value) for value in words[index + 2:index + 6])))
            index += 7
        elif word in ("MASK", "VIRTUAL", "STYLE", "TAPERRULE"):
            raise ChangeError(f"net {name}: {word} in wiring is not handled")
        else:
            if not elements or elements[-1][0] != "point":
                raise ChangeError(f"net {name}: via {word} with no point")
            if index + 1 < len(words) and re.fullmatch(r"F?[NSEW]", words[index + 1]):
                raise ChangeError(f"net {name}: rotated via {word}")
            elements.append(("via", word))
            index += 1
    return elements


# shapes of regular wiring, for the held copy

def routing_widths(lef_path, units):
    widths = {}
    layer = None
    routing = False
    for line in Path(lef_path).read_text().splitlines():
        words = line.split("#", 1)[0].split()
        if words[:1] == ["LAYER"] and len(words) == 2 and layer is None:
            layer, routing = words[1], False
        elif layer and words[:2] == ["END", layer]:
            layer = None
        elif layer and words[:2] == ["TYPE", "ROUTING"]:
            routing = True
        elif layer and routing and words[:1] == ["WIDTH"] and len(words) == 3 and layer not in widths:
            widths[layer] = round(float(words[1]) * units)
    return widths


def rule_widths(design):
    rules = {}
    if not any(line.startswith("NONDEFAULTRULES") for line in design.lines):
        return rules
    start, end = design.section("NONDEFAULTRULES")
    name = None
    for line in design.lines[start + 1:end]:
        words = line.split()
        if words[:1] == ["-"]:
            name = words[1]
            rules[name] = {}
        elif words[:2] == ["+", "LAYER"] and "WIDTH" in words:
            rules[name][words[2]] = int(words[words.index("WIDTH") + 1])
    return rules


def net_shapes(name, options, wiring, widths, rules):
    """Rectangles and vias of a net's regular wiring, as the database draws them."""
    rule = next((values[0] for keyword, values in options if keyword == "NONDEFAULTRULE"), None)
    rects = []
    vias = []
    for _status, layer, taper, elements in paths(name, wiring):
        width = rules[rule][layer] if rule and not taper else widths[layer]
        half = width // 2
        previous = None
        for element in elements:
            kind = element[0]
            if previous is None and kind != "point":
                raise ChangeError(f"net {name}: {kind} with no point before it on {layer}")
            if kind == "point":
                if previous is not None:
                    rects.append((layer, *segment(name, previous, element[1:], half)))
                previous = element[1:]
            elif kind == "rect":
                x, y = previous[:2]
                rects.append((layer, x + element[1], y + element[2], x + element[3], y + element[4]))
            elif element is not elements[-1]:
                raise ChangeError(f"net {name}: wiring after the via {element[1]} is not handled")
            else:
                vias.append((layer, previous[0], previous[1], element[1]))
    return rects, vias


def segment(name, start, end, half):
    (x1, y1, ext1), (x2, y2, ext2) = start, end
    ext1 = half if ext1 is None else ext1
    ext2 = half if ext2 is None else ext2
    if y1 == y2 and x1 != x2:
        (low, low_ext), (high, high_ext) = sorted(((x1, ext1), (x2, ext2)))
        return low - low_ext, y1 - half, high + high_ext, y1 + half
    if x1 == x2 and y1 != y2:
        (low, low_ext), (high, high_ext) = sorted(((y1, ext1), (y2, ext2)))
        return x1 - half, low - low_ext, x1 + half, high + high_ext
    raise ChangeError(f"net {name}: segment ({x1} {y1}) ({x2} {y2}) is neither horizontal nor vertical")


def special_entry(name, connections, options, rects, vias):
    lines = ["    - " + name + "".join(f" ( {instance} {pin} )" for instance, pin in connections)]
    use = next((values for keyword, values in options if keyword == "USE"), None)
    lines[-1] += (" + USE " + use[0]) if use else ""
    for layer, x1, y1, x2, y2 in rects:
        lines.append(f"      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
    for index, (layer, x, y, via) in enumerate(vias):
        lines.append(f"      {'+ ROUTED' if index == 0 else 'NEW'} {layer} 0 ( {x} {y} ) {via}")
    return "\n".join(lines) + " ;\n"


def def_units(design):
    return int(next(line.split()[3] for line in design.lines if line.startswith("UNITS DISTANCE MICRONS")))


def hold(patched, lef, reroute, blocks=()):
    """The patched DEF with every net outside the reroute set made special, its wires as special shapes, and the
    given routing obstructions (layer, x1, y1, x2, y2) added to its blockages."""
    design = Def(patched) if isinstance(patched, str) else patched
    widths = routing_widths(lef, def_units(design))
    rules = rule_widths(design)
    missing = sorted(set(reroute) - set(design.nets))
    if missing:
        raise ChangeError(f"no such net in the patched DEF: {' '.join(missing)}")
    held = []
    kept = []
    for name in design.nets:
        net_name, connections, options, wiring = parse_net(design.text(name))
        if name in reroute:
            kept.append(unrouted(design.text(name), net_name, connections, options))
        else:
            rects, vias = net_shapes(name, options, wiring, widths, rules)
            held.append(special_entry(name, connections, options, rects, vias))
    special_start, special_end = design.special
    regular_start, regular_end = design.regular
    special_count = int(design.lines[special_start].split()[1])
    output = design.lines[:special_start]
    if blocks:
        if any(line.split()[:1] == ["BLOCKAGES"] for line in design.lines):
            raise ChangeError("the patched DEF has blockages of its own, which the held copy does not merge")
        output.append(f"BLOCKAGES {len(blocks)} ;\n")
        output += [f"    - LAYER {layer} RECT ( {x1} {y1} ) ( {x2} {y2} ) ;\n" for layer, x1, y1, x2, y2 in blocks]
        output.append("END BLOCKAGES\n")
    output.append(f"SPECIALNETS {special_count + len(held)} ;\n")
    output += design.lines[special_start + 1:special_end]
    output += held
    output += design.lines[special_end:regular_start]
    output.append(f"NETS {len(kept)} ;\n")
    output += kept
    output += design.lines[regular_end:]
    return "".join(output), len(held)


def unrouted(text, name, connections, options):
    if not any(keyword in WIRE_STATUS for keyword in tokens(text)):
        return text
    line = "    - " + name + "".join(f" ( {instance} {pin} )" for instance, pin in connections)
    for keyword, values in options:
        line += f" + {keyword} {' '.join(values)}".rstrip()
    return line + " ;\n"


# splice and database wires

def splice(patched, routed, reroute):
    """The patched DEF with the rerouted nets' entries taken from the router's DEF."""
    lines = list(patched.lines)
    for name in sorted(reroute, key=lambda net: patched.nets[net][0], reverse=True):
        if name not in routed.nets:
            raise ChangeError(f"net {name} is not in the routed DEF")
        start, end = patched.nets[name]
        lines[start:end] = [routed.text(name)]
    return "".join(lines)


def encoder_lines(design, names):
    """The rerouted nets' wiring as steps of the database's wire encoder."""
    output = []
    for name in names:
        _net, _connections, _options, wiring = parse_net(design.text(name))
        output.append(f"net\t{name}")
        for status, layer, taper, elements in paths(name, wiring):
            output.append(f"path\t{layer}\t{status}\t{int(taper)}")
            for element in elements:
                output.append("\t".join(str(value) for value in element if value is not None))
        output.append("end")
    return "\n".join(output) + "\n"


# comparison

def compare(base, final, reroute):
    """Differences between two DEFs outside the rerouted nets, one line each."""
    problems = []
    if base.outside_nets() != final.outside_nets():
        before = base.outside_nets()
        after = final.outside_nets()
        line = next((index for index, pair in enumerate(zip(before, after)) if pair[0] != pair[1]), min(len(before), len(after)))
        problems.append(f"outside the nets the DEFs differ from line {line + 1} of that part: "
                        f"{(before[line] if line < len(before) else '(end)').strip()[:80]}")
    for name in sorted(set(base.nets) - set(final.nets) - set(reroute)):
        problems.append(f"net {name} is gone")
    for name in sorted(set(final.nets) - set(base.nets) - set(reroute)):
        problems.append(f"net {name} is new and not in the change")
    changed = []
    for name in base.nets:
        if name in reroute or name not in final.nets:
            continue
        if base.text(name) != final.text(name):
            before = parse_net(base.text(name))
            after = parse_net(final.text(name))
            what = "connections" if sorted(before[1]) != sorted(after[1]) else \
                "wiring" if before[3] != after[3] else "options"
            changed.append(f"net {name}: {what} changed")
    return problems + changed


# layers

def stack(lef_path):
    """Routing and cut layers of the technology LEF from the bottom up, and its vias' layers."""
    layers = []
    vias = {}
    block = None
    for line in Path(lef_path).read_text().splitlines():
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if block is None:
            if words[0] == "PROPERTYDEFINITIONS":
                block = ("properties", "PROPERTYDEFINITIONS")
            elif words[0] in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and len(words) >= 2:
                block = (words[0], words[1])
                if words[0] == "VIA":
                    vias[words[1]] = []
            continue
        kind, name = block
        if words[:2] == ["END", name]:
            block = None
        elif kind == "LAYER" and words[0] == "TYPE" and len(words) >= 2:
            if words[1] in ("ROUTING", "CUT") and name not in (layer for layer, _ in layers):
                layers.append((name, words[1]))
        elif kind == "VIA" and words[0] == "LAYER" and len(words) >= 2:
            vias[name] = sorted(set(vias[name]) | {words[1]})
    if block is not None:
        raise ChangeError(f"{lef_path}: {block[0]} {block[1]} has no end")
    if not layers:
        raise ChangeError(f"{lef_path}: no routing or cut layer")
    return [layer for layer, _ in layers], vias


def design_vias(design):
    """Layers of each via that the DEF's VIAS section defines."""
    vias = {}
    if not any(line.startswith("VIAS ") for line in design.lines):
        return vias
    start, end = design.section("VIAS")
    for name, first, last in design.entries(start, end):
        words = tokens("".join(design.lines[first:last]))
        found = []
        for index, word in enumerate(words[:-1]):
            if word in ("RECT", "POLYGON"):
                found.append(words[index + 1])
            elif word == "LAYERS":
                found += words[index + 1:index + 4]
        if not found:
            raise ChangeError(f"via {name} of the DEF has no layer")
        vias[name] = sorted(set(found))
    return vias


class Layers:
    """The kit's stack and every via's layers, for the wiring of one design."""

    def __init__(self, lef_path, design):
        self.stack, self.vias = stack(lef_path)
        self.vias.update(design_vias(design))
        for via, names in self.vias.items():
            unknown = [name for name in names if name not in self.stack]
            if unknown:
                raise ChangeError(f"via {via} is on {' '.join(unknown)}, which the kit's stack does not hold")

    def layer(self, name, where):
        if name not in self.stack:
            raise ChangeError(f"{where}: layer {name} is not in the kit's stack")
        return name

    def via(self, name, where):
        if name not in self.vias:
            raise ChangeError(f"{where}: via {name} is defined neither in the technology LEF nor in the DEF")
        return self.vias[name]

    def ordered(self, names):
        return [name for name in self.stack if name in names]

    def net(self, design, name):
        """Layers of one regular net's wiring: its paths, patches and the three layers of each via."""
        _net, _connections, _options, wiring = parse_net(design.text(name))
        found = set()
        for _status, layer, _taper, elements in paths(name, wiring):
            found.add(self.layer(layer, f"net {name}"))
            for element in elements:
                if element[0] == "via":
                    found.update(self.via(element[1], f"net {name}"))
        return found

    def statements(self, text):
        """The words of a DEF entry after its connections, split at each + and NEW."""
        words = tokens(text)
        statements = []
        for word in words[words.index("+"):] if "+" in words else []:
            if word in ("+", "NEW"):
                statements.append([] if word == "+" else ["NEW"])
            elif word != ";":
                statements[-1].append(word)
        return statements

    def special(self, text, where):
        """Layers of a special net's wires, patches, polygons and vias."""
        found = set()
        wiring = False
        for words in self.statements(text):
            if words[:1] in (["ROUTED"], ["FIXED"], ["COVER"], ["NEW"]):
                found.add(self.layer(words[1], where))
                wiring, words = True, words[2:]
            elif words[:1] in (["SHAPE"], ["STYLE"], ["MASK"]) and wiring:
                words = words[2:]
            else:
                wiring = False
                if words[:1] in (["RECT"], ["POLYGON"]):
                    found.add(self.layer(words[1], where))
                elif words[:1] == ["SHIELD"]:
                    raise ChangeError(f"{where}: shield wiring is not read")
                continue
            for word in words:
                if word in self.vias:
                    found.update(self.vias[word])
                elif not (re.fullmatch(r"-?\d+|\*|[()]", word) or word in SPECIAL_WORDS):
                    raise ChangeError(f"{where}: {word} in special wiring is not read")
        return found

    def pins(self, text):
        """Layers of the pins' shapes and vias."""
        found = set()
        for words in self.statements(text):
            if words[:1] in (["LAYER"], ["POLYGON"]):
                found.add(self.layer(words[1], "pins"))
            elif words[:1] == ["VIA"]:
                found.update(self.via(words[1], "pins"))
        return found

    def used(self, design):
        """Every layer that the design's own wiring, supply shapes and pins are drawn on."""
        found = set()
        for name in design.nets:
            found |= self.net(design, name)
        start, end = design.special
        for name, first, last in design.entries(start, end):
            found |= self.special("".join(design.lines[first:last]), f"special net {name}")
        if any(line.startswith("PINS ") for line in design.lines):
            start, end = design.section("PINS")
            for name, first, last in design.entries(start, end):
                found |= self.pins("".join(design.lines[first:last]))
        if any(line.startswith("FILLS ") for line in design.lines):
            raise ChangeError("the DEF holds fill shapes, which are not read")
        return found


def layer_table(base, final, reroute, lef):
    """Layers of the removed and the new wiring of each rerouted net, and the layers that the change keeps."""
    layers = Layers(lef, base)
    used = layers.used(base)
    rows = []
    touched = set()
    for name in sorted(reroute):
        removed = layers.net(base, name) if name in base.nets else set()
        if name not in final.nets:
            raise ChangeError(f"rerouted net {name} is not in the final DEF")
        new = layers.net(final, name)
        pins = len(parse_net(final.text(name))[1])
        if pins > 1 and not new:
            raise ChangeError(f"rerouted net {name} has {pins} pins and no wiring in the final DEF")
        rows.append((name, layers.ordered(removed), layers.ordered(new)))
        touched |= removed | new
    kept = layers.ordered(used - touched)
    return rows, layers.ordered(used), layers.ordered(touched), kept


# route rounds

def route(arguments):
    """Rounds of routing the changed nets with every other net held, each spliced into the patched DEF and checked
    there with the other nets' wiring as regular wires.

    The router judges its own wires against the held nets' special shapes, but it does not judge corner spacing
    against them (21 Corner Spacing markers on M2 and M3 at sign-off, run 39). So each splice is checked by the
    router's own rule check with every net regular, and each marker between a changed net and a held one becomes a
    routing obstruction over the marker's box in the next round's held copy, which keeps the new wiring off it.
    A marker between a changed net and a held one, whether the check finds it or the router leaves it, frees the held
    net instead where --free-top allows, and the next round routes both. A marker between two rerouted nets that
    the lengthened patches leave is routed again in the next round. A round ends the route when no marker on a
    rerouted net is left but those of one net's own shapes, which are listed.

    The freed nets and obstructions in force after each round are written to route_state.txt in the work folder,
    and --start reads such a file, so that a route may begin where an earlier one of the same change ended."""
    work = Path(arguments.work)
    patched = Def.read(arguments.patched)
    changed = read_names(arguments.changed)
    released = {}
    blocks = []
    rows = []
    layers = Layers(arguments.lef, patched)
    allowed = route_range(layers, arguments.free_top)
    masters = cell_masters(patched)
    if arguments.start:
        released, blocks = read_state(arguments.start, patched, layers, allowed, masters, changed)
        rows.append(f"start: {len(released)} nets freed and {len(blocks)} obstructions from {arguments.start}")
    for round_number in range(1, arguments.rounds + 1):
        reroute = set(changed) | set(released)
        held, count = hold(patched, arguments.lef, reroute, [block[:5] for block in blocks])
        (work / "held.def").write_text(held)
        (work / "reroute.txt").write_text("".join(f"{name}\n" for name in sorted(reroute)))
        log = work / f"route_{round_number}.log"
        print(f"metal_change: round {round_number}, {len(reroute)} nets to route, {count} held, "
              f"{len(blocks)} obstructions")
        status = session(arguments.tool, log, "route")
        if status != 0:
            pins = ACCESS_ERROR.findall(log.read_text())
            if not pins:
                raise ChangeError(f"the router stopped in round {round_number} ({log}), not on DRT-1231")
            fresh = {}
            for pin in pins:
                net = pin_net(patched, pin)
                if net is None or net in changed:
                    raise ChangeError(f"DRT-1231 names pin {pin} of {net or 'no net'}, which rerouting cannot free")
                if net not in released:
                    fresh[net] = f"DRT-1231, pin {pin} without access point in round {round_number}"
            if not fresh:
                raise ChangeError(f"DRT-1231 again on released nets in round {round_number}")
            released.update(fresh)
            rows.append(f"round {round_number}: router stopped on DRT-1231, {len(fresh)} nets freed")
            continue
        violations = drc_count(arguments.drc)
        if violations:
            # The router leaves a violation against a held net when no way
            # round the held wiring reaches the pin; the held net is freed if
            # it may be, so that the router moves both, else it gets an
            # obstruction and the round is repeated.
            markers = read_markers(arguments.drc, counted=False)
            if len(markers) != violations:
                raise ChangeError(f"{arguments.drc}: {len(markers)} markers read, {violations} violations")
            if any(not any(net in reroute for net in nets) for _kind, _layer, nets, _box in markers):
                raise ChangeError(f"the router left {violations} violations ({arguments.drc}), "
                                  "some not on a rerouted net")
            fresh = obstructions(markers, reroute, def_units(patched), round_number)
            rows.append(f"round {round_number}: the router left {violations} violations"
                        + "".join(f"\n  {why} on {layer} at {x1 / 1000:.3f} {y1 / 1000:.3f} um"
                                  for layer, x1, y1, _x2, _y2, _number, why in fresh))
            blocks += free_or_block(fresh, patched, layers, allowed, masters, released, round_number)
            write_state(work / "route_state.txt", released, blocks)
            continue
        routed = Def.read(arguments.routed)
        order = sorted(reroute, key=lambda net: patched.nets[net][0])
        (work / "spliced.def").write_text(splice(patched, routed, order))
        boxes = check_boxes(routed, order, arguments.lef)
        (work / "check_boxes.txt").write_text("".join(" ".join(map(str, box)) + "\n" for box in boxes))
        report = work / f"check_{round_number}.rpt"
        report.unlink(missing_ok=True)
        if session(arguments.tool, work / f"check_{round_number}.log", "check", CHECK_REPORT=str(report)) != 0 \
                or not report.exists():
            raise ChangeError(f"the check of round {round_number} did not finish ({work / f'check_{round_number}.log'})")
        markers = sorted(set((kind, layer, tuple(nets), box) for kind, layer, nets, box in read_markers(report)))
        alone = []
        fresh = obstructions(markers, reroute, def_units(patched), round_number, alone)
        rows.append(f"round {round_number}: {len(fresh)} markers between rerouted and held nets, {len(alone)} on "
                    f"rerouted nets alone, {len(markers) - len(fresh) - len(alone)} between held nets alone, "
                    f"in {len(boxes)} boxes of 10 um"
                    + "".join(f"\n  {why} on {layer} at {x1 / 1000:.3f} {y1 / 1000:.3f} um"
                              for layer, x1, y1, _x2, _y2, _number, why in fresh)
                    + "".join(f"\n  {where}" for where in alone))
        if not fresh and not pairs_of(markers, reroute):
            break
        # The markers seen so far lie at the router's patches: a rerouted net's
        # patch ends a few nm short of a held line end on the next track. Such a
        # patch is lengthened past the held corner, and the splice is checked
        # again in the same tiles.
        repaired, repairs = lengthen_patches(routed, markers, reroute, def_units(patched))
        rows.append(f"round {round_number}: {len(repairs)} patches lengthened" + "".join(f"\n  {row}" for row in repairs))
        if repairs:
            (work / "spliced.def").write_text(splice(patched, repaired, order))
            report = work / f"check_{round_number}_lengthened.rpt"
            report.unlink(missing_ok=True)
            if session(arguments.tool, work / f"check_{round_number}_lengthened.log", "check",
                       CHECK_REPORT=str(report)) != 0 or not report.exists():
                raise ChangeError(f"the check of round {round_number}'s lengthened patches did not finish")
            markers = sorted(set((kind, layer, tuple(nets), box) for kind, layer, nets, box in read_markers(report)))
            alone = []
            fresh = obstructions(markers, reroute, def_units(patched), round_number, alone)
            rows.append(f"round {round_number}, patches lengthened: {len(fresh)} markers between rerouted and held "
                        f"nets, {len(alone)} on rerouted nets alone, {len(markers) - len(fresh) - len(alone)} "
                        "between held nets alone"
                        + "".join(f"\n  {why} on {layer} at {x1 / 1000:.3f} {y1 / 1000:.3f} um"
                                  for layer, x1, y1, _x2, _y2, _number, why in fresh)
                        + "".join(f"\n  {where}" for where in alone))
            if not fresh and not pairs_of(markers, reroute):
                routed = repaired
                break
            (work / "spliced.def").write_text(splice(patched, routed, order))
        blocks += free_or_block(fresh, patched, layers, allowed, masters, released, round_number)
        write_state(work / "route_state.txt", released, blocks)
    else:
        raise ChangeError(f"the route did not end clean in {arguments.rounds} rounds: " + "; ".join(
            row.splitlines()[0] for row in rows))
    summary = Path(arguments.drc).with_name("route_check.txt")
    summary.write_text("\n".join(rows) + "\n" + "".join(
        f"obstruction {layer} {x1} {y1} {x2} {y2} from round {number}: {why}\n"
        for layer, x1, y1, x2, y2, number, why in blocks))
    (work / "released.txt").write_text("".join(f"{name}\t{why}\n" for name, why in sorted(released.items())))
    reroute = sorted(set(changed) | set(released), key=lambda net: patched.nets[net][0])
    (work / "wires.txt").write_text(encoder_lines(routed, reroute))
    print(f"metal_change: {len(changed)} changed nets and {len(released)} released nets spliced, "
          f"{len(blocks)} obstructions in {round_number} rounds")


def pairs_of(markers, reroute):
    """The markers between two nets that are both rerouted."""
    return [marker for marker in markers if len(marker[2]) == 2 and all(net in reroute for net in marker[2])]


def write_state(path, released, blocks):
    """The freed nets and the obstructions in force, one a line, for --start."""
    path.write_text("".join(f"free\t{name}\t{why}\n" for name, why in released.items()) + "".join(
        f"block\t{layer}\t{x1}\t{y1}\t{x2}\t{y2}\t{why}, from round {number}\n"
        for layer, x1, y1, x2, y2, number, why in blocks))


def read_state(path, patched, layers, allowed, masters, changed):
    """The freed nets and obstructions of a state file; a net that may not be freed, or is changed, stops it."""
    released = {}
    blocks = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split("\t")
        if words[0] == "free" and len(words) == 3:
            if words[1] in changed or not releasable(patched, words[1], layers, allowed, masters):
                raise ChangeError(f"{path}, line {number}: {words[1]} may not be freed")
            released[words[1]] = words[2]
        elif words[0] == "block" and len(words) == 7 and all(re.fullmatch(r"-?\d+", word) for word in words[2:6]):
            blocks.append((words[1], *map(int, words[2:6]), 0, words[6]))
        else:
            raise ChangeError(f"{path}, line {number}: not read: {line}")
    return released, blocks


def free_or_block(fresh, patched, layers, allowed, masters, released, round_number):
    """A held neighbour between standard cells whose wiring reaches no layer above --free-top is freed (added to
    released) and routed with the changed nets, so that the router judges the pair itself; the obstructions of the
    markers whose neighbours may not all be freed are returned."""
    blocks = []
    for block in fresh:
        neighbours = block[6].split(" and ", 1)[1].split()
        free = [net for net in neighbours if releasable(patched, net, layers, allowed, masters)]
        if free and len(free) == len(neighbours):
            for net in free:
                released.setdefault(net, f"{block[6]} on {block[0]} in round {round_number}")
        else:
            blocks.append(block)
    return blocks


PATCH = re.compile(r"^(\s*(?:\+ ROUTED|NEW) (\S+) \( (-?\d+) (-?\d+) \) RECT \( )(-?\d+) (-?\d+) (-?\d+) (-?\d+)( \).*)$")


def lengthen_patches(routed, markers, reroute, units):
    """The routed DEF with each router patch that forms a marker's corner lengthened 1 nm past the facing corner,
    along the marker's shorter side; the rows say what was lengthened. A marker between two nets is taken where
    either is rerouted, the first rerouted net's patch first. A marker at any other shape is left."""
    lines = list(routed.lines)
    rows = []
    for kind, layer, nets, box in markers:
        moved = [net for net in nets if net in reroute]
        if not moved or len(nets) != 2:
            continue
        x1, y1, x2, y2 = (round(value * units) for value in box)
        corners = {(x1, y1), (x1, y2), (x2, y1), (x2, y2)}
        indices = [index for net in moved for index in range(*routed.nets[net])]
        owner = {index: net for net in moved for index in range(*routed.nets[net])}
        for index in indices:
            found = PATCH.match(lines[index].rstrip("\n"))
            if not found or found.group(2) != layer:
                continue
            x, y = int(found.group(3)), int(found.group(4))
            offsets = [int(found.group(number)) for number in range(5, 9)]
            rect = [x + offsets[0], y + offsets[1], x + offsets[2], y + offsets[3]]
            corner = next((point for point in [(rect[0], rect[1]), (rect[0], rect[3]), (rect[2], rect[1]),
                                               (rect[2], rect[3])] if point in corners), None)
            if corner is None:
                continue
            if x2 - x1 <= y2 - y1:
                side, step = (2, x2 - x1 + 1) if corner[0] == rect[2] else (0, -(x2 - x1 + 1))
            else:
                side, step = (3, y2 - y1 + 1) if corner[1] == rect[3] else (1, -(y2 - y1 + 1))
            offsets[side] += step
            newline = "\n" if lines[index].endswith("\n") else ""
            lines[index] = found.group(1) + " ".join(map(str, offsets)) + found.group(9) + newline
            rows.append(f"{owner[index]} on {layer}: patch at ( {x} {y} ) {' '.join(found.group(number) for number in range(5, 9))}"
                        f" to {' '.join(map(str, offsets))}, against {' '.join(net for net in nets if net != owner[index])}")
            break
    return Def("".join(lines)), rows


def route_range(layers, top):
    """The kit's layers from the bottom up to the top layer that a freed neighbour's wiring may reach, or None when
    none is given (then no neighbour is freed)."""
    if top is None:
        return None
    if top not in layers.stack:
        raise ChangeError(f"--free-top {top} is not in the kit's stack")
    return set(layers.stack[:layers.stack.index(top) + 1])


def cell_masters(design):
    """Each component's master, for the nets that may be freed."""
    start, end = design.section("COMPONENTS")
    masters = {}
    for line in design.lines[start + 1:end]:
        words = line.split()
        if words[:1] == ["-"]:
            masters[words[1]] = words[2]
    return masters


def releasable(patched, net, layers, allowed, masters):
    """A held net that may be freed: a signal net between standard cells (no port, memory or block pin, whose pins
    lie above the route layers), whose wiring lies within the layers that a freed net may reach."""
    if allowed is None or net not in patched.nets:
        return False
    _net, connections, options, _wiring = parse_net(patched.text(net))
    use = next((values[0] for keyword, values in options if keyword == "USE"), "SIGNAL")
    cells = all(instance != "PIN" and STANDARD_CELL.search(masters.get(instance, "")) for instance, _pin in connections)
    return use == "SIGNAL" and cells and layers.net(patched, net) <= allowed


def session(tool, log, step, **environment):
    with open(log, "w") as output:
        return subprocess.run(tool, stdout=output, stderr=subprocess.STDOUT,
                              env={**os.environ, "STEP": step, **environment}).returncode


def check_boxes(routed, names, lef, margin=1000, tile=10000):
    """Tiles of a square grid that hold new wiring, each shape grown by the margin. The router's check of one large
    box took more than 19 GB on the top (it was stopped), so the boxes are kept small."""
    widths = routing_widths(lef, def_units(routed))
    rules = rule_widths(routed)
    tiles = set()
    for name in names:
        _net, _connections, options, wiring = parse_net(routed.text(name))
        rects, vias = net_shapes(name, options, wiring, widths, rules)
        for x1, y1, x2, y2 in [rect[1:] for rect in rects] + [(x, y, x, y) for _layer, x, y, _via in vias]:
            for column in range((x1 - margin) // tile, (x2 + margin) // tile + 1):
                for row in range((y1 - margin) // tile, (y2 + margin) // tile + 1):
                    tiles.add((column, row))
    return [[column * tile, row * tile, (column + 1) * tile, (row + 1) * tile] for column, row in sorted(tiles)]


MARKER_BOX = re.compile(r"bbox = \(\s*(-?[\d.]+),\s*(-?[\d.]+)\s*\) - \(\s*(-?[\d.]+),\s*(-?[\d.]+)\s*\) on Layer (\S+)")


def read_markers(path, counted=True):
    """Markers of a rule-check report: type, layer, the nets among the sources, and the box in microns. The check's
    report ends with its count of the markers (counted); the router's own report has none."""
    markers = []
    kind = sources = total = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text:
            continue
        counted = re.fullmatch(r"markers counted (\d+) in (\d+) boxes", text)
        if counted:
            if kind is not None or total is not None:
                raise ChangeError(f"{path}, line {number}: the count is not the report's last line")
            total = int(counted.group(1))
        elif total is not None:
            raise ChangeError(f"{path}, line {number}: marker after the count")
        elif text.startswith("violation type:"):
            kind, sources = text.split(":", 1)[1].strip(), None
        elif text.startswith("srcs:") and kind is not None:
            sources = text.split(":", 1)[1].split()
        elif text.startswith("bbox =") and kind is not None and sources is not None:
            found = MARKER_BOX.fullmatch(text)
            if not found:
                raise ChangeError(f"{path}, line {number}: marker box not read: {text}")
            nets = [source[4:] for source in sources if source.startswith("net:")]
            markers.append((kind, found.group(5), nets, tuple(float(value) for value in found.groups()[:4])))
            kind = sources = None
        else:
            raise ChangeError(f"{path}, line {number}: not read: {text}")
    if kind is not None:
        raise ChangeError(f"{path}: the last marker has no box")
    if not counted:
        if total is not None:
            raise ChangeError(f"{path}: a count of the markers, which the router's report does not write")
        return markers
    if total is None:
        raise ChangeError(f"{path}: no count of the markers")
    if total != len(markers):
        raise ChangeError(f"{path}: {len(markers)} markers read, {total} counted")
    return markers


def obstructions(markers, reroute, units, round_number, alone=None):
    """One obstruction over the box of each marker that lies between a rerouted net and a held one. A marker
    between held nets alone lies between wiring that the change leaves as it was, so it is not the change's (the
    check, read from the DEF, finds such markers that sign-off's check of the base does not). A marker on rerouted
    nets alone stops the route, unless a list is given for it (alone): the router judged those nets itself and left
    none, and the check also finds such markers of one net's own shapes on untouched nets of the signed-off base.
    The route step lists them, and sign-off's rule checks judge the layout."""
    blocks = []
    for kind, layer, nets, box in markers:
        moved = [net for net in nets if net in reroute]
        held = [net for net in nets if net not in reroute]
        if not moved:
            continue
        if not held:
            where = f"{kind} on {layer} at {box[0]} {box[1]} um on rerouted nets {' '.join(nets)} alone"
            if alone is None:
                raise ChangeError(f"{where}: the router judges these itself")
            alone.append(where)
            continue
        x1, y1, x2, y2 = (round(value * units) for value in box)
        if x1 == x2:
            x1, x2 = x1 - 1, x2 + 1
        if y1 == y2:
            y1, y2 = y1 - 1, y2 + 1
        blocks.append((layer, x1, y1, x2, y2, round_number, f"{kind} between {' '.join(moved)} and {' '.join(held)}"))
    return blocks


def drc_count(path):
    return sum(line.startswith("violation type:") for line in Path(path).read_text().splitlines())


def pin_net(design, pin):
    """The net on INSTANCE/PIN; the router may print the name without the DEF's escapes."""
    wanted = pin.replace("\\", "")
    for net in design.nets:
        for instance, name in parse_net(design.text(net))[1]:
            if f"{instance}/{name}".replace("\\", "") == wanted:
                return net
    return None


def read_names(path):
    return [line.split("\t")[0].strip() for line in Path(path).read_text().splitlines() if line.strip()]


# commands

def main():
    parser = argparse.ArgumentParser(prog="metal_change.py")
    commands = parser.add_subparsers(dest="action", required=True)
    check = commands.add_parser("check", help="read a change file and write its edits for the edit session")
    check.add_argument("change")
    check.add_argument("edits")
    routing = commands.add_parser("route", help="route the changed nets with every other net held, then splice")
    routing.add_argument("--patched", required=True)
    routing.add_argument("--changed", required=True)
    routing.add_argument("--lef", required=True)
    routing.add_argument("--work", required=True)
    routing.add_argument("--routed", required=True)
    routing.add_argument("--drc", required=True)
    routing.add_argument("--rounds", type=int, default=3)
    routing.add_argument("--free-top", help="top layer that a held neighbour's wiring may reach for it to be freed "
                         "and rerouted; none are freed without it")
    routing.add_argument("--start", help="a route_state.txt of an earlier route of the same change: its freed nets "
                         "and obstructions are in force from the first round")
    routing.add_argument("tool", nargs=argparse.REMAINDER, help="the router session, after --")
    comparison = commands.add_parser("compare", help="compare the final DEF with the base and the splice")
    comparison.add_argument("base")
    comparison.add_argument("final")
    comparison.add_argument("--spliced", required=True)
    comparison.add_argument("--reroute", required=True, nargs="+")
    comparison.add_argument("--out", required=True)
    comparison.add_argument("--lef", required=True, help="the technology LEF, for the layers of each via")
    comparison.add_argument("--layers", required=True, help="layers of the removed and the new wiring, net by net")
    comparison.add_argument("--kept", required=True, help="the layers that the change leaves as they were, one a line")
    reporting = commands.add_parser("report", help="write the change's report from the stage's outputs")
    reporting.add_argument("--level", required=True)
    reporting.add_argument("--change", required=True)
    reporting.add_argument("--work", required=True)
    reporting.add_argument("--reports", required=True)
    reporting.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.action == "check":
            edits, layers = parse_change(Path(arguments.change).read_text())
            lines = ["\t".join(edit) for edit in edits]
            if layers:
                lines.append("layers\t" + "\t".join(layers))
            Path(arguments.edits).write_text("\n".join(lines) + "\n")
            print(f"metal_change: {len(edits)} edits in {arguments.change}")
        elif arguments.action == "route":
            arguments.tool = [word for word in arguments.tool if word != "--"]
            route(arguments)
        elif arguments.action == "compare":
            compare_command(arguments)
        else:
            report(arguments)
    except ChangeError as error:
        print(f"metal_change FAIL: {error}")
        sys.exit(1)


def compare_command(arguments):
    base = Def.read(arguments.base)
    final = Def.read(arguments.final)
    spliced = Def.read(arguments.spliced)
    reroute = set()
    for path in arguments.reroute:
        reroute.update(read_names(path))
    problems = compare(base, final, reroute)
    if spliced.lines != final.lines:
        line = next((index for index, pair in enumerate(zip(spliced.lines, final.lines)) if pair[0] != pair[1]),
                    min(len(spliced.lines), len(final.lines)))
        problems.append(f"the database's DEF differs from the splice at line {line + 1}")
    with open(arguments.out, "w") as output:
        output.write(f"nets compared {len(set(base.nets) - reroute)}\n")
        output.write(f"nets rerouted {len(reroute)}\n")
        for problem in problems:
            output.write(f"difference {problem}\n")
    print(Path(arguments.out).read_text(), end="")
    if problems:
        print(f"metal_change FAIL: {len(problems)} differences outside the change")
        sys.exit(1)
    print("metal_change PASS: every other net, cell, pin and special net is unchanged")

    # layers, once the comparison has shown that no other net was rewired
    rows, used, touched, kept = layer_table(base, final, reroute, arguments.lef)
    lines = ["net removed new"]
    lines += [f"{name} {' '.join(removed) or '-'} {' '.join(new) or '-'}" for name, removed, new in rows]
    lines += ["", f"in use {' '.join(used)}", f"touched {' '.join(touched)}", f"kept {' '.join(kept) or '-'}"]
    Path(arguments.layers).write_text("\n".join(lines) + "\n")
    Path(arguments.kept).write_text("".join(f"{layer}\n" for layer in kept))
    print(f"metal_change: layers kept {' '.join(kept) or 'none'}")


def report(arguments):
    work = Path(arguments.work)
    reports = Path(arguments.reports)
    changed = read_names(work / "changed.txt")
    released = [line.split("\t", 1) for line in (work / "released.txt").read_text().splitlines() if line]
    timing = {}
    for path in sorted(reports.glob("timing_*.txt")):
        for line in path.read_text().splitlines():
            words = line.split()
            if len(words) < 6 or words[0] not in ("base", "change"):
                raise ChangeError(f"{path.name}: not a timing line: {line}")
            key = " ".join(words[1:6] if words[4] == "net" else words[1:4])
            timing.setdefault(key, {})[words[0]] = words[-1] if words[4] == "net" else words[5]
    if not any("change" in values for values in timing.values()):
        raise ChangeError(f"no timing of the change under {reports}")
    lines = [f"metal-only change of {arguments.level} from {arguments.change}", "", "base database against its checksums"]
    lines += ["  " + line for line in (reports / "base_checksums.txt").read_text().splitlines()]
    lines += ["", "connections"]
    lines += ["  " + line for line in (reports / "connections.txt").read_text().splitlines()]
    lines += ["", f"nets changed and rerouted {len(changed)}"]
    lines += ["  " + name for name in changed]
    lines += ["", f"untouched nets rerouted {len(released)}"]
    lines += [f"  {name}: {why}" for name, why in released]
    lines += ["", f"router violations {drc_count(reports / 'route_drc.rpt')}", "",
              "the router's rule check of each splice, every net regular, in the tiles round the new wiring"]
    lines += ["  " + line for line in (reports / "route_check.txt").read_text().splitlines()]
    lines += ["", "comparison with the base DEF"]
    lines += ["  " + line for line in (reports / "compare.txt").read_text().splitlines()]
    lines += ["", "layers of the removed and the new wiring of each rerouted net"]
    lines += ["  " + line if line else "" for line in (reports / "layers.txt").read_text().splitlines()]
    lines += ["", "slack in ps at each mode and corner, overall and at the loads of each changed net",
              "  mode corner check base change"]
    for key, values in timing.items():
        lines.append(f"  {key} {values.get('base', '-')} {values.get('change', '-')}")
    lines += ["", "run time and peak memory"]
    for path in sorted(reports.glob("*.time")):
        lines += ["  " + line for line in path.read_text().splitlines() if line.strip()]
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(Path(arguments.out).read_text(), end="")


if __name__ == "__main__":
    main()
