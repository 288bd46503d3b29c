# ============================================================================
# test_flat_timing.py  -  flat timing on a two-level test design
# ============================================================================

from check_tools import CASES, flat_arguments, run_check, tiny_runs


def run(tmp_path, period):
    sdc = tmp_path / "tiny.sdc"
    sdc.write_text((CASES / "flat_tiny" / "tiny.sdc").read_text().replace("-period 10.0", f"-period {period}"))
    runs = tiny_runs(tmp_path / "runs")
    return run_check("flat_timing.py", *flat_arguments(runs, tmp_path / "work"),
                     "--mode", f"func={sdc}", "--mode", f"shift={CASES / 'flat_tiny' / 'tiny.sdc'}")


def test_met_design_passes(tmp_path):
    result = run(tmp_path, 10.0)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "FIGURE setup_wns_shift_fast_ns" in result.stdout
    assert "flat_timing: PASS" in result.stdout


def test_short_period_fails_setup(tmp_path):
    result = run(tmp_path, 0.2)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL  slack func slow" in result.stdout
    assert "PASS  slack shift slow" in result.stdout


def test_missing_netlist_stops_the_check(tmp_path):
    runs = tiny_runs(tmp_path / "runs")
    (runs["top"] / "layout" / "final.v").unlink()
    result = run_check("flat_timing.py", *flat_arguments(runs, tmp_path / "work"),
                       "--mode", f"func={CASES / 'flat_tiny' / 'tiny.sdc'}")
    assert result.returncode == 2
    assert "final netlist" in result.stdout
