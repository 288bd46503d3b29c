# ============================================================================
# test_eco_scripts.py  -  base check and change list resolution
# ============================================================================

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPTS = ROOT / "scripts" / "eco"
LIBERTY = Path("/opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib")

DEF_TEXT = """VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 4 ;
    - a_reg sg13g2_sdfrbpq_1 + PLACED ( 1000 3780 ) N ;
    - b_reg sg13g2_sdfrbpq_1 + PLACED ( 20000 3780 ) N ;
    - gate sg13g2_nand2_1 + PLACED ( 40000 7560 ) FS ;
    - fill_1 sg13g2_fill_2 + PLACED ( 50000 7560 ) FS ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 3780 ) ( 100000 3780 ) ;
END SPECIALNETS
NETS 2 ;
    - n1 ( a_reg Q ) ( gate A )
      + ROUTED Metal2 ( 2000 4000 ) ( 2000 8000 ) Via1_YX
      NEW Metal3 ( 2000 8000 ) ( 40000 8000 ) ;
    - n2 ( b_reg Q ) ( gate B )
      + ROUTED Metal2 ( 21000 4000 ) ( 21000 8000 )
      NEW Metal3 ( 21000 8000 ) ( 40500 8000 ) ;
END NETS
END DESIGN
"""

LEF_TEXT = """VIA Via1_YX DEFAULT
  LAYER Metal1 ;
    RECT -0.1 -0.1 0.1 0.1 ;
  LAYER Via1 ;
    RECT -0.1 -0.1 0.1 0.1 ;
  LAYER Metal2 ;
    RECT -0.1 -0.1 0.1 0.1 ;
END Via1_YX
"""


def run(*arguments):
    return subprocess.run([sys.executable, *map(str, arguments)], capture_output=True, text=True)


def test_base_check_fails_on_a_moved_cell(tmp_path):
    base = tmp_path / "base.def"
    base.write_text(DEF_TEXT)
    fingerprint = tmp_path / "fingerprint.txt"
    assert run(SCRIPTS / "base_check.py", "fingerprint", "--def", base, "--label", "test",
               "--out", fingerprint).returncode == 0
    passed = run(SCRIPTS / "base_check.py", "compare", "--def", base, "--fingerprint", fingerprint)
    assert passed.returncode == 0 and "BASE PASS" in passed.stdout
    moved = tmp_path / "moved.def"
    moved.write_text(DEF_TEXT.replace("( 50000 7560 ) FS", "( 50480 7560 ) FS"))
    failed = run(SCRIPTS / "base_check.py", "compare", "--def", moved, "--fingerprint", fingerprint)
    assert failed.returncode == 1 and "BASE FAIL" in failed.stdout
    turned = tmp_path / "turned.def"
    turned.write_text(DEF_TEXT.replace("( 40000 7560 ) FS", "( 40000 7560 ) N"))
    assert run(SCRIPTS / "base_check.py", "compare", "--def", turned,
               "--fingerprint", fingerprint).returncode == 1


def test_wiring_lists_changed_nets_and_layers(tmp_path):
    before = tmp_path / "before.def"
    before.write_text(DEF_TEXT)
    lef = tmp_path / "tech.lef"
    lef.write_text(LEF_TEXT)
    after = tmp_path / "after.def"
    after.write_text(DEF_TEXT.replace("( 21000 8000 ) ( 40500 8000 )", "( 21000 8000 ) ( 40600 8000 )"))
    report = tmp_path / "wiring.txt"
    result = run(SCRIPTS / "base_check.py", "wiring", "--before", before, "--after", after,
                 "--lef", lef, "--report", report)
    assert result.returncode == 0
    text = report.read_text()
    assert "net n2 changed on Metal3" in text and "net n1" not in text
    assert "layers changed: Metal3 (1 nets)" in text
    rerouted = tmp_path / "via.def"
    rerouted.write_text(DEF_TEXT.replace("( 2000 4000 ) ( 2000 8000 ) Via1_YX", "( 2000 4000 ) ( 2000 8000 )"))
    run(SCRIPTS / "base_check.py", "wiring", "--before", before, "--after", rerouted, "--lef", lef,
        "--report", report)
    assert "net n1 changed on Metal1 Metal2 Via1" in report.read_text()
    supply = tmp_path / "supply.def"
    supply.write_text(DEF_TEXT.replace("( 0 3780 ) ( 100000 3780 )", "( 0 3780 ) ( 90000 3780 )"))
    assert run(SCRIPTS / "base_check.py", "wiring", "--before", before, "--after", supply, "--lef", lef,
               "--report", report).returncode == 1


NETLIST = """module top (clk, port_in);
  input clk;
  input port_in;
  wire a;
  wire b;
  wire n1;
  wire n2;
  sg13g2_sdfrbpq_1 \\u_x.a$_DFF_PP0_  (.Q(a), .CLK(clk), .D(n2), .RESET_B(port_in), .SCD(a), .SCE(port_in));
  sg13g2_sdfrbpq_1 \\u_x.b$_DFF_PP0_  (.Q(b), .CLK(clk), .D(n1), .RESET_B(port_in), .SCD(b), .SCE(port_in));
  sg13g2_nand2_1 gate (.A(a), .B(b), .Y(n1));
  sg13g2_nor2_1 other (.A(a), .B(port_in), .Y(n2));
endmodule
"""


@pytest.mark.skipif(not LIBERTY.exists(), reason="the kit's Liberty is not installed")
def test_resolve_finds_a_net_by_function_and_fails_without_one(tmp_path):
    netlist = tmp_path / "top.v"
    netlist.write_text(NETLIST)
    placement = tmp_path / "top.def"
    placement.write_text(DEF_TEXT.replace("a_reg", "u_x.a$_DFF_PP0_").replace("b_reg", "u_x.b$_DFF_PP0_")
                         .replace("fill_1 sg13g2_fill_2", "other sg13g2_nor2_1"))
    changes = tmp_path / "changes.txt"
    changes.write_text("find select function \"!(u_x.a & u_x.b)\" near gate\n"
                       "net fresh\nconnect gate A $select\n")
    out = tmp_path / "out.txt"
    report = tmp_path / "report.txt"
    result = run(SCRIPTS / "resolve.py", "--netlist", netlist, "--def", placement, "--liberty", LIBERTY,
                 "--changes", changes, "--out", out, "--report", report)
    assert result.returncode == 0, result.stderr
    assert "find select = n1" in report.read_text()
    assert "connect gate A n1" in out.read_text()
    changes.write_text("find select function \"u_x.a & port_in\" near gate\n")
    result = run(SCRIPTS / "resolve.py", "--netlist", netlist, "--def", placement, "--liberty", LIBERTY,
                 "--changes", changes, "--out", out, "--report", report)
    assert result.returncode != 0 and "no net computes" in result.stderr + result.stdout
