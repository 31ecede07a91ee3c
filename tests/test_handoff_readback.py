"""The hand-off read-back's check that every register is timed, on one register behind the kit's clock gate."""
import os
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "handoff_untimed"


def untimed(sdc):
    result = subprocess.run(["sta", "-no_splash", "-exit", str(CASES / "session.tcl")], capture_output=True, text=True,
                            timeout=300, env={**os.environ, "SDC": str(sdc), "CASE_DIR": str(CASES), "ROOT": str(ROOT),
                                              "FLOW_HOME": os.environ.get("FLOW_HOME", "/opt/orfs/flow")})
    lines = [line for line in result.stdout.splitlines() if line.startswith("untimed:")]
    assert result.returncode == 0 and len(lines) == 1, result.stdout + result.stderr
    return lines[0].split()[1:]


def test_scan_enable_held_at_the_port_leaves_the_gated_register_untimed():
    assert untimed(CASES / "port_shift.sdc") == ["behind/D", "behind/SI"]


def test_shift_constraints_time_every_register_on_the_kit_view():
    assert untimed(ROOT / "constraints" / "acu_slice_shift.sdc") == []


def test_func_constraints_time_every_register_on_the_kit_view():
    assert untimed(ROOT / "constraints" / "acu_slice_func.sdc") == []
