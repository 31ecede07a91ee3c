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


def statuses(result):
    found = {}
    for line in result.stdout.splitlines():
        fields = line.split(None, 2)
        if len(fields) == 3 and fields[0] in ("PASS", "FAIL", "MISS"):
            found[fields[1].rstrip(":")] = (fields[0], fields[2].strip())
    return found


# Two clusters of 17 spares each, one on core_clk and one on mem_clk in the
# north quarter, beside design cells that fill 50.1% of the core. With the
# spares the core would be 62.1% full, so the low bound fails only if it is
# judged on the design's cells.
def test_spares_stand_apart_from_the_design():
    result = run_check(ROOT / "tests" / "cases" / "floorplan_spares" / "slice.def")
    found = statuses(result)
    assert found["outline/utilization_low"] == (
        "FAIL", "50.1% of the core in design cells, and 12.00% in spares (4.2 um2)")
    assert found["spares"] == (
        "PASS", "34 spare cells in 2 clusters, 4.2 um2, flops by clock: core_clk 2 mem_clk 2; "
        "0 in use or misnamed")
    assert found["scan/flops"] == ("PASS", "4 scan flops and 4 spare flops apart, 0 plain")
    assert found["scan/coverage"] == ("PASS", "0 scan flops on no chain, spare flops apart (4, on none by design)")
    assert found["memory_side"] == (
        "PASS", "1 of 1 MEM_CLK flops in the north quarter, and 2 of 2 spare MEM_CLK flops apart")
    assert {"scan/chain0", "scan/chain1", "scan/chain2"} <= {name for name, (status, _) in found.items()
                                                             if status == "PASS"}


# A spare NAND that drives a design net, which no spare may at placement, a
# spare flop on an undriven clock net and a design flop on no chain
def test_spare_faults_fail():
    result = run_check(ROOT / "tests" / "cases" / "floorplan_spares_wired" / "slice.def")
    found = statuses(result)
    assert result.returncode != 0
    assert found["spares"] == (
        "FAIL", "33 spare cells in 2 clusters, 4.1 um2, flops by clock: core_clk 2 mem_clk 1 none 1; "
        "1 in use or misnamed spare_0_nand2_0 (in use)")
    assert found["outline/utilization_low"] == (
        "PASS", "51.4% of the core in design cells, and 11.75% in spares (4.1 um2)")
    assert found["scan/coverage"] == (
        "FAIL", "1 scan flops on no chain, spare flops apart (4, on none by design) lost")
