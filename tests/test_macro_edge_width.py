# ============================================================================
# test_macro_edge_width.py  -  the stand-in check on good and faulty layouts
# ============================================================================

import subprocess
import sys
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parents[1]
CHECK = ROOT / "checks" / "macro_edge_width.py"

REPORT = """<?xml version="1.0" encoding="utf-8"?>
<report-database><categories/><cells/><items>{items}</items></report-database>
"""
ITEM = ("<item><category>'M2.a'</category><cell>T</cell><values>"
        "<value>edge-pair: (10.005,10.1;10,10.1)|(10,10.23;10.005,10.23)</value></values></item>")


def layout(path, with_pad):
    """A wire with a 5 nm patch on its side; with_pad adds the via pad, in a
    child cell, that the patch joins, as in the partition's layout."""
    ly = db.Layout()
    ly.dbu = 0.001
    top = ly.create_cell("T")
    m2 = ly.layer(10, 0)
    top.shapes(m2).insert(db.Box(10005, 9000, 10205, 11000))
    top.shapes(m2).insert(db.Box(10000, 10100, 10005, 10230))
    if with_pad:
        via = ly.create_cell("VIA")
        via.shapes(m2).insert(db.Box(-105, -145, 105, 145))
        top.insert(db.CellInstArray(via.cell_index(), db.Trans(10105, 10000)))
        top.insert(db.CellInstArray(via.cell_index(), db.Trans(10105, 10375)))
    ly.write(str(path))


def run(tmp_path, with_pad, items=ITEM):
    gds = tmp_path / "t.gds"
    layout(gds, with_pad)
    report = tmp_path / "r.lyrdb"
    report.write_text(REPORT.format(items=items))
    return subprocess.run([sys.executable, str(CHECK), "--gds", str(gds), "--top", "T",
                           "--report", str(report)], capture_output=True, text=True)


def test_patch_joined_by_its_vias_passes(tmp_path):
    result = run(tmp_path, with_pad=True)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "1 of 1 places clean" in result.stdout


def test_patch_standing_alone_fails(tmp_path):
    result = run(tmp_path, with_pad=False)
    assert result.returncode == 1
    assert "FAIL  M2.a" in result.stdout


def test_no_marker_fails(tmp_path):
    result = run(tmp_path, with_pad=True, items="")
    assert result.returncode != 0
    assert "nothing to judge" in result.stderr
