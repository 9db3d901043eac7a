"""scripts/density_windows.py on the layouts written by tests/cases/density_windows/make_cases.py."""

import os
import re
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "density_windows.py"
CASES = ROOT / "tests" / "cases" / "density_windows"
KLAYOUT = os.environ.get("KLAYOUT", "klayout")
LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

ROW = re.compile(r"^(\w+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\(([-\d.]+), ([-\d.]+)\)\s+(\S+)\s+"
                 r"\(([-\d.]+), ([-\d.]+)\)\s+(\S+)\s+(\S+)\s+(.+)$")


class Row:
    def __init__(self, match):
        fields = match.groups()
        self.layer = fields[0]
        self.density = float(fields[1])
        self.limits = fields[2:4] + fields[10:12]
        self.lowest = float(fields[4])
        self.lowest_at = (float(fields[5]), float(fields[6]))
        self.highest = float(fields[7])
        self.highest_at = (float(fields[8]), float(fields[9]))
        self.verdict = fields[12]


class Result:
    def __init__(self, completed):
        self.code = completed.returncode
        self.stdout = completed.stdout
        self.stderr = completed.stderr
        self.lines = completed.stdout.splitlines()
        self.rows = {}
        for line in self.lines:
            match = ROW.match(line)
            if match and match.group(1) in LAYERS:
                self.rows[match.group(1)] = Row(match)


def run(gds, top="tiny_chip", output=None, threads=None):
    command = [KLAYOUT, "-b", "-r", str(SCRIPT), "-rd", f"input={gds}", "-rd", f"top={top}"]
    if output:
        command += ["-rd", f"output={output}"]
    if threads:
        command += ["-rd", f"threads={threads}"]
    return Result(subprocess.run(command, capture_output=True, text=True, timeout=300))


@pytest.fixture(scope="module")
def cases(tmp_path_factory):
    folder = tmp_path_factory.mktemp("density_cases")
    subprocess.run([KLAYOUT, "-b", "-r", str(CASES / "make_cases.py"), "-rd", f"out={folder}"], check=True)
    return folder


def test_uniform_chip_passes(cases, tmp_path):
    report = tmp_path / "good.txt"
    result = run(cases / "good.gds", output=report)
    assert result.code == 0, result.stdout + result.stderr
    assert sorted(result.rows) == sorted(LAYERS)
    for row in result.rows.values():
        assert row.density == pytest.approx(40.0, abs=0.01), row.layer
        assert row.lowest == pytest.approx(40.0, abs=0.01), row.layer
        assert row.highest == pytest.approx(40.0, abs=0.01), row.layer
        assert row.verdict == "PASS", row.layer
    assert "chip (0.00, 0.00) to (1200.00, 1000.00) um" in result.stdout
    assert "4 windows (2 x 2) of 800 um stepped by 400 um" in result.stdout
    assert result.rows["Activ"].limits == ("35.00", "55.00", "25.00", "65.00")
    assert result.rows["GatPoly"].limits == ("15.00", "-", "-", "-")
    assert result.rows["Metal1"].limits == ("35.00", "60.00", "25.00", "75.00")
    assert result.rows["TopMetal2"].limits == ("25.00", "70.00", "-", "-")
    assert result.lines[-1] == "density_windows: PASS"
    assert report.read_text().splitlines()[-1] == "density_windows: PASS"


def test_threads_agree(cases):
    single = run(cases / "window_over.gds", threads=1)
    several = run(cases / "window_over.gds", threads=4)
    assert single.code == several.code == 1
    assert [line for line in single.lines if ROW.match(line)] == [line for line in several.lines if ROW.match(line)]


def test_dense_window_fails(cases, tmp_path):
    report = tmp_path / "window_over.txt"
    result = run(cases / "window_over.gds", output=report)
    assert result.code == 1, result.stdout + result.stderr
    metal2 = result.rows["Metal2"]
    assert metal2.density == pytest.approx(59.5, abs=0.01)
    assert metal2.highest == pytest.approx(76.5625, abs=0.01)
    assert metal2.highest_at == (0.0, 0.0)
    assert metal2.lowest == pytest.approx(49.375, abs=0.01)
    assert metal2.lowest_at == (400.0, 200.0)
    assert metal2.verdict == "FAIL M2Fil.k"
    assert [row.layer for row in result.rows.values() if row.verdict != "PASS"] == ["Metal2"]
    assert result.lines[-1] == "density_windows: FAIL 1 layers"
    assert report.read_text().splitlines()[-1] == "density_windows: FAIL 1 layers"


def test_narrow_chip_has_one_window_row(cases):
    result = run(cases / "narrow.gds")
    assert result.code == 0, result.stdout + result.stderr
    assert "2 windows (2 x 1) of 800 um" in result.stdout
    metal1 = result.rows["Metal1"]
    assert metal1.density == pytest.approx(46.0, abs=0.01)
    assert metal1.lowest == pytest.approx(40.0, abs=0.01)
    assert metal1.lowest_at == (0.0, 0.0)
    assert metal1.highest == pytest.approx(47.5, abs=0.01)
    assert metal1.highest_at == (200.0, 0.0)


def test_smaller_boundary_is_noted(cases):
    result = run(cases / "pr_boundary.gds")
    assert result.code == 0, result.stdout + result.stderr
    assert ("density_windows: warning: prBoundary (189/0) spans (0.00, 0.00) to (1000.00, 1000.00) um"
            in result.stdout)
    assert result.rows["Metal1"].density == pytest.approx(40.0, abs=0.01)


@pytest.mark.parametrize("case, top, message", [
    ("absent.gds", "tiny_chip", "input .*absent.gds not found"),
    ("good.gds", "absent", "top cell absent not found"),
    ("no_topmetal2.gds", "tiny_chip", r"no shapes under tiny_chip on TopMetal2 \(134/0, 134/22\)"),
    ("empty.gds", "tiny_chip", "top cell tiny_chip has zero area"),
])
def test_errors_stop_the_run(cases, tmp_path, case, top, message):
    report = tmp_path / "stale.txt"
    report.write_text("density_windows: PASS\n")
    result = run(cases / case, top=top, output=report)
    assert result.code == 2, result.stdout + result.stderr
    assert re.search(f"density_windows: error: {message}", result.stderr), result.stderr
    assert "PASS" not in result.stdout
    assert not report.exists()
