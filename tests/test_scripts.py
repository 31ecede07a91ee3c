import importlib.util
import os
import re
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"


def run(command, **environment):
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=900,
                            env={**os.environ, **environment})
    lines = [line for line in result.stdout.splitlines() if line.strip()]
    return result.returncode, lines


def openroad(script, **environment):
    return run(["openroad", "-exit", "-no_splash", script], **environment)


def database(tmp_path, case):
    # the case's DEF over the kit's LEFs, written as a database
    script = tmp_path / "database.tcl"
    script.write_text("source flow/libraries.tcl\n"
                      "read_lef $technology_lef\n"
                      "foreach lef [concat $cell_lefs $sram_lefs] {\n"
                      "  read_lef $lef\n"
                      "}\n"
                      "read_def $::env(DEF)\n"
                      "write_db $::env(OUT)\n")
    odb = tmp_path / (Path(case).stem + ".odb")
    status, lines = openroad(str(script), DEF=str(CASES / case), OUT=str(odb))
    assert status == 0 and odb.is_file(), lines
    return odb


# four-state check

def test_xcheck_passes_on_the_design(tmp_path):
    status, lines = run(["scripts/xcheck", "--build", str(tmp_path)])
    assert status == 0, lines
    assert lines[-1].startswith("xcheck PASS: unknown_controls 0 ")


def test_xcheck_finds_a_lost_ingress_reset(tmp_path):
    status, lines = run(["scripts/xcheck", "--build", str(tmp_path),
                         "--replace", str(CASES / "scripts_xcheck_ingress_reset" / "acu_ingress.v")])
    assert status == 1
    assert re.match(r"xcheck FAIL: unknown_controls [1-9]", lines[-1]), lines[-1]


def test_xcheck_finds_unknown_data_behind_a_lost_arbiter_reset(tmp_path):
    status, lines = run(["scripts/xcheck", "--build", str(tmp_path),
                         "--replace", str(CASES / "scripts_xcheck_arbiter_reset" / "acu_round_robin.v")])
    assert status == 1
    assert re.search(r"unknown data [1-9][0-9]* of", lines[-1]), lines[-1]


def test_xcheck_refuses_a_missing_replacement(tmp_path):
    status, lines = run(["scripts/xcheck", "--build", str(tmp_path), "--replace", str(tmp_path / "acu_none.v")])
    assert status == 1
    assert lines[-1].startswith("xcheck FAIL:")


# ingress-to-merge latency

def latency_figures(lines):
    figures = {}
    for line in lines:
        found = re.match(r"latency (running|idle) (\d+)$", line)
        if found:
            figures[found.group(1)] = int(found.group(2))
    return figures


def test_latency_passes_on_the_design(tmp_path):
    status, lines = run(["scripts/latency", "--build", str(tmp_path)])
    assert status == 0, lines
    figures = latency_figures(lines)
    assert figures["running"] <= 7 and figures["idle"] <= 7
    assert lines[-1].startswith("latency PASS:")


def test_latency_fails_when_the_gate_opens_late(tmp_path):
    status, lines = run(["scripts/latency", "--build", str(tmp_path),
                         "--replace", str(CASES / "scripts_latency_late_gate" / "acu_clock_gate.v")])
    assert status == 1
    figures = latency_figures(lines)
    assert figures["idle"] > 7
    assert lines[-1].startswith("latency FAIL:")


# SLVT share

def test_vt_share_passes_at_the_limit():
    status, lines = run(["scripts/vt_share.py", str(CASES / "scripts_vt_share_pass.v")])
    assert status == 0, lines
    assert lines[-1].startswith("vt_share PASS: top slvt_pct 32.00 (8 SL of 25 standard cells")


def test_vt_share_fails_over_the_limit():
    status, lines = run(["scripts/vt_share.py", str(CASES / "scripts_vt_share_over.v")])
    assert status == 1
    assert lines[-1].startswith("vt_share FAIL: top slvt_pct 36.00 (9 SL of 25 standard cells")


def test_vt_share_judges_the_share_with_the_spares():
    # 9 SL of 25 design cells, and 17 LVT spares beside them
    status, lines = run(["scripts/vt_share.py", str(CASES / "scripts_vt_share_spares.v")])
    assert status == 0, lines
    assert lines[-1].startswith("vt_share PASS: top slvt_pct 21.43 (9 SL of 42 standard cells, 27 L, 6 R, "
                                "judged with the 17 spares among them; "
                                "without the 17 unused spares 36.00% (9 SL of 25); 0 spares in use;")


def test_vt_share_counts_a_spare_in_use_with_the_design():
    status, lines = run(["scripts/vt_share.py", str(CASES / "scripts_vt_share_spare_in_use.v")])
    assert status == 0, lines
    assert "judged with the 17 spares among them; without the 16 unused spares 30.77% (8 SL of 26); " \
           "1 spares in use;" in lines[-1]


def test_vt_share_fails_on_an_slvt_spare():
    status, lines = run(["scripts/vt_share.py", str(CASES / "scripts_vt_share_slvt_spare.v")])
    assert status == 1
    assert lines[-1].startswith("vt_share FAIL: top slvt_pct 21.43 (9 SL of 42 standard cells")
    assert lines[-1].endswith("spare cells are LVT, but 1 are SLVT and 0 RVT")


def test_vt_share_fails_on_a_spare_of_another_kind():
    status, lines = run(["scripts/vt_share.py", str(CASES / "scripts_vt_share_spare_misnamed.v")])
    assert status == 1
    assert lines[-1].endswith("1 cells of top named like spares are not spares, "
                              "first spare_0_xor2_0 (xor2 on XNOR2x2_ASAP7_75t_L)")


def test_vt_share_reads_the_spares_of_a_database(tmp_path):
    status, lines = run(["scripts/vt_share.py", str(database(tmp_path, "scripts_hold_buffers_spare_in_path.def"))])
    assert status == 0, lines
    assert "judged with the 17 spares among them; without the 16 unused spares 0.00% (0 SL of 51); " \
           "1 spares in use;" in lines[-1]


def test_vt_share_fails_on_a_database_cell_named_like_a_spare(tmp_path):
    status, lines = run(["scripts/vt_share.py", str(database(tmp_path, "scripts_hold_buffers_spare_misnamed.def"))])
    assert status == 1
    assert lines[-1].endswith("1 cells named like spares are not spares, "
                              "first spare_0_hold_0 (no spare kind in the name)")


def test_vt_share_refuses_behavioural_verilog():
    status, lines = run(["scripts/vt_share.py", str(CASES / "scripts_vt_share_behavioural.v")])
    assert status == 1
    assert "not gate-level" in lines[-1]


def test_vt_share_refuses_a_missing_netlist(tmp_path):
    status, lines = run(["scripts/vt_share.py", str(tmp_path / "none.v")])
    assert status == 1
    assert lines[-1].startswith("vt_share FAIL:")


# hold-buffer area

def test_hold_buffers_pass_under_the_limit():
    status, lines = openroad("scripts/hold_buffers.tcl", DEF=str(CASES / "scripts_hold_buffers_pass.def"))
    assert status == 0, lines
    assert lines[-1].startswith("hold_buffers PASS: hold_case hold_buffer_pct 8.82 (9 hold buffers")


def test_hold_buffers_fail_at_the_limit():
    status, lines = openroad("scripts/hold_buffers.tcl", DEF=str(CASES / "scripts_hold_buffers_over.def"))
    assert status == 1
    assert lines[-1].startswith("hold_buffers FAIL: hold_case hold_buffer_pct 10.58 (11 hold buffers")


def test_hold_buffers_leave_the_spares_out():
    status, lines = openroad("scripts/hold_buffers.tcl", DEF=str(CASES / "scripts_hold_buffers_spares.def"))
    assert status == 0, lines
    assert lines[-1].startswith("hold_buffers PASS: hold_case hold_buffer_pct 8.82 (9 hold buffers, 0.66 of 7.44 um2 "
                                "in 50 standard cells, unused spares not included; "
                                "17 unused spare cells of 2.10 um2, 1 macros and 2 tap, fill and decap cells left out; "
                                "0 spares in use counted as design cells, 0 of them as hold buffers;")


def test_hold_buffers_fail_when_only_the_spares_would_pass():
    # counted in the base, the spares would bring 10.58% down to 8.3%
    status, lines = openroad("scripts/hold_buffers.tcl", DEF=str(CASES / "scripts_hold_buffers_over_spares.def"))
    assert status == 1
    assert lines[-1].startswith("hold_buffers FAIL: hold_case hold_buffer_pct 10.58 (11 hold buffers, 0.80 of 7.58 um2 "
                                "in 52 standard cells, unused spares not included; 17 unused spare cells of 2.10 um2")


# The passing case with a spare buffer wired into a path, as a hold fix or
# as a hold buffer named like a spare: it counts as a hold buffer.
def test_hold_buffers_count_a_spare_buffer_in_use():
    status, lines = openroad("scripts/hold_buffers.tcl", DEF=str(CASES / "scripts_hold_buffers_spare_in_path.def"))
    assert status == 1
    assert lines[-1].startswith("hold_buffers FAIL: hold_case hold_buffer_pct 10.06 (10 hold buffers, 0.76 of 7.54 um2 "
                                "in 51 standard cells, unused spares not included; 16 unused spare cells of 2.00 um2, "
                                "1 macros and 2 tap, fill and decap cells left out; "
                                "1 spares in use counted as design cells, 1 of them as hold buffers;")


def test_hold_buffers_fail_on_a_cell_named_like_a_spare():
    status, lines = openroad("scripts/hold_buffers.tcl", DEF=str(CASES / "scripts_hold_buffers_spare_misnamed.def"))
    assert status == 1
    assert lines[-1].endswith("1 cells named like spares are not spares, "
                              "first spare_0_hold_0 (no spare kind in the name)")


def test_hold_buffers_refuse_a_missing_database(tmp_path):
    status, lines = openroad("scripts/hold_buffers.tcl", ODB=str(tmp_path / "none.odb"))
    assert status == 1
    assert lines[-1].startswith("hold_buffers FAIL:")


# cells by unit

def unit_cells():
    spec = importlib.util.spec_from_file_location("unit_cells", ROOT / "scripts" / "unit_cells.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def test_unit_cells_count_the_spares_apart(tmp_path):
    units = unit_cells()
    cells, spares = units.layout_cells(tmp_path, database(tmp_path, "scripts_hold_buffers_spares.def"))
    assert len(spares) == 17 and all(cell["name"].startswith("spare_0_") for cell in spares)
    assert len(cells) == 50 and not any(cell["name"].startswith("spare_") for cell in cells)
    named, attributed, added, _ = units.layout_counts("hold_case", cells, {}, "neighbours")
    assert sum(named.values()) + sum(attributed.values()) + sum(added.values()) == 50


def test_unit_cells_count_a_spare_in_use_under_its_label(tmp_path):
    units = unit_cells()
    cells, spares = units.layout_cells(tmp_path, database(tmp_path, "scripts_hold_buffers_spare_in_path.def"))
    assert len(spares) == 16 and len(cells) == 51
    named, attributed, added, _ = units.layout_counts("hold_case", cells, {}, "neighbours")
    assert added["spares in use"] == 1


def test_unit_cells_fail_on_a_cell_named_like_a_spare(tmp_path, capsys):
    units = unit_cells()
    odb = database(tmp_path, "scripts_hold_buffers_spare_misnamed.def")
    with pytest.raises(SystemExit) as stop:
        units.layout_cells(tmp_path, odb)
    assert stop.value.code == 1
    assert capsys.readouterr().out.strip() == ("unit_cells FAIL: 1 cells named like spares are not spares, "
                                               "first spare_0_hold_0 (no spare kind in the name)")
