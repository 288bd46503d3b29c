# ============================================================================
# test_floorplan_rules.py  -  floorplan rules on good and faulty DEFs
# ============================================================================

import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "floorplan_rules"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
SRAM = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lef"
LEFS = [
    PLATFORM / "lef" / "sg13g2_tech.lef",
    PLATFORM / "lef" / "sg13g2_stdcell.lef",
    SRAM / "RM_IHPSG13_1P_512x64_c2_bm_bist.lef",
    SRAM / "RM_IHPSG13_2P_512x32_c2_bm_bist.lef",
]


def run_rules(case, start="start_good.def"):
    command = [sys.executable, str(ROOT / "checks" / "floorplan_rules.py"), "--level", "corr_part",
               "--def", str(CASES / case), "--config", str(ROOT / "flow" / "corr_part" / "config.mk")]
    if start:
        command += ["--start-def", str(CASES / start)]
    for lef in LEFS:
        command += ["--lef", str(lef)]
    return subprocess.run(command, capture_output=True, text=True, cwd=ROOT)


def failed_rules(result):
    return {line.split("  ")[0].strip() for line in result.stdout.splitlines() if "  FAIL  " in line}


def test_good_floorplan_passes():
    result = run_rules("good.def")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "floorplan_rules: PASS" in result.stdout


@pytest.mark.parametrize("case, rule", [
    ("macro_moved.def", "reference SRAM"),
    ("pin_west.def", "signal pins"),
    ("first_stage_last.def", "scan chains"),
    ("unstitched.def", "scan chains"),
    ("spare_far.def", "spare groups"),
])
def test_faulty_floorplan_fails(case, rule):
    result = run_rules(case)
    assert result.returncode == 1, result.stdout + result.stderr
    assert rule in failed_rules(result), result.stdout


def test_unparsed_line_stops_the_check():
    result = run_rules("unparsed.def")
    assert result.returncode == 2
    assert "not understood" in result.stderr


def test_missing_def_stops_the_check():
    result = run_rules("absent.def")
    assert result.returncode == 2
    assert "missing" in result.stderr


@pytest.mark.parametrize("start", ["start_sparse.def", None])
def test_starting_utilization_off_plan_fails(start):
    result = run_rules("good.def", start=start)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "utilization" in failed_rules(result), result.stdout
