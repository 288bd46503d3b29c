# ============================================================================
# test_function_excerpt.py  -  the function run excerpt, good and faulty input
# ============================================================================

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "function_excerpt.py"

LOG = """\
make: noise
signoff 1.6d: corr_part (block, ihp-sg13g2); logs in build/x
N/A   lock         there is no ../elsewhere/lock, so nothing was compared
PASS  design       14 of 14 items passed, 1 s
PASS  mutants      2 of 2 items passed, 254 s
SIGNOFF PARTIAL corr_part (not signed off): 2 passed
signoff 1.6d: corr_top (block, ihp-sg13g2); logs in build/y
SIGNOFF PARTIAL corr_top (not signed off): 1 passed
"""

TABLE = """\
number,draw,verdict,run,change
0,all,caught,bench0,a
5,all,survived,,rtl/reset_sync.sv:15: first_stage is never reset
90,control,set aside,,"x, y"
"""


def run(tmp_path, log=LOG, table=TABLE):
    (tmp_path / "run" / "mutants").mkdir(parents=True)
    (tmp_path / "log.txt").write_text(log)
    if table is not None:
        (tmp_path / "run" / "mutants" / "mutants.csv").write_text(table)
    out = tmp_path / "excerpt.txt"
    result = subprocess.run(
        [sys.executable, str(SCRIPT), "--level", "corr_part", "--log", str(tmp_path / "log.txt"),
         "--run", str(tmp_path / "run"), "--source", "a test log", "--out", str(out)],
        capture_output=True, text=True)
    return result, out


def test_good_input(tmp_path):
    result, out = run(tmp_path)
    assert result.returncode == 0, result.stderr
    text = out.read_text()
    assert "PASS  mutants      2 of 2 items passed, 254 s" in text
    assert "SIGNOFF PARTIAL corr_part" in text
    assert "corr_top" not in text
    assert "5 all      survived" in text
    assert "90 control  set aside" in text
    assert "all      caught       1" in text
    assert "elsewhere" not in text
    assert "no locked files beside the checkout" in text


def test_missing_level_fails(tmp_path):
    result, out = run(tmp_path, log=LOG.replace("corr_part", "other"))
    assert result.returncode == 1
    assert "no sign-off block" in result.stderr
    assert not out.exists()


def test_missing_verdict_fails(tmp_path):
    log = "\n".join(line for line in LOG.splitlines() if not line.startswith("SIGNOFF PARTIAL corr_part"))
    result, _ = run(tmp_path, log=log.split("signoff 1.6d: corr_top")[0])
    assert result.returncode == 1
    assert "no verdict line" in result.stderr


def test_verdict_of_the_next_level_is_not_taken(tmp_path):
    log = "\n".join(line for line in LOG.splitlines() if not line.startswith("SIGNOFF PARTIAL corr_part"))
    result, _ = run(tmp_path, log=log)
    assert result.returncode == 1
    assert "no verdict line" in result.stderr


def test_missing_table_fails(tmp_path):
    result, _ = run(tmp_path, table=None)
    assert result.returncode == 1


def test_unreadable_table_fails(tmp_path):
    result, _ = run(tmp_path, table="a,b\n1,2\n")
    assert result.returncode == 1
    assert "no rows" in result.stderr
