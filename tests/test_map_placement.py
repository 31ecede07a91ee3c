"""The spare placement of eco/map_drain.py: a gate that reads a tapped net with little slack goes beside that net's
driver, and the slack file is read strictly."""
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "eco"))

import map_drain  # noqa: E402


class Layout:
    """Cells at places in um, as the mapping's design gives them."""
    def __init__(self, places):
        self.places = places
        self.cells = set(places)

    def place(self, cell):
        return self.places[cell]


def test_a_gate_that_reads_a_critical_tap_sits_beside_its_driver():
    # the tap's driver at 0, the register that the gate feeds at 40 um; one nand2 spare at each end
    layout = Layout({"spare_1_nand2_0": (1.0, 0.0), "spare_2_nand2_0": (21.0, 0.0)})
    gates = [{"name": "take_link_n", "kind": "nand2", "inputs": ["take", "link_up"], "loads": ["load:register"]}]
    fixed = {"take": (0.0, 0.0), "link_up": (40.0, 0.0), "load:register": (40.0, 0.0)}
    plain, _ = map_drain.assign_spares(layout, gates, fixed)
    weighted, anchors = map_drain.assign_spares(layout, gates, fixed, critical={"take"})
    assert plain["take_link_n"][0] == "spare_2_nand2_0"
    assert weighted["take_link_n"][0] == "spare_1_nand2_0"
    assert anchors["take_link_n"] == pytest.approx((8.0, 0.0))


def test_gates_that_read_a_critical_tap_are_placed_first():
    # both gates are nearest to the one spare; the one that reads the critical tap gets it
    layout = Layout({"spare_1_nand2_0": (0.0, 0.0), "spare_2_nand2_0": (30.0, 0.0)})
    gates = [{"name": "plain", "kind": "nand2", "inputs": ["a"], "loads": []},
             {"name": "critical", "kind": "nand2", "inputs": ["b"], "loads": []}]
    fixed = {"a": (0.0, 0.0), "b": (5.0, 0.0)}
    chosen, _ = map_drain.assign_spares(layout, gates, fixed, critical={"b"})
    assert chosen["critical"][0] == "spare_1_nand2_0"
    assert chosen["plain"][0] == "spare_2_nand2_0"


def test_critical_taps_are_those_under_the_bound():
    net = {"take": "_13172_", "link_up": "_08523_", "new": None, "bus": "\\data[3]"}
    slack = {"_13172_": 38.8, "_08523_": 119.2, "data\\[3\\]": 12.0}
    assert map_drain.critical_taps(net, slack) == {"take", "bus"}


def test_slack_file_read_keeps_the_worst_setup_line(tmp_path):
    path = tmp_path / "slack.txt"
    path.write_text("# a comment\nbase func SS setup wns_ps 23.5 tns_ps 0.0\n"
                    "base func SS setup net _13172_ loads 5 slack_ps 38.8\n"
                    "base func SS hold net _13172_ loads 5 slack_ps 2.0\n"
                    "base func SS setup net _13172_ loads 5 slack_ps 40.1\n")
    assert map_drain.read_slack(path) == {"_13172_": 38.8}


def test_slack_file_fails_on_a_line_that_it_does_not_read(tmp_path):
    path = tmp_path / "slack.txt"
    path.write_text("base func SS setup net _13172_ loads 5 slack 38.8\n")
    with pytest.raises(map_drain.MapError, match="line 1: not a timing line"):
        map_drain.read_slack(path)


def test_slack_file_without_setup_lines_fails(tmp_path):
    path = tmp_path / "slack.txt"
    path.write_text("base func SS hold net _13172_ loads 5 slack_ps 38.8\n")
    with pytest.raises(map_drain.MapError, match="no setup slack read"):
        map_drain.read_slack(path)


def test_a_gate_that_reads_a_critical_tap_takes_no_strong_spare():
    # the strong inverter is the nearer one, but its input would load the critical net twice as much
    layout = Layout({"spare_1_inv_strong_0": (1.0, 0.0), "spare_2_inv_0": (3.0, 0.0)})
    gates = [{"name": "hold", "kind": "inv", "inputs": ["take"], "loads": []}]
    fixed = {"take": (0.0, 0.0)}
    plain, _ = map_drain.assign_spares(layout, gates, fixed)
    weighted, _ = map_drain.assign_spares(layout, gates, fixed, critical={"take"})
    assert plain["hold"][0] == "spare_1_inv_strong_0"
    assert weighted["hold"][0] == "spare_2_inv_0"


def loop_design(looped):
    """Two nand2 gates, a fed by the input x and by b; b fed by a if looped, else by the input y."""
    design = map_drain.Design.__new__(map_drain.Design)
    nand = compile("~(v['A'] & v['B'])", "NAND2x1", "eval")
    design.functions = {("NAND2x1", "Y"): nand}
    design.directions = {("NAND2x1", "A"): "input", ("NAND2x1", "B"): "input", ("NAND2x1", "Y"): "output"}
    design.cells = {"g1": ("NAND2x1_ASAP7_75t_L", {"A": "x", "B": "b", "Y": "a"}),
                    "g2": ("NAND2x1_ASAP7_75t_L", {"A": "a" if looped else "y", "B": "x", "Y": "b"})}
    design.driver = {"a": ("g1", "Y"), "b": ("g2", "Y")}
    design.preset = {}
    design.reset_patterns(1)
    return design


def test_simulation_fails_on_a_combinational_loop():
    with pytest.raises(map_drain.MapError, match="combinational loop"):
        loop_design(looped=True).value("a")


def test_simulation_evaluates_a_net_met_on_two_branches():
    design = loop_design(looped=False)
    x, y = design.value("x"), design.value("y")
    b = ~(y & x) & map_drain.MASK
    assert design.value("a") == ~(x & b) & map_drain.MASK
