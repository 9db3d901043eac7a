"""scripts/check_decap_spares.py on the generated cases in tests/cases/decap_spares."""

import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "decap_spares"
CHECKER = ROOT / "scripts" / "check_decap_spares.py"
PLATFORM_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "lef"
LEFS = [PLATFORM_LEF / "sg13g2_tech.lef", PLATFORM_LEF / "sg13g2_stdcell.lef"]


def run(def_file, *options, lefs=LEFS):
    command = [sys.executable, str(CHECKER), "--def", str(def_file)]
    for lef in lefs:
        command += ["--lef", str(lef)]
    result = subprocess.run(command + list(options), capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout.splitlines()


def verdicts(lines):
    return {line[6:].split(":")[0]: line[:4] for line in lines if line[:4] in ("PASS", "FAIL")}


def test_lefs_present():
    missing = [str(lef) for lef in LEFS if not lef.is_file()]
    assert not missing, f"platform LEF files missing: {missing}"


def test_cases_match_generator(tmp_path):
    subprocess.run([sys.executable, str(CASES / "make_cases.py"), "--out", str(tmp_path)], check=True)
    written = sorted(path.name for path in tmp_path.glob("*.def")) + sorted(path.name for path in tmp_path.glob("*.lef"))
    assert written == sorted(path.name for path in CASES.glob("*.def")) + sorted(path.name for path in CASES.glob("*.lef"))
    for name in written:
        assert (tmp_path / name).read_text() == (CASES / name).read_text(), f"{name} is stale"


def test_good_case_passes():
    code, lines = run(CASES / "good.def")
    assert code == 0, "\n".join(lines)
    assert verdicts(lines) == {
        "decap by window": "PASS", "decap presence": "PASS", "decap in all": "PASS", "spare area": "PASS",
        "spare clusters": "PASS", "spare coverage": "PASS", "spare ties": "PASS",
    }
    assert any("0 of 11 windows with usable rows hold no decap" in line for line in lines)
    assert any("1 without usable rows skipped" in line for line in lines)


def test_window_without_decap_fails():
    code, lines = run(CASES / "no_decap_window.def")
    assert code == 1
    results = verdicts(lines)
    assert results["decap by window"] == "FAIL"
    assert results["decap in all"] == "PASS"
    assert any("in window (1, 1)" in line for line in lines if line.startswith("FAIL"))


def test_window_with_rows_and_no_logic_needs_decap():
    code, lines = run(CASES / "empty_window.def")
    assert code == 1
    failed = [line for line in lines if line.startswith("FAIL")]
    assert len(failed) == 1 and failed[0].startswith("FAIL  decap presence")
    assert "1 of 11 windows with usable rows hold no decap, first (2, 0)" in failed[0]
    assert "at least 1.92 um wide" in failed[0]


@pytest.mark.parametrize("case, blockages", [("corner_hard.def", 1), ("corner_block.def", 0)])
def test_rows_under_hard_blockage_or_macro_are_not_usable(case, blockages):
    code, lines = run(CASES / case, lefs=LEFS + [CASES / "case_block.lef"])
    assert code == 0, "\n".join(lines)
    assert any("0 of 11 windows with usable rows hold no decap" in line
               and f"outside macros and {blockages} hard placement blockages" in line for line in lines)
    assert any("0 of 5 squares with usable rows" in line and "1 without usable rows skipped" in line
               for line in lines)


def test_rows_under_soft_blockage_are_usable():
    code, lines = run(CASES / "corner_soft.def")
    assert code == 1
    results = verdicts(lines)
    assert results["decap presence"] == "FAIL" and results["spare coverage"] == "FAIL"
    assert any("1 of 12 windows with usable rows hold no decap, first (0, 3)" in line for line in lines)
    assert any("1 of 6 squares with usable rows hold no cluster; emptiest (0, 2)" in line for line in lines)


def test_square_without_cluster_fails():
    code, lines = run(CASES / "no_spare_square.def")
    assert code == 1
    assert verdicts(lines)["spare coverage"] == "FAIL"
    assert any("emptiest (1, 0)" in line and "with 0" in line for line in lines)


def test_untied_spare_inputs_fail():
    code, lines = run(CASES / "spare_untied.def")
    assert code == 1
    failed = [line for line in lines if line.startswith("FAIL")]
    assert len(failed) == 1 and failed[0].startswith("FAIL  spare ties")
    assert "spare_0_0_0_nand2/A on n_logic_0" in failed[0]
    assert "spare_0_1_0_mux2/S open" in failed[0]


def test_spare_clock_on_tie_fails():
    code, lines = run(CASES / "spare_clock_tied.def")
    assert code == 1
    failed = [line for line in lines if line.startswith("FAIL")]
    assert len(failed) == 1 and failed[0].startswith("FAIL  spare ties")
    assert "spare_1_1_0_sdfrbpq/CLK on spare_1_1_0_low_0" in failed[0]


def test_spare_clock_buffer_belongs_to_the_tree():
    code, lines = run(CASES / "spare_clock_buffer.def")
    assert code == 0, "\n".join(lines)
    assert verdicts(lines)["spare ties"] == "PASS"
    good = run(CASES / "good.def")[1]
    clusters = [line for line in lines if line.startswith("PASS  spare area")]
    assert clusters and clusters[0].split(":")[1].split(",")[0] == \
        [line for line in good if line.startswith("PASS  spare area")][0].split(":")[1].split(",")[0]


def test_spare_area_short_fails():
    code, lines = run(CASES / "good.def", "--spare-fraction", "0.05")
    assert code == 1
    assert verdicts(lines)["spare area"] == "FAIL"


def test_decap_short_fails():
    code, lines = run(CASES / "good.def", "--decap-fraction", "0.07")
    assert code == 1
    assert verdicts(lines)["decap by window"] == "FAIL"
    assert verdicts(lines)["decap in all"] == "FAIL"


def test_routing_is_not_read_as_connections(tmp_path):
    text = (CASES / "good.def").read_text()
    net = "- spare_0_0_0_high_0 "
    start = text.index(net)
    end = text.index(" + USE SIGNAL ;", start)
    routed = text[:end] + " + ROUTED Metal2 ( 100 200 ) ( 300 * ) NEW Metal3 ( 300 200 ) ( * 400 )" + text[end:]
    path = tmp_path / "routed.def"
    path.write_text(routed)
    code, lines = run(path)
    assert code == 0, "\n".join(lines)


@pytest.mark.parametrize("case, message", [
    ("unknown_master.def", "the LEF files lack sg13g2_nand2_9"),
    ("empty.def", "holds no component"),
    ("missing.def", "cannot read the DEF file"),
])
def test_unreadable_input_fails(case, message):
    code, lines = run(CASES / case)
    assert code == 1
    assert any(line.startswith("FAIL  inputs") and message in line for line in lines), "\n".join(lines)


@pytest.mark.parametrize("old, new, message", [
    ("- PLACEMENT RECT ( 9600 207900 ) ( 163200 309960 )",
     "- PLACEMENT POLYGON ( 9600 207900 ) ( 163200 207900 ) ( 163200 309960 )",
     "polygon placement blockages are not read"),
    ("BLOCKAGES 2 ;", "BLOCKAGES 3 ;", "lists 2 of 3 blockages"),
    ("- PLACEMENT RECT ( 9600 207900 ) ( 163200 309960 )", "- PLACEMENT RECT ( 9600 207900 )",
     "cannot read blockage"),
])
def test_unreadable_blockage_fails(tmp_path, old, new, message):
    text = (CASES / "corner_hard.def").read_text()
    assert old in text
    path = tmp_path / "blockage.def"
    path.write_text(text.replace(old, new))
    code, lines = run(path)
    assert code == 1
    assert any(line.startswith("FAIL  inputs") and message in line for line in lines), "\n".join(lines)


def test_unknown_decap_cells_fail():
    code, lines = run(CASES / "good.def", "--decap-cells", "sg13g2_decap_9")
    assert code == 1
    assert any(line.startswith("FAIL  inputs") and "lack every decap cell" in line for line in lines)


def test_missing_lef_fails():
    code, lines = run(CASES / "good.def", lefs=[PLATFORM_LEF / "sg13g2_tech.lef", CASES / "missing.lef"])
    assert code == 1
    assert any(line.startswith("FAIL  inputs") and "cannot read the LEF file" in line for line in lines)


def test_unplaced_component_fails(tmp_path):
    text = (CASES / "good.def").read_text()
    line = next(line for line in text.splitlines() if line.strip().startswith("- u_logic_7 "))
    path = tmp_path / "unplaced.def"
    path.write_text(text.replace(line, "    - u_logic_7 sg13g2_nand2_1 ;"))
    code, lines = run(path)
    assert code == 1
    assert any("u_logic_7 is not placed" in line for line in lines)
