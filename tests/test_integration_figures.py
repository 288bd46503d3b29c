# ============================================================================
# test_integration_figures.py  -  integration tables from run folders
# ============================================================================

import json
import subprocess
import sys

from check_tools import CASES, ROOT

sys.path.insert(0, str(ROOT / "flow" / "common"))
import integration_figures  # noqa: E402

TINY_DEF = """\
VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
COMPONENTS 1 ;
    - u_part0 corr_part + FIXED ( 60000 3780 ) FS ;
END COMPONENTS
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -5000 -5000 ) ( 5000 5000 )
        + FIXED ( 20000 10000 ) N ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 25000 ) N ;
END PINS
END DESIGN
"""
CURRENTS = """\
Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current
TopMetal2,20.0,10.0,TopMetal2,30.0,10.0,2.0e-03
TopMetal2,20.0,10.0,TopMetal1,20.0,10.0,1.0e-03
TopMetal2,30.0,10.0,TopMetal2,40.0,10.0,2.0e-03
"""


def test_pins_and_taps_are_read(tmp_path):
    path = tmp_path / "tiny.def"
    path.write_text(TINY_DEF)
    width, height, pins = integration_figures.read_def(path)
    assert (width, height) == (100.0, 50.0)
    assert integration_figures.edge_of(pins["d"][2][0], width, height) == "west"
    taps = integration_figures.supply_taps(pins)
    assert taps == [("VDD", "TopMetal2", (15.0, 5.0, 25.0, 15.0))]
    assert integration_figures.block_places(path, "corr_part") == [("u_part0", 60.0, 3.78, "MX")]


def test_tap_current_counts_what_leaves_the_tap(tmp_path):
    (tmp_path / "VDD.current.csv").write_text(CURRENTS)
    taps = [("VDD", "TopMetal2", (15.0, 5.0, 25.0, 15.0))]
    currents = integration_figures.tap_currents(tmp_path, taps)
    assert abs(currents["VDD"][0] - 3.0e-3) < 1e-12


def test_scan_chain_segments_follow_the_netlist():
    netlist = CASES / "scan_shift" / "tiny_scan.v"
    chains = integration_figures.chain_segments(netlist, netlist, "tiny_scan")
    assert [sum(count for _, count in chain) for chain in chains] == [3, 3]


def run_folders(tmp_path):
    for level in ("top", "part"):
        (tmp_path / level / "layout").mkdir(parents=True)
        (tmp_path / level / "report.json").write_text(json.dumps({"name": level, "top": "tiny",
                                                                  "figures": {}, "checks": {}}))
        (tmp_path / level / "layout" / "final.def").write_text(TINY_DEF)
    (tmp_path / "latency.tsv").write_text("latency\tpacket_in\tslow\t4\t1.0\t1.1\t1.2\n")


def run(tmp_path):
    return subprocess.run([sys.executable, str(ROOT / "flow" / "common" / "integration_figures.py"),
                           "--top-run", str(tmp_path / "top"), "--part-run", str(tmp_path / "part"),
                           "--latency", str(tmp_path / "latency.tsv")], capture_output=True, text=True)


def test_missing_drop_analysis_stops_the_tables(tmp_path):
    run_folders(tmp_path)
    result = run(tmp_path)
    assert result.returncode == 1
    assert "no current file" in result.stderr
    assert result.stdout == ""


def test_missing_report_stops_the_tables(tmp_path):
    run_folders(tmp_path)
    (tmp_path / "top" / "report.json").unlink()
    result = run(tmp_path)
    assert result.returncode == 1
    assert "report.json" in result.stderr
