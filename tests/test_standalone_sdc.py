# ============================================================================
# test_standalone_sdc.py  -  constraint expansion, SPEF scaling, SDC read
# ============================================================================

import re
import subprocess
import sys

import pytest

from check_tools import CASES, PLATFORM, ROOT, make_value

SCRIPTS = ROOT / "flow" / "common"
PINS = "propagated\tcore_clk\nreference\tcore_clk\tfirst/CLK\noffset\tcore_clk\tslow\t1.0000\t0.0010\n"

MODE = """\
set constraint_mode func
set constraint_dir  [file dirname [info script]]
source [file join $constraint_dir clocks.sdc]
source [file join $constraint_dir ports.sdc]
"""
CLOCKS = """\
create_clock -name core_clk -period 10.0 [get_ports core_clk]
set tree [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
set role [expr {[info exists ::env(SIGNOFF_ROLE)] ? $::env(SIGNOFF_ROLE) : "slow"}]
"""
PORTS = """\
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set_input_delay  {*}$core_edge -max 2.0 [get_ports {d rst_n}]
set_output_delay {*}$core_edge -max 2.0 [get_ports q]
"""


def write_constraints(folder, clocks=CLOCKS, ports=PORTS, pins=PINS):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "func.sdc").write_text(MODE)
    (folder / "clocks.sdc").write_text(clocks)
    (folder / "ports.sdc").write_text(ports)
    (folder / "pins.tsv").write_text(pins)
    return folder


def expand(folder, *extra):
    output = folder / "out.sdc"
    result = subprocess.run([sys.executable, str(SCRIPTS / "standalone_sdc.py"), str(folder / "func.sdc"),
                             "--pins", str(folder / "pins.tsv"), "--description", "test constraints",
                             "--global", "clock_tree_built=1", "-o", str(output), *extra],
                            capture_output=True, text=True)
    return result, output


# ----------------------------------------------------------------------------
# Expansion
# ----------------------------------------------------------------------------
def test_sources_budget_script_and_variables_are_written_out(tmp_path):
    result, output = expand(write_constraints(tmp_path), "--env", "SIGNOFF_ROLE=fast")
    assert result.returncode == 0, result.stderr
    text = output.read_text()
    assert not re.search(r"^\s*source\b", text, re.MULTILINE)
    assert "::" not in text
    assert "create_clock -name core_clk" in text
    assert "[list -clock core_clk -reference_pin [get_pins {first/CLK}]]" in text
    assert "set_propagated_clock [get_clocks {core_clk}]" in text
    assert 'set role [expr {"fast"}]' in text
    assert "set tree [expr {1}]" in text


def test_foreign_source_stops_the_expansion(tmp_path):
    folder = write_constraints(tmp_path, ports="source /somewhere/else.sdc\n" + PORTS)
    result, output = expand(folder, "--env", "SIGNOFF_ROLE=fast")
    assert result.returncode == 1
    assert "can't expand 'source /somewhere/else.sdc'" in result.stderr
    assert not output.exists()


def test_environment_without_value_stops_the_expansion(tmp_path):
    result, _ = expand(write_constraints(tmp_path))
    assert result.returncode == 1
    assert "environment variable SIGNOFF_ROLE has no value given" in result.stderr


def test_clock_without_reference_register_stops_the_expansion(tmp_path):
    folder = write_constraints(tmp_path, ports=PORTS + "set other [at_mean_arrival sample_clk]\n")
    result, _ = expand(folder, "--env", "SIGNOFF_ROLE=slow")
    assert result.returncode == 1
    assert "no reference register for clock sample_clk" in result.stderr


def test_other_command_stops_the_expansion(tmp_path):
    folder = write_constraints(tmp_path, ports=PORTS + "set load [exec cat loads.txt]\n")
    result, _ = expand(folder, "--env", "SIGNOFF_ROLE=slow")
    assert result.returncode == 1
    assert "command exec is not a constraint command" in result.stderr


def test_budget_number_stops_the_expansion(tmp_path):
    folder = write_constraints(tmp_path, ports=PORTS + "set mean [mean_clock_arrival core_clk]\n")
    result, _ = expand(folder, "--env", "SIGNOFF_ROLE=slow")
    assert result.returncode == 1
    assert "budget call mean_clock_arrival left in" in result.stderr


def test_unparsed_pin_table_stops_the_expansion(tmp_path):
    folder = write_constraints(tmp_path, pins=PINS + "core_clk first/CLK\n")
    result, _ = expand(folder, "--env", "SIGNOFF_ROLE=slow")
    assert result.returncode == 1
    assert "unparsed line" in result.stderr


@pytest.mark.parametrize("level,clocks", [("corr_part", ["core_clk"]),
                                          ("corr_top", ["core_clk", "sample_clk", "tap_tck"])])
@pytest.mark.parametrize("mode", ["func", "shift", "bist", "flow"])
def test_project_constraints_expand(tmp_path, level, clocks, mode):
    pins = tmp_path / "pins.tsv"
    pins.write_text(f"propagated\t{' '.join(clocks)}\n" +
                    "".join(f"reference\t{clock}\treg_{clock}/CLK\n" for clock in clocks))
    output = tmp_path / f"{level}_{mode}.sdc"
    result = subprocess.run([sys.executable, str(SCRIPTS / "standalone_sdc.py"), f"constraints/{level}/{mode}.sdc",
                             "--pins", str(pins), "--description", "test", "--global", "clock_tree_built=1",
                             "--env", "SIGNOFF_ROLE=typical", "-o", str(output)],
                            cwd=ROOT, capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    assert "reg_core_clk/CLK" in output.read_text()


# ----------------------------------------------------------------------------
# Corner parasitics
# ----------------------------------------------------------------------------
def scale_spef(tmp_path, text, factor):
    nominal, corner = tmp_path / "nominal.spef", tmp_path / "corner.spef"
    nominal.write_text(text)
    result = subprocess.run([sys.executable, str(SCRIPTS / "scale_spef.py"), str(nominal), factor, str(corner)],
                            capture_output=True, text=True)
    return result, corner


def test_capacitance_unit_is_scaled(tmp_path):
    result, corner = scale_spef(tmp_path, "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n", "1.12")
    assert result.returncode == 0, result.stderr
    assert corner.read_text() == "*T_UNIT 1 NS\n*C_UNIT 1.12 PF\n*R_UNIT 1 OHM\n"


def test_spef_in_other_unit_stops_the_scaling(tmp_path):
    result, corner = scale_spef(tmp_path, "*T_UNIT 1 NS\n*C_UNIT 1 FF\n", "0.88")
    assert result.returncode == 1
    assert "found 0" in result.stderr
    assert not corner.exists()


# ----------------------------------------------------------------------------
# Read in the timer
# ----------------------------------------------------------------------------
def read_check(tmp_path, sdc_text):
    sdc = tmp_path / "tiny.sdc"
    sdc.write_text(sdc_text)
    return subprocess.run([sys.executable, str(SCRIPTS / "check_sdc_view.py"), "--timer", make_value("CHECK_TIMER"),
                           "--netlist", str(CASES / "flat_tiny" / "tiny_part.v"), "--top", "tiny_part",
                           "--lef", str(PLATFORM / "lef" / "sg13g2_tech.lef"),
                           "--lef", str(PLATFORM / "lef" / "sg13g2_stdcell.lef"),
                           "--lib", str(PLATFORM / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib"),
                           "--sdc", str(sdc), "--label", "tiny func slow", "--work", str(tmp_path / "work")],
                          cwd=ROOT, capture_output=True, text=True)


TINY = (CASES / "flat_tiny" / "tiny.sdc").read_text()


def test_clean_constraints_read(tmp_path):
    result = read_check(tmp_path, TINY)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS  sdc tiny func slow" in result.stdout
    assert "FIGURE setup_slack_ns" in result.stdout


def test_unmatched_object_fails_the_read(tmp_path):
    result = read_check(tmp_path, TINY + "set_false_path -hold -from [get_cells no_such_register]\n")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL  sdc tiny func slow" in result.stdout
    assert "no_such_register" in result.stdout


def test_broken_constraints_stop_the_read(tmp_path):
    result = read_check(tmp_path, TINY + "set_input_delay -clock no_clock 1.0 [get_ports d]\n")
    assert result.returncode in (1, 2), result.stdout + result.stderr
    assert "PASS" not in result.stdout
