# ============================================================================
# test_scan_shift.py  -  scan shift on good and broken chains
# ============================================================================

import json

from check_tools import CASES, cell_models, make_value, run_check


def run(tmp_path, netlist):
    design = tmp_path / "tiny_scan.json"
    design.write_text(json.dumps({"top": "tiny_scan", "clocks": [{"port": "core_clk"}],
                                  "reset": {"port": "core_rst_n", "active": "low"}}))
    return run_check("scan_shift.py", "--design", design, "--netlist", CASES / "scan_shift" / netlist,
                     "--model", cell_models(), "--simulator", make_value("CHECK_GATE_SIM"), "--work", tmp_path / "work")


def test_good_chains_pass(tmp_path):
    result = run(tmp_path, "tiny_scan.v")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "FIGURE chain0_shift_cycles 3" in result.stdout
    assert "3 flops, 1 on the falling edge, 2 shift cycles" in result.stdout


def test_spare_flop_lies_on_no_chain(tmp_path):
    result = run(tmp_path, "spare_flop.v")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "FIGURE spare_flops 1" in result.stdout


def test_flop_out_of_scan_fails(tmp_path):
    result = run(tmp_path, "scan_enable_tied_low.v")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL  chain 0" in result.stdout
    assert "PASS  chain 1" in result.stdout


def test_cut_chain_fails_in_the_trace(tmp_path):
    result = run(tmp_path, "chain_cut.v")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL  trace" in result.stdout
    assert "no scan path after f1" in result.stdout
