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
    assert status == 0 and lines[-1] == "checksums PASS: 6 of 6 same; databases not compared: 2", lines
    assert "# built by: make" in (tmp_path / "sums").read_text()


def test_checksums_find_a_changed_layout(tmp_path):
    results(tmp_path / "build")
    checksums("write", str(tmp_path / "sums"), "--build", str(tmp_path / "build"))
    (tmp_path / "build" / "acu_slice" / "6_final.def").write_text("other\n")
    status, lines = checksums("check", str(tmp_path / "sums"), "--build", str(tmp_path / "build"))
    assert status == 1 and "acu_slice/6_final.def: differs" in lines, lines


def test_checksums_leave_the_database_to_its_def(tmp_path):
    results(tmp_path / "build")
    checksums("write", str(tmp_path / "sums"), "--build", str(tmp_path / "build"))
    (tmp_path / "build" / "acu" / "6_final.odb").write_text("other\n")
    status, lines = checksums("check", str(tmp_path / "sums"), "--build", str(tmp_path / "build"))
    assert status == 0 and "acu/6_final.odb: not compared, the layout is compared through its DEF" in lines, lines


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


def test_a_level_is_checked_alone(tmp_path):
    results(tmp_path / "build")
    checksums("write", str(tmp_path / "sums"), "--build", str(tmp_path / "build"))
    (tmp_path / "build" / "acu_slice" / "6_final.def").unlink()
    status, lines = checksums("check", str(tmp_path / "sums"), "--build", str(tmp_path / "build"), "--level", "acu")
    assert status == 0 and lines == ["acu/6_final.v: same", "acu/6_final.def: same",
                                     "acu/6_final.odb: not compared, the layout is compared through its DEF",
                                     "acu/6_final.gds: same", "checksums PASS: 3 of 3 same; databases not compared: 1"], lines
    (tmp_path / "build" / "acu" / "6_final.def").write_text("rebuilt\n")
    status, lines = checksums("check", str(tmp_path / "sums"), "--build", str(tmp_path / "build"), "--level", "acu")
    assert status == 1 and "acu/6_final.def: differs" in lines, lines
    assert lines[-1] == f"checksums FAIL: 1 of 3 differ from {tmp_path / 'sums'} or are missing"


def test_a_record_with_the_changed_top_needs_all_its_results(tmp_path):
    results(tmp_path / "build")
    assert checksums("write", str(tmp_path / "sums"), "--build", str(tmp_path / "build"), "--with-change")[0] == 1
    for kind in ("v", "def", "odb", "gds"):
        (tmp_path / "build" / "acu_change" / f"6_final.{kind}").parent.mkdir(exist_ok=True)
        (tmp_path / "build" / "acu_change" / f"6_final.{kind}").write_text(f"changed {kind}\n")
    assert checksums("write", str(tmp_path / "sums"), "--build", str(tmp_path / "build"), "--with-change")[0] == 0
    status, lines = checksums("check", str(tmp_path / "sums"), "--build", str(tmp_path / "build"))
    assert status == 0 and lines[-1] == "checksums PASS: 9 of 9 same; databases not compared: 3", lines
    (tmp_path / "build" / "acu_change" / "6_final.gds").write_text("other\n")
    status, lines = checksums("check", str(tmp_path / "sums"), "--build", str(tmp_path / "build"))
    assert status == 1 and "acu_change/6_final.gds: differs" in lines, lines
    text = (tmp_path / "sums").read_text().splitlines()
    (tmp_path / "sums").write_text("\n".join(line for line in text if not line.endswith("acu_change/6_final.def")) + "\n")
    status, lines = checksums("check", str(tmp_path / "sums"), "--build", str(tmp_path / "build"))
    assert status == 1 and "not the 12 final results" in lines[-1], lines


def held(build):
    """make -o for the base's results and the slice's views, which the stage reads."""
    files = [f"acu/6_final.{kind}" for kind in ("odb", "gds", "def", "v", "spef")]
    files += ["acu_slice/acu_slice.lef", "acu_slice/6_final.gds"] + [f"acu_slice/acu_slice_{corner}.lib" for corner in ("SS", "TT", "FF")]
    return [argument for name in files for argument in ("-o", str(build / name))]


# The stage is run through make on a base whose DEF is not the recorded one.
# make -o holds the base as it is, as it would hold a release build, so that
# nothing upstream of it is remade.
def test_metal_change_stops_on_a_base_that_differs_from_its_record(tmp_path):
    build = tmp_path / "build"
    results(build)
    checksums("write", str(tmp_path / "sums"), "--build", str(build))
    (build / "acu" / "6_final.def").write_text("rebuilt\n")
    result = subprocess.run(["make", "--no-print-directory", "top-metal-change", f"BUILD={build}",
                             f"metal_change_checksums={tmp_path / 'sums'}", "acu_change=eco/acu_trial.change",
                             *held(build)],
                            cwd=ROOT, capture_output=True, text=True, timeout=120)
    assert result.returncode != 0
    assert "acu/6_final.def: differs" in result.stdout
    assert f"metal_change: {build}/acu is not the base that {tmp_path / 'sums'} records, so no change is made" \
        in result.stdout
    assert not (build / "acu_change" / "edit.log").exists()
    assert not (build / "acu_change" / "work" / "patched.odb").exists()
