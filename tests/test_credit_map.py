"""The change file's check of the response links' early credit: each link's credit and granted registers after the
change must match release 1.1's logic fed the patched credit_next."""
import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "credit_map"
sys.path.insert(0, str(ROOT / "eco"))

import map_drain  # noqa: E402

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
MASTERS = {"nand2": "NAND2x1_ASAP7_75t_L", "nor2": "NOR2x1_ASAP7_75t_L", "inv": "INVx2_ASAP7_75t_L",
           "oai22": "OAI22xp5_ASAP7_75t_L", "and2": "AND2x2_ASAP7_75t_L", "flop": "SDFHx1_ASAP7_75t_L"}
SEEDS = range(11, 43)


@pytest.fixture(scope="module")
def synthesized(tmp_path_factory):
    """The frozen collector synthesized as the flow does."""
    folder = tmp_path_factory.mktemp("credit_map")
    rtl = [ROOT / "rtl" / name for name in ("acu_reset_sync.v", "acu_response_collector.v", "acu_response_skid.v",
                                              "acu_round_robin.v")]
    environment = {**os.environ, "LEVEL": "credit_case", "RESULTS": str(folder), "REPORTS": str(folder / "reports"),
                   "PERIOD_PS": "1176", "HARD_BLOCKS": "", "FLOW_HOME": FLOW_HOME,
                   "RTL_FILES": " ".join(map(str, rtl + [CASE / "credit_case.v"]))}
    result = subprocess.run(["yosys", "-c", "flow/synth.tcl"], cwd=ROOT, env=environment, capture_output=True,
                            text=True, timeout=300)
    assert result.returncode == 0, result.stdout[-2000:]
    return folder / "1_synth.v"


def map_case(netlist, folder, high=()):
    """Each credit gate on a spare of its kind, with the nets named in high wired on M1 to M5."""
    cells = map_drain.read_netlist(netlist)
    layout = folder / "layout.def"
    with open(layout, "w") as stream:
        stream.write(f"UNITS DISTANCE MICRONS 1000 ;\nCOMPONENTS {len(cells)} ;\n")
        for index, name in enumerate(cells):
            stream.write(f"- {map_drain.def_name(name)} X + PLACED ( {index % 500} {index // 500} ) N ;\n")
        stream.write("END COMPONENTS\n")
        stream.write(f"NETS {len(high)} ;\n")
        for net in high:
            stream.write(f"- {map_drain.def_name(net)} ( PIN x ) + ROUTED M1 ( 0 0 ) ( 10 0 ) M5 ( 10 0 ) ( 10 10 ) ;\n")
        stream.write("END NETS\n")
    design = map_drain.Design(netlist, layout, FLOW_HOME)
    taps, gates, nets, moved, copies = map_drain.credit_change(design, [11, 12, 13])
    chosen = {}
    for index, (name, kind, _, _) in enumerate(gates):
        spare = f"spare_{index}_{kind}_0"
        design.cells[spare] = (MASTERS[kind], {})
        design.places[spare] = (0.0, 0.0)
        chosen[name] = (spare, 0.0)
    # any two flops stand in for the chain hop of each copy
    flops = sorted(name for name, (master, _) in design.cells.items()
                   if map_drain.base_cell(master).startswith("DFF"))
    hop = (flops[0], flops[1], design.pin_net(flops[0], "QN"), "scan_enable", 0.0)
    restitch = {name: hop for name, kind, _, _ in gates if kind == "flop"}
    text = map_drain.write_change(design, taps, gates, chosen, restitch, dict(nets), {}, {}, moved, None)
    return design, taps, text, map_drain.copied_outputs(copies)


@pytest.fixture(scope="module")
def mapped(synthesized, tmp_path_factory):
    design, taps, text, copies = map_case(synthesized, tmp_path_factory.mktemp("plain"))
    assert not copies
    return design, taps, text


@pytest.fixture(scope="module")
def copied(synthesized, tmp_path_factory):
    """Link 2's granted[1] and link 6's tail_valid wired high on every output net, as run 45's granted[1] of link 0 was."""
    cells = map_drain.read_netlist(synthesized)

    def outputs(register):
        name = next(cell for cell in cells if re.fullmatch(rf"\\u_response_collector\.link\[{register[0]}\]\.u_skid\."
                                                             rf"{register[1]}\$\S+", cell))
        copies = {cells[name][1]["QN"]}
        while True:
            more = {pins["Y"] for master, pins in cells.values()
                    if re.match(r"(BUF|INV|HB)", map_drain.base_cell(master)) and pins.get("A") in copies}
            if more <= copies:
                return copies
            copies |= more
    high = outputs((2, r"granted\[1\]")) | outputs((6, "tail_valid"))
    return map_case(synthesized, tmp_path_factory.mktemp("copied"), high)


def test_mapped_change_matches_the_patched_logic(mapped):
    design, taps, text = mapped
    map_drain.check_credit(design, text, taps, SEEDS)
    assert text.count("new_net eco_credit") >= 6 * 8


def test_check_fails_on_a_load_left_on_the_old_net(mapped):
    design, taps, text = mapped
    lines = text.splitlines()
    moved = [index for index, line in enumerate(lines) if line.startswith("connect ") and "_next_new" in line
             and not line.split()[1].startswith("spare_")]
    bad = lines[:moved[0] - 1] + lines[moved[0] + 1:]
    with pytest.raises(map_drain.MapError, match="differs from the patched logic"):
        map_drain.check_credit(design, "\n".join(bad) + "\n", taps, SEEDS)


def test_check_fails_on_a_gate_fed_the_wrong_register(mapped):
    design, taps, text = mapped
    # granted[0] in place of tail_valid at one link's OAI22
    tail = next(tap for tap in taps if tap.name == "credit5_tail_n")
    granted = next(tap for tap in taps if tap.name == "credit5_granted1_n")
    bad = text.replace(f" {map_drain.def_name(tail.net)}\n", f" {map_drain.def_name(granted.net)}\n", 1)
    assert bad != text
    with pytest.raises(map_drain.MapError, match="link 5"):
        map_drain.check_credit(design, bad, taps, SEEDS)


def test_registers_wired_high_are_copied(copied):
    design, taps, text, copies = copied
    assert sorted(copies) == ["eco_credit2_granted1_n", "eco_credit6_tail_n"]
    map_drain.check_credit(design, text, taps, SEEDS, copies)


def test_check_fails_on_a_copy_fed_another_d_net(copied):
    design, taps, text, copies = copied
    lines = text.splitlines()
    index = next(number for number, line in enumerate(lines)
                 if line.startswith("connect ") and line.split()[1].endswith("/D") and line.split()[1].startswith("spare_"))
    spare = lines[index].split()[1].split("/")[0]
    granted0 = next(cell for cell in design.cells if re.fullmatch(r"\\u_response_collector\.link\[2\]\.u_skid\.granted\[0\]\$\S+", cell))
    lines[index] = f"connect {spare}/D {map_drain.def_name(design.pin_net(granted0, 'D'))}"
    with pytest.raises(map_drain.MapError, match="is not fed the D net"):
        map_drain.check_credit(design, "\n".join(lines) + "\n", taps, SEEDS, copies)
