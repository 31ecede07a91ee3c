"""The checks of the metal-only change stage: the comparison with the base, the layers that the change keeps, and the
router's violations."""
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "metal_change"
LAYERS = ROOT / "tests" / "cases" / "metal_change_layers"
sys.path.insert(0, str(ROOT / "flow"))

import metal_change  # noqa: E402


def tool(*arguments, **environment):
    return subprocess.run([sys.executable, str(ROOT / "flow" / "metal_change.py"), *map(str, arguments)],
                          capture_output=True, text=True, timeout=60, env={**os.environ, **environment})


def compare(folder, base, final, reroute, tmp_path):
    return tool("compare", folder / base, folder / final, "--spliced", folder / final, "--reroute", folder / reroute,
                "--out", tmp_path / "compare.txt", "--lef", folder / "tech.lef", "--layers", tmp_path / "layers.txt",
                "--kept", tmp_path / "kept_layers.txt")


# comparison with the base

def test_comparison_finds_a_moved_cell():
    problems = metal_change.compare(metal_change.Def.read(CASES / "base.def"),
                                    metal_change.Def.read(CASES / "final_moved_cell.def"), {"first"})
    assert len(problems) == 1 and "u_second" in problems[0]


def test_compare_command_fails_on_a_moved_neighbour(tmp_path):
    result = tool("compare", CASES / "base.def", CASES / "final_neighbour.def", "--spliced", CASES / "final_rerouted.def",
                  "--reroute", CASES / "first.txt", "--out", tmp_path / "compare.txt", "--lef", LAYERS / "tech.lef",
                  "--layers", tmp_path / "layers.txt", "--kept", tmp_path / "kept_layers.txt")
    assert result.returncode == 1
    assert "difference net third: wiring changed" in result.stdout
    assert "difference the database's DEF differs from the splice at line 41" in result.stdout
    assert result.stdout.splitlines()[-1] == "metal_change FAIL: 2 differences outside the change"
    assert not (tmp_path / "kept_layers.txt").exists()


# layers of the removed and the new wiring

def test_kept_layers_leave_out_both_wirings(tmp_path):
    result = compare(LAYERS, "base.def", "final.def", "reroute.txt", tmp_path)
    assert result.returncode == 0, result.stdout
    assert (tmp_path / "layers.txt").read_text().splitlines() == [
        "net removed new",
        "first M1 V1 M2 M1 V1 M2 V2 M3",
        "",
        "in use M1 V1 M2 V2 M3 V3 M4 V4 M5",
        "touched M1 V1 M2 V2 M3",
        "kept V3 M4 V4 M5",
    ]
    assert (tmp_path / "kept_layers.txt").read_text() == "V3\nM4\nV4\nM5\n"


def test_layers_fail_on_a_rerouted_net_without_wiring(tmp_path):
    result = compare(LAYERS, "base.def", "final_unrouted.def", "reroute.txt", tmp_path)
    assert result.returncode == 1
    assert result.stdout.splitlines()[-1] == \
        "metal_change FAIL: rerouted net first has 3 pins and no wiring in the final DEF"
    assert not (tmp_path / "kept_layers.txt").exists()


def test_layers_fail_on_a_via_of_no_known_layers(tmp_path):
    result = compare(LAYERS, "base.def", "final_unknown_via.def", "reroute.txt", tmp_path)
    assert result.returncode == 1
    assert result.stdout.splitlines()[-1] == \
        "metal_change FAIL: net first: via VIA23_wide is defined neither in the technology LEF nor in the DEF"
    assert not (tmp_path / "kept_layers.txt").exists()


# route rounds

def route(tmp_path, changed, *router):
    (tmp_path / "changed.txt").write_text(changed)
    return tool("route", "--patched", CASES / "base.def", "--changed", tmp_path / "changed.txt", "--lef", CASES / "tech.lef",
                "--work", tmp_path, "--routed", tmp_path / "routed.def", "--drc", tmp_path / "drc.rpt", "--", *router,
                DRC=str(tmp_path / "drc.rpt"))


ROUTER_MARKER = ("violation type: Short\\n\\tsrcs: net:%s net:%s\\n"
                 "\\tbbox = (3.0810, 2.2320) - (3.0990, 2.2500) on Layer M3\\n")


def test_route_fails_on_the_routers_violations_between_changed_nets(tmp_path):
    report = ROUTER_MARKER % ("first", "third") + ROUTER_MARKER % ("third", "first")
    result = route(tmp_path, "first\nthird\n", sys.executable, "-c",
                   f"import os; open(os.environ['DRC'], 'w').write('{report}')")
    assert result.returncode == 1
    assert result.stdout.splitlines()[-1] == (
        "metal_change FAIL: Short on M3 at 3.081 2.232 um on rerouted nets first third alone: "
        "the router judges these itself")
    assert not (tmp_path / "spliced.def").exists()


def test_route_fails_on_a_routers_violation_that_it_does_not_read(tmp_path):
    result = route(tmp_path, "first\n", sys.executable, "-c",
                   "import os; open(os.environ['DRC'], 'w').write('violation type: Short\\n    srcs: net first\\n')")
    assert result.returncode == 1
    assert result.stdout.splitlines()[-1] == f"metal_change FAIL: {tmp_path / 'drc.rpt'}: the last marker has no box"


# a router that leaves one short against the held net third in the rounds that MARKERS lists, then a clean check
SHORTED_ROUTER = """
import os, shutil
work = os.environ['WORK']
if os.environ['STEP'] == 'route':
    rounds = os.path.join(work, 'rounds.txt')
    open(rounds, 'a').write('route\\n')
    number = open(rounds).read().count('route')
    shutil.copy(os.environ['BASE'], os.path.join(work, 'routed.def'))
    short = str(number) in os.environ['MARKERS'].split(',')
    open(os.environ['DRC'], 'w').write(os.environ['MARKER'] if short else '')
else:
    open(os.environ['CHECK_REPORT'], 'w').write('markers counted 0 in 1 boxes\\n')
"""


def shorted_route(tmp_path, rounds, *free_top):
    (tmp_path / "changed.txt").write_text("first\n")
    return tool("route", "--patched", CASES / "base.def", "--changed", tmp_path / "changed.txt", "--lef", CASES / "tech.lef",
                "--work", tmp_path, "--routed", tmp_path / "routed.def", "--drc", tmp_path / "drc.rpt", "--rounds", "2",
                *free_top, "--", sys.executable, "-c", SHORTED_ROUTER, WORK=str(tmp_path), BASE=str(CASES / "base.def"),
                DRC=str(tmp_path / "drc.rpt"), MARKERS=rounds,
                MARKER=(ROUTER_MARKER % ("third", "first")).encode().decode("unicode_escape"))


def test_route_frees_a_held_net_that_the_router_shorts_and_routes_again(tmp_path):
    result = shorted_route(tmp_path, "1", "--free-top", "M3")
    assert result.returncode == 0, result.stdout
    assert result.stdout.splitlines()[-1] == (
        "metal_change: 1 changed nets and 1 released nets spliced, 0 obstructions in 2 rounds")
    assert (tmp_path / "reroute.txt").read_text() == "first\nthird\n"
    assert (tmp_path / "released.txt").read_text() == "third\tShort between first and third on M3 in round 1\n"
    summary = (tmp_path / "route_check.txt").read_text().splitlines()
    assert summary[:2] == ["round 1: the router left 1 violations",
                           "  Short between first and third on M3 at 3.081 2.232 um"]


def test_route_fails_while_the_router_shorts_a_held_net_that_may_not_be_freed(tmp_path):
    # without --free-top no held net is freed: the short becomes an obstruction and the router is run again
    result = shorted_route(tmp_path, "1,2")
    assert result.returncode == 1
    assert result.stdout.splitlines()[-1] == ("metal_change FAIL: the route did not end clean in 2 rounds: "
                                              "round 1: the router left 1 violations; round 2: the router left 1 violations")
    assert "round 2, 1 nets to route, 3 held, 1 obstructions" in result.stdout
    assert "- LAYER M3 RECT ( 3081 2232 ) ( 3099 2250 )" in (tmp_path / "held.def").read_text()
    assert not (tmp_path / "wires.txt").exists()


def test_route_fails_when_the_router_names_a_changed_net(tmp_path):
    result = route(tmp_path, "first\nthird\n", sys.executable, "-c",
                   "print('[ERROR DRT-1231] Pin spare_0_inv_0/A does not have access point'); exit(1)")
    assert result.returncode == 1
    assert "which rerouting cannot free" in result.stdout


# the check of each splice with every net regular

FAKE_ROUTER = """
import os, shutil, sys
work = os.environ['WORK']
if os.environ['STEP'] == 'route':
    shutil.copy(os.environ['BASE'], os.path.join(work, 'routed.def'))
    open(os.environ['DRC'], 'w').close()
elif os.environ.get('NO_REPORT') != '1':
    checks = os.path.join(work, 'checks.txt')
    open(checks, 'a').write('check\\n')
    markers = os.environ['MARKERS'].split('|')[open(checks).read().count('check') - 1]
    text = ''.join('violation type: %s\\n\\tsrcs: %s\\n\\tbbox = (3.0810, 2.2500) - (3.0840, 2.2680) on Layer M2\\n'
                   % ('Corner Spacing' if ',' in pair else 'Metal Spacing',
                      ' '.join('net:' + net for net in pair.split(',')))
                   for pair in markers.split(';') if pair)
    open(os.environ['CHECK_REPORT'], 'w').write(text + 'markers counted %d in 1 boxes\\n' % text.count('violation'))
"""


def checked_route(tmp_path, markers, changed="first\n", **environment):
    (tmp_path / "changed.txt").write_text(changed)
    return tool("route", "--patched", CASES / "base.def", "--changed", tmp_path / "changed.txt", "--lef", CASES / "tech.lef",
                "--work", tmp_path, "--routed", tmp_path / "routed.def", "--drc", tmp_path / "drc.rpt", "--rounds", "2",
                *(["--free-top", "M3", "--start", environment["START"]] if "START" in environment else []),
                "--", sys.executable, "-c", FAKE_ROUTER, WORK=str(tmp_path), BASE=str(CASES / "base.def"),
                DRC=str(tmp_path / "drc.rpt"), MARKERS=markers, **environment)


def test_route_fails_while_the_check_finds_markers_on_a_rerouted_net(tmp_path):
    # each round: the route's check, then the check with the patch lengthened
    result = checked_route(tmp_path, "first,third|first,third|first,third|first,third")
    assert result.returncode == 1
    assert result.stdout.splitlines()[-1].startswith("metal_change FAIL: the route did not end clean in 2 rounds: ")
    assert "round 2, patches lengthened: 1 markers between rerouted and held nets" in result.stdout.splitlines()[-1]
    assert not (tmp_path / "wires.txt").exists()


def test_route_fails_when_the_check_writes_no_report(tmp_path):
    result = checked_route(tmp_path, "", NO_REPORT="1")
    assert result.returncode == 1
    assert result.stdout.splitlines()[-1].startswith("metal_change FAIL: the check of round 1 did not finish")
    assert not (tmp_path / "wires.txt").exists()


def test_route_passes_once_the_lengthened_patch_leaves_no_marker_on_a_rerouted_net(tmp_path):
    result = checked_route(tmp_path, "first,third|second,third")
    assert result.returncode == 0, result.stdout
    assert result.stdout.splitlines()[-1] == (
        "metal_change: 1 changed nets and 0 released nets spliced, 0 obstructions in 1 rounds")
    summary = (tmp_path / "route_check.txt").read_text().splitlines()
    assert summary[0] == ("round 1: 1 markers between rerouted and held nets, 0 on rerouted nets alone, "
                          "0 between held nets alone, in 1 boxes of 10 um")
    assert summary[2] == "round 1: 1 patches lengthened"
    assert summary[4] == ("round 1, patches lengthened: 0 markers between rerouted and held nets, "
                          "0 on rerouted nets alone, 1 between held nets alone")


def test_route_lists_a_marker_of_a_rerouted_nets_own_shapes_and_goes_on(tmp_path):
    # the router judged the net itself and left no violation; the check's marker on it alone is listed
    result = checked_route(tmp_path, "first")
    assert result.returncode == 0, result.stdout
    summary = (tmp_path / "route_check.txt").read_text().splitlines()
    assert summary[:2] == [
        "round 1: 0 markers between rerouted and held nets, 1 on rerouted nets alone, 0 between held nets alone, "
        "in 1 boxes of 10 um",
        "  Metal Spacing on M2 at 3.081 2.25 um on rerouted nets first alone"]


def test_route_lengthens_a_patch_at_a_marker_between_two_rerouted_nets(tmp_path):
    # third has no patch at the marker, so first's patch is lengthened
    result = checked_route(tmp_path, "third,first|", changed="first\nthird\n")
    assert result.returncode == 0, result.stdout
    summary = (tmp_path / "route_check.txt").read_text().splitlines()
    assert summary[:4] == [
        "round 1: 0 markers between rerouted and held nets, 1 on rerouted nets alone, 0 between held nets alone, "
        "in 1 boxes of 10 um",
        "  Corner Spacing on M2 at 3.081 2.25 um on rerouted nets third first alone",
        "round 1: 1 patches lengthened",
        "  first on M2: patch at ( 3081 2241 ) -23 -9 0 9 to -23 -9 4 9, against third"]
    assert "( 3081 2241 ) RECT ( -23 -9 4 9 )" in (tmp_path / "spliced.def").read_text()


def test_route_routes_again_while_a_marker_between_two_rerouted_nets_stays(tmp_path):
    result = checked_route(tmp_path, "third,first|third,first|third,first|third,first", changed="first\nthird\n")
    assert result.returncode == 1
    assert result.stdout.splitlines()[-1].startswith("metal_change FAIL: the route did not end clean in 2 rounds: ")
    assert "round 2, 2 nets to route" in result.stdout
    assert not (tmp_path / "wires.txt").exists()


def test_route_starts_from_an_earlier_routes_state(tmp_path):
    state = tmp_path / "state.txt"
    state.write_text("free\tthird\tShort between first and third on M3 in round 1\n"
                     "block\tM2\t100\t200\t300\t400\tCorner Spacing between first and clock, from round 2\n")
    result = checked_route(tmp_path, "", START=str(state))
    assert result.returncode == 0, result.stdout
    assert (tmp_path / "reroute.txt").read_text() == "first\nthird\n"
    assert "- LAYER M2 RECT ( 100 200 ) ( 300 400 )" in (tmp_path / "held.def").read_text()
    assert (tmp_path / "route_check.txt").read_text().splitlines()[0] == (
        f"start: 1 nets freed and 1 obstructions from {state}")


def test_route_fails_on_a_state_that_frees_a_net_that_may_not_be_freed(tmp_path):
    state = tmp_path / "state.txt"
    state.write_text("free\tclock\tnot a signal net\n")
    result = checked_route(tmp_path, "", START=str(state))
    assert result.returncode == 1
    assert result.stdout.splitlines()[-1] == f"metal_change FAIL: {state}, line 1: clock may not be freed"
