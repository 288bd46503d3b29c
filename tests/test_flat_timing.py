# ============================================================================
# test_flat_timing.py  -  flat timing on a two-level test design
# ============================================================================

import re

from check_tools import CASES, flat_arguments, run_check, tiny_runs

TINY_SDC = CASES / "flat_tiny" / "tiny.sdc"


def run(tmp_path, period, runs=None):
    sdc = tmp_path / "tiny.sdc"
    sdc.write_text(TINY_SDC.read_text().replace("-period 10.0", f"-period {period}"))
    runs = runs or tiny_runs(tmp_path / "runs")
    return run_check("flat_timing.py", *flat_arguments(runs, tmp_path / "work"),
                     "--mode", f"func={sdc}", "--mode", f"shift={TINY_SDC}")


def drop_net(run, net):
    """Take one net's parasitics out of every corner's SPEF of a level."""
    for spef in (run / "parasitics").glob("*.spef"):
        text = spef.read_text()
        text, count = re.subn(rf"\n\*D_NET {re.escape(net)} .*?\*END\n", "\n", text, flags=re.S)
        assert count == 1
        spef.write_text(text)


# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
def test_met_design_passes(tmp_path):
    result = run(tmp_path, 10.0)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "FIGURE setup_wns_shift_fast_ns" in result.stdout
    assert "top 0, u_part0 0, u_part1 0; 0 annotated in part" in result.stdout
    assert "flat_timing: PASS" in result.stdout


def test_short_period_fails_setup(tmp_path):
    result = run(tmp_path, 0.2)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL  slack func slow" in result.stdout
    assert "PASS  slack shift slow" in result.stdout
    assert re.search(r"worst setup func\s+slow\s+-", result.stdout)


# The constraints read the corner from the variables that sign-off sets. A
# run that left them unset timed the fast corner with slow figures.
def test_each_corner_reaches_the_constraints(tmp_path):
    sdc = tmp_path / "cornered.sdc"
    sdc.write_text(TINY_SDC.read_text().replace(
        "-period 10.0", '-period [expr {$::env(SIGNOFF_ROLE) eq "fast" ? 0.2 : 10.0}]'))
    runs = tiny_runs(tmp_path / "runs")
    result = run_check("flat_timing.py", *flat_arguments(runs, tmp_path / "work"), "--mode", f"func={sdc}")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "PASS  slack func slow" in result.stdout
    assert "FAIL  slack func fast" in result.stdout


# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
def test_net_missing_in_the_partition_fails_every_copy(tmp_path):
    runs = tiny_runs(tmp_path / "runs")
    drop_net(runs["part"], "mid")
    result = run(tmp_path, 10.0, runs)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL  parasitics func slow" in result.stdout
    assert "top 0, u_part0 1, u_part1 1" in result.stdout
    assert "PASS  slack func slow" in result.stdout


def test_net_missing_in_the_top_fails(tmp_path):
    runs = tiny_runs(tmp_path / "runs")
    drop_net(runs["top"], "start")
    result = run(tmp_path, 10.0, runs)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL  parasitics shift fast" in result.stdout
    assert "top 1, u_part0 0, u_part1 0" in result.stdout


# An output that nothing reads, such as an SRAM's unused read port, has no
# wire to extract and is left out of the count.
def test_unloaded_output_is_left_out(tmp_path):
    runs = tiny_runs(tmp_path / "runs")
    netlist = runs["part"] / "layout" / "final.v"
    text = netlist.read_text().replace(" wire mid;", " wire mid;\n wire spare;")
    text = text.replace("sg13g2_dfrbpq_1 second (.CLK(clk_b),", "sg13g2_dfrbp_1 second (.CLK(clk_b),\n    .Q_N(spare),")
    netlist.write_text(text)
    result = run(tmp_path, 10.0, runs)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "top 0, u_part0 0, u_part1 0; 0 annotated in part; 2 unloaded outputs left out" in result.stdout


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def test_missing_netlist_stops_the_check(tmp_path):
    runs = tiny_runs(tmp_path / "runs")
    (runs["top"] / "layout" / "final.v").unlink()
    result = run_check("flat_timing.py", *flat_arguments(runs, tmp_path / "work"),
                       "--mode", f"func={TINY_SDC}")
    assert result.returncode == 2
    assert "final netlist" in result.stdout
