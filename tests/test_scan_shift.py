import re
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
SLICE = CASES / "scan_shift_good" / "acu_slice.v"


def scan_shift(tmp_path, *arguments):
    result = subprocess.run([str(ROOT / "scripts" / "scan_shift"), *map(str, arguments), "--build", str(tmp_path)],
                            cwd=ROOT, capture_output=True, text=True, timeout=120)
    lines = [line for line in result.stdout.splitlines() if line.strip()]
    chains = {}
    for line in lines:
        found = re.match(r"chain (\d+) (\S+) length (\S+) (\S+) (PASS|traced|FAIL: .*)$", line)
        if found:
            chains[int(found.group(1))] = found.groups()[1:]
    return result.returncode, lines, chains


def test_good_slice_shifts_every_chain(tmp_path):
    status, lines, chains = scan_shift(tmp_path, "acu_slice", SLICE)
    assert status == 0, lines
    assert chains == {0: ("core_clk", "3", "inverted", "PASS"),
                      1: ("core_clk", "4", "inverted", "PASS"),
                      2: ("mem_clk", "2", "true", "PASS")}
    assert lines[-1] == "scan_shift PASS: chains 3 flops 9, and 0 spare flops on no chain"


def test_good_top_shifts_through_every_slice(tmp_path):
    status, lines, chains = scan_shift(tmp_path, "acu", CASES / "scan_shift_top" / "acu.v", "--slice", SLICE)
    assert status == 0, lines
    assert len(chains) == 27
    assert chains[5] == ("mem1_clk", "2", "true", "PASS")
    assert chains[25] == ("core_clk", "1", "true", "PASS")
    assert chains[26] == ("reg_clk", "3", "inverted", "PASS")
    assert lines[-1] == "scan_shift PASS: chains 27 flops 78, and 0 spare flops on no chain"


@pytest.mark.parametrize("case, failing", [
    ("broken_link", {1: r"broken link: net _018_ is driven by NAND2x1_ASAP7_75t_R _112_"}),
    ("wrong_output", {0: r"scan_out\[0\] is fed from scan_in\[1\]", 1: r"scan_out\[1\] is fed from scan_in\[0\]"}),
    ("x_source", {2: r"\d+ unknown bits from cycle 2$"}),
    ("inverted_clock", {0: r"shifts with delay 2 inverted, traced length 3 inverted"}),
    ("stuck_enable", {0: r"\d+ of \d+ bits differ"}),
])
def test_bad_slice_fails(tmp_path, case, failing):
    status, lines, chains = scan_shift(tmp_path, "acu_slice", CASES / f"scan_shift_{case}" / "acu_slice.v")
    assert status == 1, lines
    assert sorted(chains) == [0, 1, 2], lines
    for index, fields in chains.items():
        if index in failing:
            assert re.match(r"FAIL: .*" + failing[index], fields[-1]), fields
        else:
            assert fields[-1] == "PASS", fields
    assert lines[-1].startswith(f"scan_shift FAIL: {len(failing)} of 3 chains")


def test_missing_scan_port_fails(tmp_path):
    status, lines, _ = scan_shift(tmp_path, "acu_slice", CASES / "scan_shift_missing_port" / "acu_slice.v")
    assert status == 1
    assert lines[-1] == "scan_shift FAIL: acu_slice has no input scan_in[2:0]"


def test_top_with_crossed_slices_fails(tmp_path):
    status, lines, chains = scan_shift(tmp_path, "acu", CASES / "scan_shift_top_crossed" / "acu.v", "--slice", SLICE)
    assert status == 1
    assert chains[3][-1] == "FAIL: passes through u_slice2 chain 0, expected u_slice1 chain 0"
    assert chains[5][-1] == "FAIL: flops on mem2_clk, expected mem1_clk"
    assert chains[0][-1] == "PASS"
    assert lines[-1].startswith("scan_shift FAIL: 6 of 27 chains")


def test_top_without_the_slice_netlist_fails(tmp_path):
    status, lines, _ = scan_shift(tmp_path, "acu", CASES / "scan_shift_top" / "acu.v")
    assert status == 1
    assert lines[-1].startswith("scan_shift FAIL: acu needs the slice's netlist")


# the good slice with two spare clusters, one behind the clock gate and one on mem_clk
def test_spare_flops_stay_off_the_chains(tmp_path):
    status, lines, chains = scan_shift(tmp_path, "acu_slice", CASES / "scan_shift_spares" / "acu_slice.v")
    assert status == 0, lines
    assert all(fields[-1] == "PASS" for fields in chains.values())
    assert "coverage acu_slice: 9 of 9 flops on chains, 0 on none; 4 spare flops, 0 in use, 4 on no chain" in lines
    assert lines[-1] == "scan_shift PASS: chains 3 flops 9, and 4 spare flops on no chain"


def test_top_counts_the_spare_flops_of_every_copy(tmp_path):
    status, lines, chains = scan_shift(tmp_path, "acu", CASES / "scan_shift_top_spares" / "acu.v",
                                       "--slice", CASES / "scan_shift_spares" / "acu_slice.v")
    assert status == 0, lines
    assert "coverage acu: 6 of 6 flops on chains, 0 on none; 2 spare flops, 0 in use, 2 on no chain" in lines
    assert lines[-1] == "scan_shift PASS: chains 27 flops 78, and 34 spare flops on no chain"


# a spare flop taken into use and stitched into chain 1 through SI and QN
def test_spare_flop_restitched_into_a_chain(tmp_path):
    status, lines, chains = scan_shift(tmp_path, "acu_slice", CASES / "scan_shift_spare_restitched" / "acu_slice.v")
    assert status == 0, lines
    assert chains[1] == ("core_clk", "5", "true", "PASS")
    assert "coverage acu_slice: 9 of 9 flops on chains, 0 on none; 4 spare flops, 1 in use, 3 on no chain" in lines
    assert lines[-1] == "scan_shift PASS: chains 3 flops 10, and 3 spare flops on no chain"


def test_unchained_flop_fails_beside_the_spares(tmp_path):
    status, lines, chains = scan_shift(tmp_path, "acu_slice", CASES / "scan_shift_unchained" / "acu_slice.v")
    assert status == 1
    assert all(fields[-1] == "PASS" for fields in chains.values())
    assert "coverage acu_slice: 9 of 10 flops on chains, 1 on none; 4 spare flops, 0 in use, 4 on no chain" in lines
    assert lines[-1] == "scan_shift FAIL: 1 flops on no traced chain, spares apart, first \\u_core.lost$_DFF_P_"


# the same unchained flop under the name of a spare buffer
def test_flop_named_like_a_spare_gate_fails(tmp_path):
    status, lines, _ = scan_shift(tmp_path, "acu_slice", CASES / "scan_shift_spare_misnamed" / "acu_slice.v")
    assert status == 1
    assert lines[-1] == ("scan_shift FAIL: 1 cells of acu_slice named like spares are not spares, "
                         "first spare_0_buf_1 (buf on SDFHx1_ASAP7_75t_L)")


# the same spare flop with its D taken into the logic and its scan pins still tied
def test_spare_flop_in_use_on_no_chain_fails(tmp_path):
    status, lines, chains = scan_shift(tmp_path, "acu_slice", CASES / "scan_shift_spare_unchained" / "acu_slice.v")
    assert status == 1
    assert all(fields[-1] == "PASS" for fields in chains.values())
    assert "coverage acu_slice: 9 of 9 flops on chains, 0 on none; 4 spare flops, 1 in use, 4 on no chain" in lines
    assert lines[-1] == "scan_shift FAIL: 1 spare flops in use on no traced chain, first spare_0_flop_0"


# scan descriptions of the hand-off, traced without simulation
def test_description_of_the_restitched_slice(tmp_path):
    description = tmp_path / "acu_slice_scan.txt"
    status, lines, chains = scan_shift(tmp_path, "acu_slice", CASES / "scan_shift_spare_restitched" / "acu_slice.v",
                                       "--describe", description)
    assert status == 0, lines
    assert chains[1] == ("core_clk", "5", "true", "traced")
    assert not (tmp_path / "scan_shift.vvp").exists()
    assert description.read_text().splitlines() == [
        "# scan chains of acu_slice traced from acu_slice.v",
        "chain scan_in scan_out clock flops inversions polarity",
        "0 scan_in[0] scan_out[0] core_clk 3 3 inverted",
        "1 scan_in[1] scan_out[1] core_clk 5 6 true",
        "2 scan_in[2] scan_out[2] mem_clk 2 2 true",
    ]


def test_description_of_the_top_counts_the_slices(tmp_path):
    description = tmp_path / "acu_scan.txt"
    status, lines, _ = scan_shift(tmp_path, "acu", CASES / "scan_shift_top" / "acu.v", "--slice", SLICE,
                                  "--describe", description)
    assert status == 0, lines
    rows = description.read_text().splitlines()[2:]
    assert len(rows) == 27
    assert rows[5] == "5 scan_in[5] scan_out[5] mem1_clk 2 2 true"
    assert rows[26] == "26 scan_in[26] scan_out[26] reg_clk 3 3 inverted"
    assert lines[-1] == f"scan_shift PASS: chains 27 flops 78 traced, described in {description}"


def test_description_fails_on_a_broken_chain(tmp_path):
    description = tmp_path / "acu_slice_scan.txt"
    description.write_text("left from an earlier run\n")
    status, lines, chains = scan_shift(tmp_path, "acu_slice", CASES / "scan_shift_broken_link" / "acu_slice.v",
                                       "--describe", description)
    assert status == 1
    assert chains[1][-1] == "FAIL: trace: broken link: net _018_ is driven by NAND2x1_ASAP7_75t_R _112_ pin Y"
    assert lines[-1].startswith("scan_shift FAIL: 1 of 3 chains, first chain 1: trace: broken link")
    assert not description.exists()


def test_description_fails_on_a_spare_flop_in_use_on_no_chain(tmp_path):
    description = tmp_path / "acu_slice_scan.txt"
    status, lines, _ = scan_shift(tmp_path, "acu_slice", CASES / "scan_shift_spare_unchained" / "acu_slice.v",
                                  "--describe", description)
    assert status == 1
    assert lines[-1] == "scan_shift FAIL: 1 spare flops in use on no traced chain, first spare_0_flop_0"
    assert not description.exists()
