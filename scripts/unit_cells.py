#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
LEVELS = ("acu_slice", "acu")
ESTIMATES = {"acu_slice": 26000, "acu": 16000}
PHYSICAL_CELL = re.compile(r"^(DECAP|FILLER|TAPCELL)")
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP"}
ANONYMOUS = re.compile(r"^_\d+_(_\d+)?$")
RULES = ("loads", "drivers", "neighbours")

# cells that the flow adds after synthesis, by the names that its tools give them
FLOW_CELLS = [
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("clock tree", re.compile(r"^(clkbuf|clkload|delaybuf|slice_clock|register_clock)")),
    ("link anchors", re.compile(r"^link_anchor_")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("repair buffers", re.compile(r"^(place|wire|load_slew|rebuffer|split|max_cap|fanout|eco\d+_split_)\d*(_\d+)?$")),
]

DUMP_SCRIPT = """
if {[info exists ::env(UNIT_ODB)]} {
  read_db $::env(UNIT_ODB)
} else {
  source flow/libraries.tcl
  read_lef $technology_lef
  foreach lef [concat $cell_lefs $sram_lefs $::env(UNIT_LEFS)] {
    read_lef $lef
  }
  read_verilog $::env(UNIT_NETLIST)
  link_design $::env(UNIT_TOP)
}
set block [ord::get_db_block]
set out [open $::env(UNIT_DUMP) w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  puts $out "I\\t[$inst getName]\\t[$master getName]\\t[$master getType]\\t[$master isBlock]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    puts $out "P\\t[$iterm getIoType]\\t[$net getName]"
  }
}
source scripts/spare_cells.tcl
set census [spare_census $block]
foreach inst [dict get $census spares] {
  puts $out "S\\t[$inst getName]"
}
foreach inst [dict get $census used] {
  puts $out "U\\t[$inst getName]"
}
foreach fault [dict get $census faults] {
  puts $out "F\\t$fault"
}
close $out
"""


def fail(message):
    print(f"unit_cells FAIL: {message}")
    sys.exit(1)


def make_setting(name):
    text = (ROOT / "Makefile").read_text()
    found = re.search(rf"^{re.escape(name)}\s*:?=(.*)$", text, re.M)
    if not found:
        fail(f"the Makefile sets no {name}")
    return found.group(1).split()


def replace_once(text, old, new):
    if text.count(old) != 1:
        fail(f"flow/synth.tcl holds '{old.strip()}' {text.count(old)} times, not once")
    return text.replace(old, new)


# synthesis with the flow's script, keeping the hierarchy
# The flow flattens before mapping and maps the level as one module, so the
# script is copied with those two steps taken out and the mapping run on every
# module but the separately mapped fast ones.
def synthesize(level, folder):
    script = (ROOT / "flow" / "synth.tcl").read_text()
    script = replace_once(script, "synth -flatten -top $level", "synth -top $level")
    script = replace_once(script, "\nflatten\n", "\n")
    script = replace_once(script, "{*}$dont_use_args $level\n",
                          "{*}$dont_use_args * {*}[join [lmap module $fast_modules {list $module %d}]]\n")
    script += "\ntee -q -o $reports/unit_stat.json stat -json\n"
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "reports").mkdir(exist_ok=True)
    derived = folder / "synth_hierarchy.tcl"
    derived.write_text(script)

    design = json.loads((ROOT / "designs" / f"{level}.json").read_text())
    environment = dict(os.environ,
                       LEVEL=level, RESULTS=str(folder), REPORTS=str(folder / "reports"),
                       PERIOD_PS=make_setting("period_ps")[0],
                       RTL_FILES=" ".join(design["files"]),
                       HARD_BLOCKS=" ".join(make_setting(f"{level}_blocks")))
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    with open(folder / "synth.log", "w") as log:
        status = subprocess.run(["yosys", "-c", str(derived)], cwd=ROOT, env=environment,
                                stdout=log, stderr=subprocess.STDOUT).returncode
    if status:
        fail(f"{level} synthesis failed, see {folder / 'synth.log'}")
    return folder / "1_synth.v", folder / "reports" / "unit_stat.json"


def module_instances(netlist, module):
    # instances of the level's top module, by instance name
    text = netlist.read_text()
    body = re.search(rf"^module {re.escape(module)}\s*\(.*?^endmodule", text, re.M | re.S)
    if not body:
        fail(f"{netlist} holds no module {module}")
    instances = {}
    for master, name in re.findall(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body.group(0), re.M):
        if master not in ("module", "input", "output", "wire", "assign"):
            instances[name.lstrip("\\")] = master.lstrip("\\")
    return instances


def synthesis_counts(level, netlist, stat_file):
    modules = json.loads(stat_file.read_text())["modules"]
    modules = {name.lstrip("\\"): entry for name, entry in modules.items()}
    memo = {}

    def cells(module):
        # standard cells and SRAMs of a module with everything below it
        if module not in memo:
            standard, srams = 0, 0
            for cell_type, count in modules[module]["num_cells_by_type"].items():
                cell_type = cell_type.lstrip("\\")
                if cell_type in modules:
                    below = cells(cell_type)
                    standard += count * below[0]
                    srams += count * below[1]
                elif cell_type.startswith("fake"):
                    srams += count
                elif "_ASAP7_75t_" in cell_type:
                    standard += count
                elif cell_type not in make_setting(f"{level}_blocks"):
                    fail(f"{level} synthesis left cell type {cell_type} in {module}")
            memo[module] = (standard, srams)
        return memo[module]

    units = {}
    for name, master in module_instances(netlist, level).items():
        if master in modules:
            units[name] = cells(master)
    if not units:
        fail(f"{level} synthesis holds no unit instance")
    own = 0
    for cell_type, count in modules[level]["num_cells_by_type"].items():
        if "_ASAP7_75t_" in cell_type:
            own += count
    return units, own


# cells of a database, or of a linked netlist, with their connections
def read_cells(folder, name, **source):
    dump = folder / f"{name}.txt"
    script = folder / "dump.tcl"
    script.write_text(DUMP_SCRIPT)
    environment = dict(os.environ, UNIT_DUMP=str(dump), **source)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    with open(folder / f"{name}.log", "w") as log:
        status = subprocess.run(["openroad", "-exit", "-no_splash", str(script)], cwd=ROOT, env=environment,
                                stdout=log, stderr=subprocess.STDOUT).returncode
    if status or not dump.is_file():
        fail(f"cannot read {' '.join(source.values())}, see {folder / (name + '.log')}")
    cells = []
    spares = {}
    faults = []
    for line in dump.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "I":
            cells.append({"name": fields[1].replace("/", "."), "master": fields[2], "type": fields[3],
                          "block": fields[4] == "1", "inputs": [], "outputs": [], "spare": None})
        elif fields[0] == "P" and cells:
            side = "outputs" if fields[1] == "OUTPUT" else "inputs"
            cells[-1][side].append(fields[2])
        elif fields[0] in ("S", "U") and len(fields) == 2:
            spares[fields[1].replace("/", ".")] = "unused" if fields[0] == "S" else "used"
        elif fields[0] == "F" and len(fields) == 2:
            faults.append(fields[1])
        else:
            fail(f"unparsed line in {dump}: {line}")
    if faults:
        fail(f"{len(faults)} cells named like spares are not spares, first {', '.join(faults[:3])}")
    for cell in cells:
        cell["spare"] = spares.get(cell["name"])
    return [cell for cell in cells
            if not cell["block"] and not cell["master"].startswith("fake")
            and cell["type"] not in PHYSICAL_TYPES and not PHYSICAL_CELL.match(cell["master"])]


# Unused spares for metal-only fixes stand apart from the units and take no
# part in the attribution. A spare that a fix has wired in is counted with
# the flow's cells under its own label.
def layout_cells(folder, odb):
    cells = read_cells(folder, "layout", UNIT_ODB=str(odb))
    spares = [cell for cell in cells if cell["spare"] == "unused"]
    design = [cell for cell in cells if cell["spare"] != "unused"]
    if not design:
        fail(f"{odb} holds no standard cell")
    return design, spares


def nearest_units(cells, owner, direction):
    # units of the nearest owned cells beyond each unowned cell, through unowned cells
    follow, reach = ("outputs", "inputs") if direction == "forward" else ("inputs", "outputs")
    by_net = collections.defaultdict(list)
    for index, cell in enumerate(cells):
        for net in cell[reach]:
            by_net[net].append(index)
    found = {}
    for start in range(len(cells)):
        if start in found or owner[start] is not None:
            continue
        stack = [(start, False)]
        pending = {start}
        while stack:
            index, expanded = stack.pop()
            neighbours = [other for net in cells[index][follow] for other in by_net[net]]
            if not expanded:
                stack.append((index, True))
                for other in neighbours:
                    if owner[other] is None and other not in found and other not in pending:
                        pending.add(other)
                        stack.append((other, False))
                continue
            distance, units = None, collections.Counter()
            for other in neighbours:
                if owner[other] is not None:
                    step, reached = 1, collections.Counter([owner[other]])
                elif other in found and found[other][0] is not None:
                    step, reached = found[other][0] + 1, found[other][1]
                else:
                    continue
                if distance is None or step < distance:
                    distance, units = step, collections.Counter(reached)
                elif step == distance:
                    units.update(reached)
            found[index] = (distance, units)
            pending.discard(index)
    return found


def most(counter):
    return min(counter, key=lambda unit: (-counter[unit], unit))


def attribute(cells, owner, level, rule):
    # unit of every unowned cell: that of its nearest loads, of its nearest
    # drivers, or, for neighbours, the drivers' unit corrected a few rounds
    # over by the majority of the cells that share a net with it
    forward = nearest_units(cells, owner, "forward")
    backward = nearest_units(cells, owner, "backward")
    units = []
    unreached = set()
    for index in range(len(cells)):
        if owner[index] is not None:
            units.append(owner[index])
            continue
        loads, drivers = forward[index][1], backward[index][1]
        choice = loads or drivers if rule == "loads" else drivers or loads
        if not choice:
            unreached.add(index)
            units.append(level)
        else:
            units.append(most(choice))
    if rule != "neighbours":
        return units, unreached

    drivers_of = collections.defaultdict(list)
    loads_of = collections.defaultdict(list)
    for index, cell in enumerate(cells):
        for net in cell["outputs"]:
            drivers_of[net].append(index)
        for net in cell["inputs"]:
            loads_of[net].append(index)
    for _ in range(10):
        for index, cell in enumerate(cells):
            if owner[index] is not None:
                continue
            votes = collections.Counter()
            for net in cell["inputs"]:
                votes.update(units[other] for other in drivers_of[net])
            for net in cell["outputs"]:
                votes.update(units[other] for other in loads_of[net])
            if votes:
                units[index] = most(votes)
    return units, unreached


def classify(level, cells, units):
    kinds, owner = [], []
    for cell in cells:
        name = cell["name"]
        head = name.split(".")[0]
        flow = next((label for label, pattern in FLOW_CELLS if pattern.match(name)), None)
        if cell.get("spare") == "used":
            kinds.append("spares in use")
            owner.append(None)
        elif flow:
            kinds.append(flow)
            owner.append(None)
        elif ANONYMOUS.match(name.split(".")[-1]):
            kinds.append("logic")
            owner.append(None)
        elif head in units:
            kinds.append("named")
            owner.append(head)
        else:
            kinds.append("named")
            owner.append(level)
    return kinds, owner


# The rules are tried on the synthesized netlist, whose cells all carry their
# unit, with the names of the unnamed cells put out of sight.
def calibrate(level, cells, units):
    truth = [cell["name"].split(".")[0] if cell["name"].split(".")[0] in units else level for cell in cells]
    kinds, owner = classify(level, cells, units)
    results = {}
    for rule in RULES:
        guess, unreached = attribute(cells, owner, level, rule)
        wrong = sum(1 for index in range(len(cells)) if kinds[index] == "logic" and guess[index] != truth[index])
        unnamed = sum(1 for kind in kinds if kind == "logic")
        counts = collections.Counter(unit for index, unit in enumerate(guess) if kinds[index] in ("logic", "named"))
        results[rule] = (wrong, unnamed, counts)
    return collections.Counter(truth), results


def layout_counts(level, cells, units, rule):
    kinds, owner = classify(level, cells, units)
    guess, unreached = attribute(cells, owner, level, rule)
    unreached = sum(1 for index in unreached if kinds[index] == "logic")
    named = collections.Counter()
    attributed = collections.Counter()
    added = collections.Counter()
    for index in range(len(cells)):
        if kinds[index] == "named":
            named[guess[index]] += 1
        elif kinds[index] == "logic":
            attributed[guess[index]] += 1
        else:
            added[kinds[index]] += 1
    return named, attributed, added, unreached


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, help="folder for the synthesis and the database dumps")
    parser.add_argument("--layout", required=True, help="build folder holding LEVEL/6_final.odb")
    parser.add_argument("--level", action="append", choices=LEVELS)
    parser.add_argument("--rule", choices=RULES, default="neighbours")
    arguments = parser.parse_args()
    build = Path(arguments.build).resolve()
    layout = Path(arguments.layout).resolve()
    summary = []
    problems = []
    for level in arguments.level or LEVELS:
        odb = layout / level / "6_final.odb"
        if not odb.is_file():
            fail(f"{odb} not found")
        blocks = make_setting(f"{level}_blocks")
        block_lefs = [layout / block / f"{block}.lef" for block in blocks]
        for lef in block_lefs:
            if not lef.is_file():
                fail(f"{lef} not found")
        folder = build / level
        netlist, stat_file = synthesize(level, folder)
        synthesis, own = synthesis_counts(level, netlist, stat_file)

        # attribution rules on the synthesized netlist
        synthesized_cells = read_cells(folder, "synthesis", UNIT_NETLIST=str(netlist), UNIT_TOP=level,
                                       UNIT_LEFS=" ".join(str(lef) for lef in block_lefs))
        truth, trials = calibrate(level, synthesized_cells, synthesis)
        for unit in synthesis:
            if truth[unit] != synthesis[unit][0]:
                problems.append(f"{level} {unit} has {truth[unit]} cells linked and {synthesis[unit][0]} in the statistics")
        for rule, (wrong, unnamed, counts) in trials.items():
            print(f"{level}: rule {rule} puts {wrong} of {unnamed} unnamed synthesized cells "
                  f"({100.0 * wrong / max(unnamed, 1):.1f}%) in another unit")

        cells, spares = layout_cells(folder, odb)
        named, attributed, added, unreached = layout_counts(level, cells, synthesis, arguments.rule)
        estimated = trials[arguments.rule][2]

        print(f"{level}: cells per unit at synthesis ({netlist}) and in the layout ({odb}), rule {arguments.rule}")
        print(f"{'unit':<24} {'synthesis':>10} {'by rule':>8} {'SRAMs':>6} {'named':>8} {'unnamed':>8} {'layout':>8}")
        for unit in sorted(synthesis, key=lambda unit: -synthesis[unit][0]):
            standard, srams = synthesis[unit]
            print(f"{unit:<24} {standard:>10} {estimated[unit]:>8} {srams:>6} {named[unit]:>8} "
                  f"{attributed[unit]:>8} {named[unit] + attributed[unit]:>8}")
            if standard == 0 and srams == 0:
                problems.append(f"{level} {unit} has no cell at synthesis")
            if named[unit] + attributed[unit] == 0:
                problems.append(f"{level} {unit} has no cell in the layout")
        print(f"{'(level itself)':<24} {own:>10} {estimated[level]:>8} {'':>6} {named[level]:>8} "
              f"{attributed[level]:>8} {named[level] + attributed[level]:>8}")
        for label, count in sorted(added.items()):
            print(f"{label:<24} {'':>10} {'':>8} {'':>6} {'':>8} {'':>8} {count:>8}")
        synthesized = own + sum(standard for standard, srams in synthesis.values())
        print(f"{'total but unused spares':<24} {synthesized:>10} {sum(estimated.values()):>8} "
              f"{sum(srams for standard, srams in synthesis.values()):>6} "
              f"{sum(named.values()):>8} {sum(attributed.values()):>8} {len(cells):>8}")
        print(f"{'unused spares':<24} {'':>10} {'':>8} {'':>6} {'':>8} {'':>8} {len(spares):>8}")
        print(f"{level}: {unreached} unnamed layout cells reach no named cell through their nets")
        print(f"{level}: estimate {ESTIMATES[level]}, synthesis {synthesized} "
              f"({100.0 * synthesized / ESTIMATES[level] - 100:+.0f}%), layout {len(cells)} "
              f"({100.0 * len(cells) / ESTIMATES[level] - 100:+.0f}%) and {len(spares)} unused spares apart")
        summary.append(f"{level} {len(synthesis)} units, synthesis {synthesized}, layout {len(cells)} "
                       f"and {len(spares)} unused spares")
    if problems:
        fail("; ".join(problems))
    print(f"unit_cells PASS: {'; '.join(summary)}")


if __name__ == "__main__":
    main()
