#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import os
import re
import subprocess
import sys
import tempfile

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
            current = modules.setdefault(name, collections.Counter())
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
        index = skip_group(tokens, index + 1)
        if index >= len(tokens) or tokens[index] != ";":
            raise NetlistError(f"instance of '{master}' does not end with ';'")
        index += 1
        current[master] += 1
    if current is not None:
        raise NetlistError("missing endmodule")
    if not modules:
        raise NetlistError("no module")
    return modules


def flatten(modules, top):
    leaves = collections.Counter()
    expansion = {}

    def expand(name, trail):
        if name in trail:
            raise NetlistError(f"module {name} instantiates itself")
        if name not in expansion:
            counts = collections.Counter()
            for master, count in modules[name].items():
                if master in modules:
                    for leaf, inner in expand(master, trail | {name}).items():
                        counts[leaf] += count * inner
                else:
                    counts[master] += count
            expansion[name] = counts
        return expansion[name]

    leaves.update(expand(top, frozenset()))
    return leaves


def masters_from_netlist(path, top):
    modules = parse_netlist(path)
    if top is None:
        used = {master for counts in modules.values() for master in counts}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise NetlistError(f"cannot tell the top module among {sorted(tops)}; give --top")
        top = tops[0]
    if top not in modules:
        raise NetlistError(f"no module {top}")
    return top, {master: (count, None) for master, count in flatten(modules, top).items()}


def masters_from_database(path):
    script = (f"read_db {{{path}}}\n"
              "foreach inst [[ord::get_db_block] getInsts] {\n"
              "  set master [$inst getMaster]\n"
              "  puts \"MASTER [$master getName] [$master getType]\"\n"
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
    top = None
    for line in run.stdout.splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "MASTER":
            counts[fields[1]] += 1
            types[fields[1]] = fields[2]
        elif len(fields) == 2 and fields[0] == "TOP":
            top = fields[1]
    if top is None:
        raise NetlistError("openroad printed no block name")
    return top, {master: (count, types[master]) for master, count in counts.items()}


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
    macros = 0
    physical = 0
    unknown = []
    for master, (count, kind) in sorted(masters.items()):
        if PHYSICAL_CELL.match(master) or kind in ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP"):
            physical += count
        elif STANDARD_CELL.search(master) and kind in (None, "CORE", "CORE_TIEHIGH", "CORE_TIELOW"):
            flavours[STANDARD_CELL.search(master).group(1)] += count
        elif kind == "BLOCK" or any(fnmatch.fnmatchcase(master, pattern) for pattern in macro_patterns):
            macros += count
        else:
            unknown.append(f"{master} ({kind})" if kind else master)
    if unknown:
        fail(f"{arguments.design}: masters that are neither standard cells nor macros: {', '.join(unknown[:5])}")
    cells = sum(flavours.values())
    if cells == 0:
        fail(f"{arguments.design}: no standard cell")

    share = 100.0 * flavours["SL"] / cells
    summary = (f"{top} slvt_pct {share:.2f} ({flavours['SL']} SL of {cells} standard cells, "
               f"{flavours['L']} L, {flavours['R']} R; {macros} macros and {physical} fill, tap and decap cells "
               f"left out; limit {arguments.limit:g}%)")
    if share > arguments.limit:
        fail(summary)
    print(f"vt_share PASS: {summary}")


if __name__ == "__main__":
    main()
