import re
import shutil
import subprocess
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "late_reset"
BENCH = ["tb/acu_tb_pkg.sv", "tb/acu_tb_fabric.sv", "tests/late_reset_tb.sv"]
VARIANTS = {
    "design": None,
    "link_in_up_stuck": CASES / "link_in_up_stuck.patch",
    "slice_in_up_ignored": CASES / "slice_in_up_ignored.patch",
}
PORT_HOLDS = 242


def build(folder, patch):
    folder.mkdir(parents=True)
    rtl = ROOT / "rtl"
    if patch is not None:
        rtl = folder / "rtl"
        shutil.copytree(ROOT / "rtl", rtl)
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", str(folder), "-i",
                                 str(patch)], capture_output=True, text=True, timeout=60)
        if result.returncode != 0:
            return None, "patch failed: " + result.stdout + result.stderr
    sources = sorted(rtl.glob("*.v")) + sorted((ROOT / "sim").glob("*.v")) + [ROOT / name for name in BENCH]

    # the C++ is compiled without optimization, which cuts the build by about a third and still runs a delay in two seconds
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "--top-module", "late_reset_tb",
               "-Mdir", str(folder / "obj"), "-o", "late_reset_tb", "-j", "4",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0", *map(str, sources)]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=600)
    binary = folder / "obj" / "late_reset_tb"
    if result.returncode != 0 or not binary.exists():
        return None, "verilator failed:\n" + "\n".join((result.stdout + result.stderr).splitlines()[-20:])
    return binary, ""


@pytest.fixture(scope="module")
def benches(tmp_path_factory):
    assert shutil.which("verilator"), "verilator not found"
    assert shutil.which("patch"), "patch not found"
    root = tmp_path_factory.mktemp("late_reset")
    with ThreadPoolExecutor(max_workers=len(VARIANTS)) as pool:
        jobs = {name: pool.submit(build, root / name, patch) for name, patch in VARIANTS.items()}
        return {name: job.result() for name, job in jobs.items()}


def run(benches, variant, delay):
    binary, problem = benches[variant]
    assert binary is not None, problem
    result = subprocess.run([str(binary), f"+delay={delay}"], cwd=ROOT, capture_output=True, text=True, timeout=120)
    lines = [line for line in result.stdout.splitlines() if line.strip() and not line.startswith("- ")]
    assert result.returncode == 0, lines[-20:]
    assert lines and lines[-1].startswith("LATE_RESET "), lines[-20:]
    releases = [(int(found.group(1)), int(found.group(2))) for found in
                (re.match(r"round \d: the slices left the core reset at edge (\d+) and the top at edge (\d+)$", line)
                 for line in lines) if found]
    held = [int(found.group(1)) for found in
            (re.match(r"round \d: (\d+) requests taken before the port stayed closed", line) for line in lines) if found]
    return lines, releases, held


@pytest.mark.parametrize("delay", [0, 1, 2, 5, 12])
def test_design_keeps_every_credit_when_the_top_leaves_reset_late(benches, delay):
    lines, releases, held = run(benches, "design", delay)
    assert lines[-1].startswith(f"LATE_RESET PASS: delay {delay},"), lines[-20:]
    assert len(releases) == 2 and all(top - slices == delay for slices, top in releases), releases
    assert held == [PORT_HOLDS, PORT_HOLDS]


@pytest.mark.parametrize("delay", [2, 5])
def test_stuck_link_up_level_loses_credits(benches, delay):
    lines, releases, held = run(benches, "link_in_up_stuck", delay)
    assert lines[-1] == f"LATE_RESET FAIL: delay {delay}, 1 failed checks: credits_held", lines[-20:]
    assert held[0] < PORT_HOLDS
    message = f"ERROR credits_held: round 1: the port took {held[0]} requests with every fabric holding, {PORT_HOLDS} expected"
    assert any(message in line for line in lines), lines[-20:]


def test_stuck_link_up_level_leaves_requests_unanswered_when_every_credit_is_lost(benches):
    lines, releases, held = run(benches, "link_in_up_stuck", 12)
    assert lines[-1].startswith("LATE_RESET FAIL: delay 12,"), lines[-20:]
    assert "all_answered" in lines[-1].split(":")[-1].split()
    assert any(re.search(r"ERROR all_answered: round 1 traffic: \d+ requests unanswered", line) for line in lines)


def test_slice_that_ignores_the_top_level_loses_credits(benches):
    lines, releases, held = run(benches, "slice_in_up_ignored", 5)
    assert lines[-1] == "LATE_RESET FAIL: delay 5, 1 failed checks: credits_held", lines[-20:]
    assert held[0] < PORT_HOLDS


def test_missing_patch_fails_the_build(tmp_path):
    binary, problem = build(tmp_path / "missing", tmp_path / "none.patch")
    assert binary is None
    assert problem.startswith("patch failed")
