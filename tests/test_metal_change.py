"""flow/metal_change.py: change files, the held copy for the router, the splice and the DEF comparison."""
import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "metal_change"
sys.path.insert(0, str(ROOT / "flow"))

import metal_change  # noqa: E402


def tool(*arguments, **environment):
    return subprocess.run([sys.executable, str(ROOT / "flow" / "metal_change.py"), *map(str, arguments)],
                          capture_output=True, text=True, timeout=60, env={**os.environ, **environment})


def design(name):
    return metal_change.Def.read(CASES / name)


# change files

def test_change_file_gives_edits_in_order(tmp_path):
    result = tool("check", CASES / "good.change", tmp_path / "edits.txt")
    assert result.returncode == 0, result.stdout
    assert (tmp_path / "edits.txt").read_text().splitlines() == [
        "disconnect\tu_second\tA",
        "new_net\teco_0",
        "connect\tspare_0_inv_0\tY\teco_0",
        "connect\tu_second\tA\teco_0",
        "disconnect\tspare_0_inv_0\tA",
        "connect\tspare_0_inv_0\tA\tfirst",
        "layers\tM2\tM3",
    ]


@pytest.mark.parametrize("case, message", [
    ("bad_keyword.change", "line 2: not a change: swap"),
    ("bad_pin.change", "line 1: u_secondA is not INSTANCE/PIN"),
    ("bad_twice.change", "u_second/A is connected twice"),
    ("bad_layers.change", "line 1: layers takes a range such as M2-M3, not M3-M2"),
    ("bad_empty.change", "no connection to make or break"),
])
def test_change_file_faults_are_refused(tmp_path, case, message):
    result = tool("check", CASES / case, tmp_path / "edits.txt")
    assert result.returncode == 1
    assert result.stdout.strip().startswith(f"metal_change FAIL: {message}")
    assert not (tmp_path / "edits.txt").exists()


# held copy

def held_nets(text):
    special = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]
    regular = text[text.index("\nNETS "):text.index("END NETS")]
    return special, regular


def test_held_copy_draws_each_wire_as_the_database_does():
    text, count = metal_change.hold(design("base.def"), CASES / "tech.lef", {"first"})
    special, regular = held_nets(text)
    assert count == 3
    assert "SPECIALNETS 4 ;" in text and "NETS 1 ;" in regular
    # the rerouted net stays regular, without its wires
    assert "    - first ( u_first Y ) ( u_second A ) ( u_third\\[0\\] A ) + USE SIGNAL ;" in regular
    assert "ROUTED" not in regular
    # a rule's width, a tapered path at the default width, an extension of 0 and a via
    assert "    - clock ( PIN clock ) ( u_first A ) + USE CLOCK\n" \
           "      + RECT M3 ( -9 982 ) ( 27 1318 )\n" \
           "      + RECT M2 ( 0 1291 ) ( 1081 1309 )\n" \
           "      + ROUTED M2 0 ( 1081 1300 ) VIA12 ;\n" in special
    assert "      + RECT M2 ( 3126 2232 ) ( 5090 2250 )\n      + RECT M3 ( 5072 1152 ) ( 5090 2250 ) ;\n" in special
    assert "    - second ( u_second Y ) + USE SIGNAL ;\n" in special


def test_held_copy_keeps_the_router_patch():
    text, _count = metal_change.hold(design("base.def"), CASES / "tech.lef", {"third"})
    special, _regular = held_nets(text)
    assert "      + RECT M2 ( 3058 2232 ) ( 3081 2250 )\n" in special


def test_held_copy_refuses_a_diagonal_wire():
    with pytest.raises(metal_change.ChangeError, match="neither horizontal nor vertical"):
        metal_change.hold(design("bad_diagonal.def"), CASES / "tech.lef", {"first"})


# splice and comparison

def test_splice_takes_only_the_rerouted_net():
    spliced = metal_change.splice(design("base.def"), design("routed.def"), ["first"])
    assert spliced == (CASES / "final_rerouted.def").read_text()


def test_wire_steps_resolve_repeated_coordinates():
    lines = metal_change.encoder_lines(design("base.def"), ["first"]).splitlines()
    assert lines[:4] == ["net\tfirst", "path\tM2\tROUTED\t0", "point\t1135\t1161", "point\t3081\t1161"]
    assert "point\t3081\t2241" in lines and "rect\t-23\t-9\t0\t9" in lines and lines[-1] == "end"


def test_comparison_passes_a_change_of_the_rerouted_net_alone():
    assert metal_change.compare(design("base.def"), design("final_rerouted.def"), {"first"}) == []


def test_comparison_finds_a_moved_neighbour_wire():
    problems = metal_change.compare(design("base.def"), design("final_neighbour.def"), {"first"})
    assert problems == ["net third: wiring changed"]


def test_comparison_finds_a_moved_cell():
    problems = metal_change.compare(design("base.def"), design("final_moved_cell.def"), {"first"})
    assert len(problems) == 1 and "u_second" in problems[0]


def test_compare_command_fails_on_a_moved_neighbour(tmp_path):
    result = tool("compare", CASES / "base.def", CASES / "final_neighbour.def", "--spliced", CASES / "final_rerouted.def",
                  "--reroute", CASES / "first.txt", "--out", tmp_path / "compare.txt")
    assert result.returncode == 1
    assert "difference net third: wiring changed" in result.stdout
    assert result.stdout.splitlines()[-1] == "metal_change FAIL: 2 differences outside the change"


def test_compare_command_passes_the_splice(tmp_path):
    result = tool("compare", CASES / "base.def", CASES / "final_rerouted.def", "--spliced", CASES / "final_rerouted.def",
                  "--reroute", CASES / "first.txt", "--out", tmp_path / "compare.txt")
    assert result.returncode == 0, result.stdout
    assert "layers of the new wiring M1 M2 M3 via:VIA12 via:VIA23" in result.stdout


# route rounds

def test_a_net_that_the_router_names_is_released_and_rerouted(tmp_path):
    (tmp_path / "changed.txt").write_text("first\n")
    result = tool("route", "--patched", CASES / "base.def", "--changed", tmp_path / "changed.txt", "--lef", CASES / "tech.lef",
                  "--work", tmp_path, "--routed", tmp_path / "routed.def", "--drc", tmp_path / "drc.rpt",
                  "--", sys.executable, CASES / "fake_router.py",
                  WORK=str(tmp_path), ROUTED=str(CASES / "routed_release.def"), DRC=str(tmp_path / "drc.rpt"))
    assert result.returncode == 0, result.stdout
    assert (tmp_path / "released.txt").read_text() == \
        "third\tDRT-1231, pin spare_0_inv_0/A without access point in round 1\n"
    spliced = metal_change.Def.read(tmp_path / "spliced.def")
    routed = design("routed_release.def")
    assert spliced.text("first") == routed.text("first") and spliced.text("third") == routed.text("third")
    assert spliced.text("clock") == design("base.def").text("clock")


def test_route_fails_when_the_router_names_a_changed_net(tmp_path):
    (tmp_path / "changed.txt").write_text("first\nthird\n")
    result = tool("route", "--patched", CASES / "base.def", "--changed", tmp_path / "changed.txt", "--lef", CASES / "tech.lef",
                  "--work", tmp_path, "--routed", tmp_path / "routed.def", "--drc", tmp_path / "drc.rpt",
                  "--", sys.executable, "-c", "print('[ERROR DRT-1231] Pin spare_0_inv_0/A does not have access point'); exit(1)")
    assert result.returncode == 1
    assert "which rerouting cannot free" in result.stdout
