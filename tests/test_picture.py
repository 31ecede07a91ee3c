import os
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
PYTHON = os.environ.get("PYTHON_EXE", "python3")
COLOURS = {"cell": 0xa8b8c8, "clock": 0x109010, "spare": 0x000000, "macro": 0x283c80}


def picture(tmp_path, boxes, *arguments):
    png = tmp_path / "picture.png"
    result = subprocess.run([PYTHON, "flow/picture.py", str(boxes), str(png), *map(str, arguments)],
                            cwd=ROOT, capture_output=True, text=True, timeout=300)
    return result, png


def pixels(png, points):
    script = ("import sys\n"
              "import klayout.lay as lay\n"
              "image = lay.PixelBuffer.read_png(sys.argv[1])\n"
              "print(image.width(), image.height())\n"
              "for point in sys.argv[2:]:\n"
              "    x, y = map(int, point.split(','))\n"
              "    print(image.pixel(x, y) & 0xffffff)\n")
    result = subprocess.run([PYTHON, "-c", script, str(png)] + [f"{x},{y}" for x, y in points],
                            capture_output=True, text=True, timeout=60)
    assert result.returncode == 0, result.stderr
    values = [int(value) for value in result.stdout.split()]
    return (values[0], values[1]), values[2:]


# The case's die is 40 x 20 um. In a window of the whole die at 400 pixels
# wide, x um lies at 10 x pixels and y um at 10 (20 - y) pixels.
def test_spares_have_a_colour_of_their_own(tmp_path):
    result, png = picture(tmp_path, CASES / "picture_spares.boxes", 400, "--window", 0, 0, 40, 20)
    assert result.returncode == 0, result.stderr
    size, found = pixels(png, [(60, 170), (130, 170), (250, 170), (340, 60)])
    assert size == (400, 200)
    assert found == [COLOURS["cell"], COLOURS["clock"], COLOURS["spare"], COLOURS["macro"]]
    assert len(set(COLOURS.values()) | {0xd00000, 0xe0b070, 0xe09090, 0xc0a0d0}) == 8


def test_window_by_height(tmp_path):
    result, png = picture(tmp_path, CASES / "picture_spares.boxes", "--height", 100, "--window", 20, 0, 40, 20)
    assert result.returncode == 0, result.stderr
    size, found = pixels(png, [(25, 85), (75, 30)])
    assert size == (100, 100)
    assert found == [COLOURS["spare"], COLOURS["macro"]]


# without a window the drawing runs out to the pin at the west edge, drawn
# 0.6 um larger, so it is 40.6 um wide
def test_width_alone_as_the_makefile_gives_it(tmp_path):
    result, png = picture(tmp_path, CASES / "picture_spares.boxes", 420)
    assert result.returncode == 0, result.stderr
    assert result.stdout.strip().endswith(" 420x206")


def test_picture_refuses_an_unknown_kind(tmp_path):
    result, png = picture(tmp_path, CASES / "picture_unknown_kind.boxes", 420)
    assert result.returncode != 0
    assert "picture: unknown kind spare_cell" in result.stderr
    assert not png.exists()


def test_picture_refuses_width_and_height_together(tmp_path):
    result, _ = picture(tmp_path, CASES / "picture_spares.boxes", 420, "--height", 200)
    assert result.returncode == 2
    assert "give the picture's width or its height, not both" in result.stderr


def test_picture_refuses_an_inverted_window(tmp_path):
    result, _ = picture(tmp_path, CASES / "picture_spares.boxes", 420, "--window", 40, 0, 20, 20)
    assert result.returncode == 2
    assert "the window runs from its lower left corner to its upper right one" in result.stderr


# picture.tcl on the placed slice case with two spare clusters
def test_boxes_of_the_spares(tmp_path):
    script = tmp_path / "database.tcl"
    odb = tmp_path / "slice.odb"
    script.write_text("source flow/libraries.tcl\n"
                      "read_lef $technology_lef\n"
                      "foreach lef [concat $cell_lefs $sram_lefs] {\n"
                      "  read_lef $lef\n"
                      "}\n"
                      f"read_def {CASES / 'floorplan_spares' / 'slice.def'}\n"
                      f"write_db {odb}\n")
    environment = dict(os.environ, ODB=str(odb), BOXES=str(tmp_path / "slice.boxes"))
    for command in (["openroad", "-exit", "-no_splash", str(script)],
                    ["openroad", "-exit", "-no_splash", "flow/picture.tcl"]):
        result = subprocess.run(command, cwd=ROOT, env=environment, capture_output=True, text=True, timeout=300)
        assert result.returncode == 0, result.stdout + result.stderr
    kinds = [line.split()[0] for line in (tmp_path / "slice.boxes").read_text().splitlines()]
    assert kinds.count("spare") == 34
    assert kinds.count("cell") == 33


def test_picture_refuses_a_zero_size(tmp_path):
    result, png = picture(tmp_path, CASES / "picture_spares.boxes", "--height", 0)
    assert result.returncode == 2
    assert "the picture needs at least one pixel" in result.stderr
    assert not png.exists()
