#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

from spare_cells import census

ROOT = Path(__file__).resolve().parents[1]
LIMIT_PCT = 32.0
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_CELL = re.compile(r"^(DECAP|FILLER|TAPCELL)")
DEFAULT_MACROS = ["fakeram_*", "fakeregfile_*", "acu_slice"]
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "wand", "wor", "supply0", "supply1",
                "assign", "parameter", "localparam", "defparam", "integer", "genvar", "specparam"}
BEHAVIOUR = {"always", "initial", "generate", "function", "task", "if", "case", "for", "begin"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\"[^\"]*\"|\S")


class NetlistError(Exception):
    pass


def fail(message):
    print(f"vt_share FAIL: {message}")
    sys.exit(1)


def tokens_of(text):
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"`[^\n]*", " ", text)
    return TOKEN.findall(text)


def skip_group(tokens, index):
    # index points at an opening parenthesis; returns the index after its match
    depth = 0
    while index < len(tokens):
        if tokens[index] == "(":
            depth += 1
        elif tokens[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise NetlistError("unbalanced parentheses")


def identifier(token):
    return re.match(r"^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)$", token) is not None


def plain(name):
    return name[1:] if name.startswith("\\") else name


def connections(tokens, index):
    # pins of an instance by name, from its opening parenthesis; None when connected by order
    end = skip_group(tokens, index)
    inner = tokens[index + 1:end - 1]
    if not inner:
        return {}, end
    if inner[0] != ".":
        return None, end
    pins = {}
    position = 0
    while position < len(inner):
        if inner[position] != "." or position + 2 >= len(inner) or inner[position + 2] != "(":
            raise NetlistError(f"cannot read the pins of an instance at '{inner[position]}'")
        pin = plain(inner[position + 1])
        close = skip_group(inner, position + 2)
        net = "".join(plain(token) for token in inner[position + 3:close - 1])
        pins[pin] = net or None
        position = close + 1 if close < len(inner) and inner[close] == "," else close
    return pins, end


def parse_netlist(path):
    tokens = tokens_of(open(path, encoding="utf-8", errors="replace").read())
    modules = {}
    current = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if current is None:
            if token != "module":
                raise NetlistError(f"expected module, found '{token}'")
            name = tokens[index + 1]
            current = modules.setdefault(name, [])
            index += 2
            while index < len(tokens) and tokens[index] != ";":
                index = skip_group(tokens, index) if tokens[index] == "(" else index + 1
            index += 1
            continue
        if token == "endmodule":
            current = None
            index += 1
            continue
        if token in BEHAVIOUR:
            raise NetlistError(f"'{token}' is not gate-level")
        if token in DECLARATIONS:
            while index < len(tokens) and tokens[index] != ";":
                index += 1
            index += 1
            continue

        # instance: master [#(...)] name (connections);
        master = token
        index += 1
        if index < len(tokens) and tokens[index] == "#":
            index = skip_group(tokens, index + 1)
        if index + 1 >= len(tokens) or not identifier(master) or not identifier(tokens[index]) or tokens[index + 1] != "(":
            raise NetlistError(f"cannot read the statement that starts with '{master}'")
        name = plain(tokens[index])
        pins, index = connections(tokens, index + 1)
        if index >= len(tokens) or tokens[index] != ";":
            raise NetlistError(f"instance of '{master}' does not end with ';'")
        index += 1
        current.append((name, master, pins))
    if current is not None:
        raise NetlistError("missing endmodule")
    if not modules:
        raise NetlistError("no module")
    return modules


def flatten(modules, top):
    # leaf masters of the top by master and state (design, unused or used spare)
    expansion = {}

    def expand(name, trail):
        if name in trail:
            raise NetlistError(f"module {name} instantiates itself")
        if name not in expansion:
            spares, used, faults = census(modules[name])
            if faults:
                raise NetlistError(f"{len(faults)} cells of {name} named like spares are not spares, "
                                   f"first {', '.join(faults[:3])}")
            counts = collections.Counter()
            for instance, master, _ in modules[name]:
                if master in modules:
                    for leaf, inner in expand(master, trail | {name}).items():
                        counts[leaf] += inner
                else:
                    counts[(master, "unused" if instance in spares else "used" if instance in used else "design")] += 1
            expansion[name] = counts
        return expansion[name]

    return expand(top, frozenset())


def masters_from_netlist(path, top):
    modules = parse_netlist(path)
    if top is None:
        used = {master for instances in modules.values() for _, master, _ in instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise NetlistError(f"cannot tell the top module among {sorted(tops)}; give --top")
        top = tops[0]
    if top not in modules:
        raise NetlistError(f"no module {top}")
    return top, {key: (count, None) for key, count in flatten(modules, top).items()}


def masters_from_database(path):
    script = (f"source {{{ROOT / 'scripts' / 'spare_cells.tcl'}}}\n"
              f"read_db {{{path}}}\n"
              "set census [spare_census [ord::get_db_block]]\n"
              "foreach fault [dict get $census faults] {\n"
              "  puts \"FAULT $fault\"\n"
              "}\n"
              "set states [dict create]\n"
              "foreach state {spares used} {\n"
              "  foreach inst [dict get $census $state] {\n"
              "    dict set states [$inst getName] $state\n"
              "  }\n"
              "}\n"
              "foreach inst [[ord::get_db_block] getInsts] {\n"
              "  set master [$inst getMaster]\n"
              "  set state [expr {[dict exists $states [$inst getName]] ? [dict get $states [$inst getName]] : \"design\"}]\n"
              "  puts \"MASTER [$master getName] [$master getType] $state\"\n"
              "}\n"
              "puts \"TOP [[ord::get_db_block] getName]\"\n")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
    try:
        run = subprocess.run(["openroad", "-exit", "-no_splash", "-threads", "1", handle.name],
                             capture_output=True, text=True, timeout=900)
    except FileNotFoundError:
        raise NetlistError("openroad not found")
    except subprocess.TimeoutExpired:
        raise NetlistError("openroad timed out")
    finally:
        os.unlink(handle.name)
    if run.returncode != 0:
        raise NetlistError(f"openroad failed: {(run.stdout + run.stderr).strip().splitlines()[-1:]}")
    counts = collections.Counter()
    types = {}
    faults = []
    top = None
    for line in run.stdout.splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[0] == "MASTER" and fields[3] in ("design", "spares", "used"):
            counts[(fields[1], {"design": "design", "spares": "unused", "used": "used"}[fields[3]])] += 1
            types[fields[1]] = fields[2]
        elif fields[:1] == ["FAULT"]:
            faults.append(line[6:])
        elif len(fields) == 2 and fields[0] == "TOP":
            top = fields[1]
    if faults:
        raise NetlistError(f"{len(faults)} cells named like spares are not spares, first {', '.join(faults[:3])}")
    if top is None:
        raise NetlistError("openroad printed no block name")
    return top, {key: (count, types[key[0]]) for key, count in counts.items()}


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells of one level")
    parser.add_argument("design", help="gate-level Verilog netlist, or an OpenROAD database (.odb)")
    parser.add_argument("--top", help="top module of the netlist, when it holds several")
    parser.add_argument("--macro", action="append", default=[], help="master pattern counted as a macro")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest passing share in percent")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.design):
        fail(f"{arguments.design} not found")
    macro_patterns = DEFAULT_MACROS + arguments.macro
    try:
        if arguments.design.endswith(".odb"):
            top, masters = masters_from_database(arguments.design)
        else:
            top, masters = masters_from_netlist(arguments.design, arguments.top)
    except NetlistError as error:
        fail(f"{arguments.design}: {error}")

    # classes
    flavours = collections.Counter()
    spare_flavours = collections.Counter()
    used_flavours = collections.Counter()
    macros = 0
    physical = 0
    unknown = []
    for (master, spare), (count, kind) in sorted(masters.items()):
        if PHYSICAL_CELL.match(master) or kind in ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP"):
            physical += count
        elif STANDARD_CELL.search(master) and kind in (None, "CORE", "CORE_TIEHIGH", "CORE_TIELOW"):
            flavour = STANDARD_CELL.search(master).group(1)
            flavours[flavour] += count
            if spare == "unused":
                spare_flavours[flavour] += count
            elif spare == "used":
                used_flavours[flavour] += count
        elif kind == "BLOCK" or any(fnmatch.fnmatchcase(master, pattern) for pattern in macro_patterns):
            macros += count
        else:
            unknown.append(f"{master} ({kind})" if kind else master)
    if unknown:
        fail(f"{arguments.design}: masters that are neither standard cells nor macros: {', '.join(unknown[:5])}")
    cells = sum(flavours.values())
    if cells == 0:
        fail(f"{arguments.design}: no standard cell")

    # The specification counts every cell of the level, so the limit is
    # judged with the spares. The share without the unused ones is given
    # beside it, and a spare in use counts as a design cell there.
    spares = sum(spare_flavours.values())
    used = sum(used_flavours.values())
    design_cells = cells - spares
    design_slvt = flavours["SL"] - spare_flavours["SL"]
    share = 100.0 * flavours["SL"] / cells
    design_share = 100.0 * design_slvt / max(design_cells, 1)
    summary = (f"{top} slvt_pct {share:.2f} ({flavours['SL']} SL of {cells} standard cells, "
               f"{flavours['L']} L, {flavours['R']} R, judged with the {spares + used} spares among them; "
               f"without the {spares} unused spares {design_share:.2f}% ({design_slvt} SL of {design_cells}); "
               f"{used} spares in use; {macros} macros and {physical} fill, tap and decap cells left out; "
               f"limit {arguments.limit:g}%)")
    problems = []
    if share > arguments.limit:
        problems.append("over the limit")
    if spares + used != spare_flavours["L"] + used_flavours["L"]:
        problems.append(f"spare cells are LVT, but {spare_flavours['SL'] + used_flavours['SL']} are SLVT "
                        f"and {spare_flavours['R'] + used_flavours['R']} RVT")
    if problems:
        fail(f"{summary}; {'; '.join(problems)}")
    print(f"vt_share PASS: {summary}")


if __name__ == "__main__":
    main()
