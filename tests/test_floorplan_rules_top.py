# ============================================================================
# test_floorplan_rules_top.py  -  top floorplan rules on good and faulty DEFs
# ============================================================================

import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "floorplan_rules_top"
CONFIG = ROOT / "flow" / "corr_top" / "config.mk"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
SRAM = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lef"
LEFS = [
    PLATFORM / "lef" / "sg13g2_tech.lef",
    PLATFORM / "lef" / "sg13g2_stdcell.lef",
    SRAM / "RM_IHPSG13_1P_512x32_c2_bm_bist.lef",
    SRAM / "RM_IHPSG13_2P_512x32_c2_bm_bist.lef",
    CASES / "corr_part.lef",
]


def run_rules(case, config=CONFIG, lefs=LEFS):
    command = [sys.executable, str(ROOT / "checks" / "floorplan_rules_top.py"),
               "--def", str(CASES / case), "--config", str(config)]
    for lef in lefs:
        command += ["--lef", str(lef)]
    return subprocess.run(command, capture_output=True, text=True, cwd=ROOT)


def failed_rules(result):
    words = [line.split() for line in result.stdout.splitlines()]
    return {line[1] for line in words if len(line) > 2 and line[0] == "check" and line[2] == "FAIL"}


# ----------------------------------------------------------------------------
# Cases on file
# ----------------------------------------------------------------------------
def test_cases_match_their_generator(tmp_path):
    subprocess.run([sys.executable, str(CASES / "make_cases_top.py"), "--out", str(tmp_path)], check=True)
    written = sorted(path.name for path in tmp_path.iterdir())
    kept = sorted(path.name for path in CASES.iterdir() if path.suffix in (".def", ".lef"))
    assert written == kept
    for name in written:
        assert (tmp_path / name).read_text() == (CASES / name).read_text(), f"{name} is out of date"


def test_good_case_is_small():
    assert (CASES / "good.def").stat().st_size < 200 * 1024


# ----------------------------------------------------------------------------
# Layout faults
# ----------------------------------------------------------------------------
def test_good_floorplan_passes():
    result = run_rules("good.def")
    assert result.returncode == 0, result.stdout + result.stderr
    assert not failed_rules(result), result.stdout
    assert "floorplan_rules_top: all checks passed" in result.stdout
    for index in range(6):
        assert f"check scan_chain pass chain {index}:" in result.stdout


@pytest.mark.parametrize("case, rules", [
    ("part_moved.def", {"margins"}),
    ("part_mirrored.def", {"partition_place", "partition_ports"}),
    ("part_missing.def", {"partitions"}),
    ("port_wrong_edge.def", {"ports"}),
    ("scan_entry.def", {"scan_ports", "scan_links"}),
    ("top_skips_part3.def", {"scan_chain", "scan_cover"}),
    ("top_swapped.def", {"scan_chain"}),
    ("first_stage_last.def", {"scan_chain"}),
    ("unstitched.def", {"scan"}),
    ("tied_off.def", {"scan_cover"}),
    ("reset_stage_last.def", {"scan_chain"}),
    ("part_outside_die.def", {"partitions_inside", "spine"}),
    ("part_bypassed.def", {"scan_links"}),
    ("banks_swapped.def", {"fft_banks"}),
    ("spare_far.def", {"spares"}),
])
def test_faulty_floorplan_fails(case, rules):
    result = run_rules(case)
    assert result.returncode == 1, result.stdout + result.stderr
    assert failed_rules(result) == rules, result.stdout


# ----------------------------------------------------------------------------
# Input faults
# ----------------------------------------------------------------------------
@pytest.mark.parametrize("case, message", [
    ("unparsed_statement.def", "'SHAPES' not understood"),
    ("unparsed_component.def", "unparsed component"),
    ("unparsed_keyword.def", "keyword PLACD not understood"),
    ("unknown_instance.def", "input not understood"),
    ("truncated.def", "ends without END DESIGN"),
])
def test_unparsed_input_stops_the_check(case, message):
    result = run_rules(case)
    assert result.returncode == 2, result.stdout + result.stderr
    assert message in result.stderr
    assert "all checks passed" not in result.stdout


@pytest.mark.parametrize("which", ["def", "lef", "config"])
def test_missing_input_stops_the_check(which):
    absent = CASES / "absent"
    result = run_rules("absent.def" if which == "def" else "good.def",
                       config=absent if which == "config" else CONFIG,
                       lefs=LEFS[:-1] + [absent] if which == "lef" else LEFS)
    assert result.returncode == 2, result.stdout + result.stderr
    assert "missing" in result.stderr


# ----------------------------------------------------------------------------
# Spare groups put to use by a metal-only change
# ----------------------------------------------------------------------------
def wired_spare_case(tmp_path):
    """good.def with its spare flop's output driving the group's first
    inverter, as a change wires a group."""
    text = (CASES / "good.def").read_text()
    tied = "( spare_00_inv0 A ) "
    count = re.search(r"\nNETS (\d+) ;", text)
    assert tied in text and count
    text = text.replace(tied, "", 1)
    text = text.replace(count.group(0), f"\nNETS {int(count.group(1)) + 1} ;\n"
                        "    - eco_wired ( spare_00_flop Q ) ( spare_00_inv0 A ) + USE SIGNAL ;", 1)
    path = tmp_path / "spare_wired.def"
    path.write_text(text)
    return path


def test_wired_spare_group_must_be_listed(tmp_path):
    path = wired_spare_case(tmp_path)
    result = run_rules(path)
    assert result.returncode == 1, result.stdout + result.stderr
    assert failed_rules(result) == {"spares"}, result.stdout
    assert "spare_00_flop drives a load" in result.stdout


def test_listed_spare_group_keeps_the_placement_rule(tmp_path):
    path = wired_spare_case(tmp_path)
    command = [sys.executable, str(ROOT / "checks" / "floorplan_rules_top.py"), "--def", str(path),
               "--config", str(CONFIG), "--used-groups", "spare_00"]
    for lef in LEFS:
        command += ["--lef", str(lef)]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "all 1 used by a change, none left" in result.stdout
