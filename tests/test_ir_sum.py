# ============================================================================
# test_ir_sum.py  -  sum of both levels' static drops
# ============================================================================

import json

from check_tools import run_check


def report(folder, name, drop):
    path = folder / f"{name}.json"
    figures = {"power_mw": 50.0, "workload_ns": 4521.4}
    if drop is not None:
        figures["ir_drop_pct"] = drop
    checks = {"ir": {"status": "pass" if drop is not None else "error", "items": [], "notes": []},
              "power": {"status": "pass", "items": [], "notes": ["activity is counted from 845697 to 850219 ns"]}}
    path.write_text(json.dumps({"name": name, "figures": figures, "checks": checks}))
    return path


def run(tmp_path, top, part):
    return run_check("ir_sum.py", "--top-report", report(tmp_path, "corr_top", top),
                     "--part-report", report(tmp_path, "corr_part", part))


def test_drops_within_share_pass(tmp_path):
    result = run(tmp_path, 0.95, 0.55)
    assert result.returncode == 0, result.stdout
    assert "FIGURE ir_drop_sum_scaled_pct 1.875" in result.stdout


def test_drops_over_share_fail(tmp_path):
    result = run(tmp_path, 1.0, 0.7)
    assert result.returncode == 1, result.stdout
    assert "FAIL  drop sum" in result.stdout
    assert "2.1250%" in result.stdout


def test_report_without_drop_stops_the_check(tmp_path):
    result = run(tmp_path, 0.5, None)
    assert result.returncode == 2
    assert "no ir_drop_pct" in result.stdout


def test_missing_report_stops_the_check(tmp_path):
    result = run_check("ir_sum.py", "--top-report", tmp_path / "none.json",
                       "--part-report", report(tmp_path, "corr_part", 0.5))
    assert result.returncode == 2
    assert "missing" in result.stdout
