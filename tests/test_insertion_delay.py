# ============================================================================
# test_insertion_delay.py  -  insertion delay on a two-level test design
# ============================================================================

from check_tools import CASES, flat_arguments, run_check, tiny_runs


def run(tmp_path, part_clock_pf):
    runs = tiny_runs(tmp_path / "runs", part_clock_pf)
    return run_check("insertion_delay.py", *flat_arguments(runs, tmp_path / "work"),
                     "--sdc", CASES / "flat_tiny" / "tiny.sdc")


def test_short_tree_passes(tmp_path):
    result = run(tmp_path, 0.005)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "insertion_delay: PASS" in result.stdout
    assert "FIGURE insertion_delay_ns" in result.stdout


def test_loaded_partition_clock_fails(tmp_path):
    result = run(tmp_path, 4.0)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL  insertion delay" in result.stdout
    assert "u_part" in result.stdout


def test_missing_parasitics_stop_the_check(tmp_path):
    runs = tiny_runs(tmp_path / "runs")
    (runs["part"] / "parasitics" / "slow_1p08V_125C.spef").unlink()
    result = run_check("insertion_delay.py", *flat_arguments(runs, tmp_path / "work"),
                       "--sdc", CASES / "flat_tiny" / "tiny.sdc")
    assert result.returncode == 2
    assert "slow parasitics" in result.stdout
