import os
import re
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"


def run(command, **environment):
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=900,
                            env={**os.environ, **environment})
    lines = [line for line in result.stdout.splitlines() if line.strip()]
    return result.returncode, lines


def openroad(script, **environment):
    return run(["openroad", "-exit", "-no_splash", script], **environment)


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


def test_hold_buffers_refuse_a_missing_database(tmp_path):
    status, lines = openroad("scripts/hold_buffers.tcl", ODB=str(tmp_path / "none.odb"))
    assert status == 1
    assert lines[-1].startswith("hold_buffers FAIL:")
