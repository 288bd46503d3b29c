# ============================================================================
# test_insertion_delay.py  -  insertion delay on a two-level test design
# ============================================================================

import re

from check_tools import CASES, flat_arguments, run_check, tiny_runs

TINY_SDC = CASES / "flat_tiny" / "tiny.sdc"


def run(tmp_path, part_clock_pf, *options, runs=None):
    runs = runs or tiny_runs(tmp_path / "runs", part_clock_pf)
    return run_check("insertion_delay.py", *flat_arguments(runs, tmp_path / "work"), "--sdc", TINY_SDC, *options)


def figure(output, name):
    return float(re.search(rf"^FIGURE {name} (\S+)", output, re.M).group(1))


def test_short_tree_passes(tmp_path):
    result = run(tmp_path, 0.005)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "insertion_delay: PASS" in result.stdout
    assert "FIGURE insertion_delay_ns" in result.stdout
    assert "top 0, u_part0 0, u_part1 0; 0 annotated in part" in result.stdout


def test_loaded_partition_clock_fails(tmp_path):
    result = run(tmp_path, 4.0)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL  insertion delay" in result.stdout
    assert "u_part" in result.stdout


def test_delay_inside_the_margin_fails(tmp_path):
    delay = figure(run(tmp_path / "first", 0.005).stdout, "insertion_delay_ns")
    result = run(tmp_path, 0.005, "--limit", f"{delay + 0.05:.4f}", "--margin", "0.15")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "PASS  insertion delay" in result.stdout
    assert "FAIL  insertion margin" in result.stdout


def test_net_missing_in_the_partition_fails(tmp_path):
    runs = tiny_runs(tmp_path / "runs")
    for spef in (runs["part"] / "parasitics").glob("*.spef"):
        spef.write_text(re.sub(r"\n\*D_NET clk_b .*?\*END\n", "\n", spef.read_text(), flags=re.S))
    result = run(tmp_path, 0.005, runs=runs)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL  parasitics" in result.stdout
    assert "top 0, u_part0 1, u_part1 1" in result.stdout


def test_missing_parasitics_stop_the_check(tmp_path):
    runs = tiny_runs(tmp_path / "runs")
    (runs["part"] / "parasitics" / "slow_1p08V_125C.spef").unlink()
    result = run_check("insertion_delay.py", *flat_arguments(runs, tmp_path / "work"), "--sdc", TINY_SDC)
    assert result.returncode == 2
    assert "slow parasitics" in result.stdout
