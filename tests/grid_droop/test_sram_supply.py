# ============================================================================
# test_sram_supply.py  -  SRAM supply model rejects bad kit views
# ============================================================================

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "grid_droop" / "sram_supply.py"
MACRO = "RM_TINY_1P_2x1"

CLOCK_POWER = """
        internal_power() {
            when : "A_MEN & !A_WEN & A_REN";
            rise_power("scalar") { values (2.0); }
            fall_power("scalar") { values (0); }
        }
        internal_power() {
            when : "A_MEN & A_WEN & !A_REN";
            rise_power("scalar") { values (3.0); }
            fall_power("scalar") { values (0); }
        }"""

LIBERTY = """library(RM_TINY_1P_2x1_slow_1p08V_125C) {
    nom_temperature : 125 ;
    nom_voltage : 1.08 ;
    capacitive_load_unit (1,pf) ;
    voltage_unit : "1V" ;
    time_unit : "1ns" ;
    leakage_power_unit : "1nW" ;
    lu_table_template(delay) {
        variable_1 : input_net_transition;
        variable_2 : total_output_net_capacitance;
        index_1 ("0.01, 0.2");
        index_2 ("0.001, 0.05");
    }
    cell(RM_TINY_1P_2x1) {
        pg_pin (VDD) { pg_type : primary_power; }
        pg_pin (VDDARRAY) { pg_type : primary_power; }
        pg_pin (VSS) { pg_type : primary_ground; }
        pin(A_CLK) {
            direction : input;
            clock : "true" ;%s
        }
        bus(A_DOUT) {
            direction : output ;
            pin(A_DOUT[0:0]) { }
            timing() {
                related_pin : "A_CLK";
                cell_rise(delay) { values ("1.0, 1.2", "1.1, 1.3"); }
                cell_fall(delay) { values ("1.0, 1.2", "1.1, 1.3"); }
            }
        }
        cell_leakage_power : 10.0;
    }
}
"""

NETLIST = """.SUBCKT RM_TINY_1P_2x1 A_CLK A_DOUT<0> VDD! VDDARRAY! %s
MN0 A_DOUT<0> A_CLK VSS! VSS! sg13_lv_nmos m=1 w=300.0n l=130.00n ng=1 nrd=0 nrs=0
MP0 A_DOUT<0> A_CLK VDD! VDD! sg13_lv_pmos m=1 w=300.0n l=130.00n ng=1 nrd=0 nrs=0
.ENDS
"""


@pytest.mark.parametrize("clock_power, ground, message", [
    ("", "VSS!", "clock pin A_CLK has no internal_power for a read or write"),
    (CLOCK_POWER, "", "supply pin VSS! missing"),
])
def test_bad_view_fails(tmp_path, clock_power, ground, message):
    (tmp_path / "cdl").mkdir()
    (tmp_path / "lib").mkdir()
    (tmp_path / "lib" / f"{MACRO}_slow_1p08V_125C.lib").write_text(LIBERTY % clock_power)
    (tmp_path / "cdl" / f"{MACRO}.cdl").write_text(NETLIST % ground)
    result = subprocess.run([sys.executable, str(SCRIPT), "--macros", MACRO, "--sram-dir", str(tmp_path),
                             "--kit", str(tmp_path / "no_kit"), "--work", str(tmp_path / "work"),
                             "--out", str(tmp_path / "sram_supply.csv")],
                            capture_output=True, text=True, timeout=60)
    assert result.returncode != 0
    assert message in result.stderr
    assert not (tmp_path / "sram_supply.csv").exists()
