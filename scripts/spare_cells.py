import collections
import re

# The rule of scripts/spare_cells.tcl for netlists. A cell named like a spare
# whose inputs are all on its cluster's tie-low net and whose output has no
# net is an unused spare, and one that a metal fix has wired into the logic is
# a spare in use. A name of no spare kind, or a master of another kind, is a
# fault.

# kind: master, tied inputs, output
KINDS = {
    "inv": ("INVx", ("A",), "Y"),
    "inv_strong": ("INVx", ("A",), "Y"),
    "buf": ("BUFx", ("A",), "Y"),
    "nand2": ("NAND2x", ("A", "B"), "Y"),
    "nor2": ("NOR2x", ("A", "B"), "Y"),
    "and2": ("AND2x", ("A", "B"), "Y"),
    "or2": ("OR2x", ("A", "B"), "Y"),
    "xor2": ("XOR2x", ("A", "B"), "Y"),
    "aoi22": ("AOI22x", ("A1", "A2", "B1", "B2"), "Y"),
    "oai22": ("OAI22x", ("A1", "A2", "B1", "B2"), "Y"),
    "flop": ("SDFHx", ("D", "SE", "SI"), "QN"),
    "tie_low": ("TIELOx", (), "L"),
    "tie_high": ("TIEHIx", (), "H"),
}
GATE_NAME = re.compile(r"spare_(\d+)_(inv_strong|inv|buf|nand2|nor2|and2|or2|xor2|aoi22|oai22|flop)_\d+")
TIE_NAME = re.compile(r"spare_(\d+)_(tie_low|tie_high)")


def kind_of(name):
    found = GATE_NAME.fullmatch(name) or TIE_NAME.fullmatch(name)
    return (found.group(1), found.group(2)) if found else (None, None)


def state(name, master, pins, users):
    cluster, kind = kind_of(name)
    if kind is None:
        return "fault: no spare kind in the name"
    prefix, inputs, output = KINDS[kind]
    if not master.startswith(prefix):
        return f"fault: {kind} on {master}"
    if pins is None:
        return "fault: pins connected by order"
    tie = f"spare_{cluster}_low"
    if any(pins.get(pin) != tie for pin in inputs):
        return "used"
    if kind == "tie_low":
        others = [other for other in users.get(tie, []) if not other.startswith(f"spare_{cluster}_")]
        return "unused" if pins.get(output) == tie and not others else "used"
    return "unused" if pins.get(output) is None else "used"


def census(instances, elsewhere=()):
    # unused spares and spares in use of one module, by name to (cluster, kind), and the faults
    # instances holds (name, master, pins), where pins maps each pin to its net or None, or is
    # None for pins connected by order; elsewhere holds the nets of ports and assignments
    users = collections.defaultdict(list)
    for name, master, pins in instances:
        for net in (pins or {}).values():
            if net is not None:
                users[net].append(name)
    for net in elsewhere:
        users[net].append("")
    spares, used, faults = {}, {}, []
    for name, master, pins in instances:
        if not name.startswith("spare_"):
            continue
        found = state(name, master, pins, users)
        if found == "unused":
            spares[name] = kind_of(name)
        elif found == "used":
            used[name] = kind_of(name)
        else:
            faults.append(f"{name} ({found[7:]})")
    return spares, used, faults
