# ============================================================================
# test_glitch.py  -  cycle list and dump reading of the glitch factor
# ============================================================================

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "grid_droop" / "glitch.py"
sys.path.insert(0, str(SCRIPT.parent))
import glitch  # noqa: E402
from check_support import CannotRun  # noqa: E402

# Two nets of one scope: a scalar that pulses twice in one step and once
# across two steps, and a two-bit vector. The dump is switched off and on
# between the windows.
DUMP = """$timescale 1 ps $end
$scope module top $end
$var wire 1 ! a $end
$var wire 2 " v [1:0] $end
$upscope $end
$enddefinitions $end
#0
$dumpvars
0!
b00 "
$end
#100
1!
0!
b01 "
#200
1!
#300
0!
b10 "
#400
$dumpoff
x!
bxx "
$end
#1000
$dumpon
1!
b11 "
$end
#1100
0!
#1300
"""


def test_counts(tmp_path):
    dump = tmp_path / "glitch.vcd"
    dump.write_text(DUMP)
    keys, unit = glitch.vcd_lookup(dump, {"top"})
    assert unit == 1 and set(keys) == {("top", "a"), ("top", "v[1]"), ("top", "v[0]")}
    codes = glitch.signal_codes(keys, [("", "i0", "X", "a"), ("", "i1", "X", "v[0]"), ("", "i2", "X", "v[1]")],
                                {"": "top"})
    counts, unknown, state = glitch.count_transitions(dump, codes, [(0, 400), (1000, 1200)], [399, 1199])
    assert counts.tolist() == [[2, 2, 1], [1, 0, 0]]
    assert unknown.tolist() == [0, 0]
    assert state.tolist() == [[0, 0, 1], [0, 1, 1]]


def test_short_dump(tmp_path):
    dump = tmp_path / "glitch.vcd"
    dump.write_text(DUMP)
    keys, _ = glitch.vcd_lookup(dump, {"top"})
    codes = glitch.signal_codes(keys, [("", "i0", "X", "a")], {"": "top"})
    with pytest.raises(CannotRun, match="ends at #1300, before the snapshot"):
        glitch.count_transitions(dump, codes, [(0, 400), (1000, 2000)], [399, 1999])


def test_missing_net(tmp_path):
    dump = tmp_path / "glitch.vcd"
    dump.write_text(DUMP)
    keys, _ = glitch.vcd_lookup(dump, {"top"})
    with pytest.raises(CannotRun, match="not in the dump"):
        glitch.signal_codes(keys, [("", "i0", "X", "b")], {"": "top"})


def test_cycle_list(tmp_path):
    listing = tmp_path / "cycles.txt"
    listing.write_text("# chosen\n849627.577 ns\n90581\n")
    entries = glitch.read_cycles(listing)
    assert glitch.bench_cycles(entries, 8.695) == [90581, 97715]
    listing.write_text("849630.0\n")
    with pytest.raises(CannotRun, match="not a rising edge"):
        glitch.bench_cycles(glitch.read_cycles(listing), 8.695)


def test_bad_cycle_list_fails(tmp_path):
    listing = tmp_path / "cycles.txt"
    listing.write_text("97715\ncycle 97716\n")
    empty = tmp_path / "empty"
    empty.mkdir()
    result = subprocess.run(
        [sys.executable, str(SCRIPT), "--top-run", str(empty), "--part-run", str(empty), "--lef", "none.lef",
         "--lib", "slow=none.lib", "--work", str(tmp_path / "work"), "--design", "designs/corr_top.json",
         "--cycles", str(listing), "--sim-files-flag=-f", "--sim-top-flag=-top", "--timed-flags={sdf}",
         "--out", str(tmp_path / "counts.npz")],
        cwd=ROOT, capture_output=True, text=True, timeout=60)
    assert result.returncode == 2
    assert "glitch: FAIL (cannot run" in result.stdout and "cycles.txt:2" in result.stdout
