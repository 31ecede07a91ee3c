import os
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# The bad slice has the west record SRAM turned to face the die edge, a tag
# SRAM at the north edge, core_clk on the north edge, a MEM_CLK flop on a
# CORE_CLK chain, a plain flop left out of scan and no third chain. Its
# utilization is low, which also passes the listed miss on the high side,
# and a listed miss that passes must fail.
BAD_SLICE = ROOT / "tests" / "cases" / "floorplan_bad" / "slice.def"


def run_check(layout):
    environment = dict(os.environ, ODB=str(layout))
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    return subprocess.run(
        ["openroad", "-exit", "-no_splash", "scripts/check_floorplan.tcl"],
        cwd=ROOT, env=environment, capture_output=True, text=True, timeout=600)


def test_bad_slice_fails_each_planted_fault():
    result = run_check(BAD_SLICE)
    failed = {line.split()[1].rstrip(":") for line in result.stdout.splitlines() if line.startswith("FAIL")}
    assert result.returncode != 0
    assert {
        "sram/record/records0",
        "sram/tag/tag3",
        "pins/core_clk",
        "pins/sides",
        "scan/chain0/clock",
        "scan/flops",
        "scan/chain2",
        "outline/utilization_low",
        "outline/utilization_high",
    } <= failed
    assert "sram/record/records1" not in failed
    assert "scan/chain1" not in failed
