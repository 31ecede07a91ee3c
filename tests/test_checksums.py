import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
RESULTS = [f"{level}/6_final.{kind}" for level in ("acu_slice", "acu") for kind in ("v", "def", "odb", "gds")]


def checksums(*arguments):
    result = subprocess.run([str(ROOT / "scripts" / "checksums"), *arguments], capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout.splitlines()


def results(build):
    for name in RESULTS:
        path = build / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(f"{name}\n")


def test_checksums_pass_on_the_same_results(tmp_path):
    results(tmp_path / "build")
    assert checksums("write", str(tmp_path / "sums"), "--build", str(tmp_path / "build"), "--command", "make")[0] == 0
    status, lines = checksums("check", str(tmp_path / "sums"), "--build", str(tmp_path / "build"))
    assert status == 0 and lines[-1] == "checksums PASS: 8 of 8 same", lines
    assert "# built by: make" in (tmp_path / "sums").read_text()


def test_checksums_find_a_changed_database(tmp_path):
    results(tmp_path / "build")
    checksums("write", str(tmp_path / "sums"), "--build", str(tmp_path / "build"))
    (tmp_path / "build" / "acu_slice" / "6_final.odb").write_text("other\n")
    status, lines = checksums("check", str(tmp_path / "sums"), "--build", str(tmp_path / "build"))
    assert status == 1 and "acu_slice/6_final.odb: differs" in lines, lines


def test_checksums_find_a_missing_result(tmp_path):
    results(tmp_path / "build")
    checksums("write", str(tmp_path / "sums"), "--build", str(tmp_path / "build"))
    (tmp_path / "build" / "acu" / "6_final.gds").unlink()
    status, lines = checksums("check", str(tmp_path / "sums"), "--build", str(tmp_path / "build"))
    assert status == 1 and "acu/6_final.gds: missing" in lines, lines


def test_checksums_refuse_an_unread_or_short_list(tmp_path):
    results(tmp_path / "build")
    (tmp_path / "sums").write_text("not a checksum line\n")
    status, lines = checksums("check", str(tmp_path / "sums"), "--build", str(tmp_path / "build"))
    assert status == 1 and "unread" in lines[-1], lines
    (tmp_path / "sums").write_text("0" * 64 + "  acu/6_final.v\n")
    status, lines = checksums("check", str(tmp_path / "sums"), "--build", str(tmp_path / "build"))
    assert status == 1 and "not the 8 final results" in lines[-1], lines
