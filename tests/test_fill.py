# ============================================================================
# test_fill.py  -  the fill stage on small layouts, good and faulty
# ============================================================================

import subprocess
import sys
from pathlib import Path

import klayout.db as db
import pytest

ROOT = Path(__file__).resolve().parents[1]
FILL = ROOT / "flow" / "common" / "fill.py"
DBU = 0.001

PART_SETTINGS = """
[macros]
"MACRO" = ["Activ", "Metal2"]

[layers.Activ]
layer = [1, 0]
fill = [1, 22]
keep = 1.2
edge = 0.3
outside_cells = true
avoid = [[1, 0], [5, 0]]
tiles = [[5.0, 5.0, 0.6], [1.5, 1.5, 0.6]]

[layers.Metal2]
layer = [10, 0]
fill = [10, 22]
keep = 1.0
edge = 0.3
tiles = [[5.0, 5.0, 0.6], [1.5, 5.0, 0.6], [1.5, 1.5, 0.6]]

[layers.TopMetal2]
layer = [134, 0]
fill = [134, 22]
keep = 3.0
edge = 1.5
tiles = [[10.0, 10.0, 3.0], [5.0, 5.0, 3.0]]
channels = { first = 20.0, pitch = 60.0, width = 10.0, count = 2 }
"""


def um(value):
    return int(round(value / DBU))


def box(x1, y1, x2, y2):
    return db.Box(um(x1), um(y1), um(x2), um(y2))


def block_layout(path, wire_x=50.0):
    """A 120 x 100 um block: a standard cell, a macro, a Metal2 wire and
    a TopMetal1 boundary frame that sets the extent."""
    layout = db.Layout()
    layout.dbu = DBU
    top = layout.create_cell("BLOCK")
    cell = layout.create_cell("CELL")
    cell.shapes(layout.layer(1, 0)).insert(box(0.5, 0.5, 3.5, 3.5))
    cell.shapes(layout.layer(8, 0)).insert(box(0.0, 0.0, 4.0, 0.4))
    macro = layout.create_cell("MACRO")
    macro.shapes(layout.layer(10, 0)).insert(box(0.0, 0.0, 30.0, 20.0))
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(um(10.0), um(10.0))))
    top.insert(db.CellInstArray(macro.cell_index(), db.Trans(um(70.0), um(60.0))))
    top.shapes(layout.layer(10, 0)).insert(box(wire_x, 0.0, wire_x + 0.2, 100.0))
    frame = layout.layer(126, 0)
    top.shapes(frame).insert(box(0.0, 0.0, 0.5, 0.5))
    top.shapes(frame).insert(box(119.5, 99.5, 120.0, 100.0))
    layout.write(str(path))
    return path


def run_fill(tmp_path, gds, top, settings, extra=()):
    config = tmp_path / "fill.toml"
    config.write_text(settings)
    out = tmp_path / "filled.gds"
    command = [sys.executable, str(FILL), "--gds", str(gds), "--top", top, "--config", str(config),
               "--out", str(out), "--report", str(tmp_path / "fill.txt"), *extra]
    return subprocess.run(command, capture_output=True, text=True, cwd=tmp_path), out


def region(layout, cell, layer, datatype, flat=True):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(cell.begin_shapes_rec(index)) if flat else db.Region(cell.shapes(index))


def test_fill_keeps_its_distances(tmp_path):
    gds = block_layout(tmp_path / "block.gds")
    result, out = run_fill(tmp_path, gds, "BLOCK", PART_SETTINGS, ["--boxes", str(tmp_path / "boxes.txt")])
    assert result.returncode == 0, result.stdout + result.stderr
    layout = db.Layout()
    layout.read(str(out))
    top = layout.cell("BLOCK")

    metal2_fill = region(layout, top, 10, 22, flat=False)
    assert metal2_fill.count() > 100
    wire = region(layout, top, 10, 0, flat=False)
    # No fill tile within the keep-away of the wire, none in the macro
    assert metal2_fill.separation_check(wire, um(1.0)).is_empty()
    assert (metal2_fill & wire.sized(um(1.0))).is_empty()
    macro_outline = db.Region(box(70.0, 60.0, 100.0, 80.0))
    assert (metal2_fill & macro_outline.sized(um(1.0))).is_empty()
    # Tiles of at most 5 um, at least 0.6 um apart, on the 5 nm grid
    for polygon in metal2_fill.each():
        b = polygon.bbox()
        assert max(b.width(), b.height()) <= um(5.0)
        assert all(v % 5 == 0 for v in (b.left, b.bottom, b.right, b.top))
    assert metal2_fill.space_check(um(0.6)).is_empty()

    # Activ fill outside every instance outline, grown by its keep-away
    activ_fill = region(layout, top, 1, 22, flat=False)
    assert activ_fill.count() > 50
    outlines = db.Region()
    for inst in top.each_inst():
        outlines.insert(inst.bbox())
    assert (activ_fill & outlines.sized(um(1.2))).is_empty()

    # TopMetal2 fill stays out of the reserved channels and their keep-away
    tm2_fill = region(layout, top, 134, 22, flat=False)
    assert tm2_fill.count() > 10
    for bottom in (20.0, 80.0):
        channel = db.Region(box(0.0, bottom - 3.0, 120.0, bottom + 13.0))
        assert (tm2_fill & channel).is_empty()

    # The database's own shapes are untouched and the listing matches
    assert wire.count() == 1
    listed = (tmp_path / "boxes.txt").read_text().splitlines()
    assert len(listed) == metal2_fill.count() + tm2_fill.count()


def test_same_inputs_give_the_same_file(tmp_path):
    gds = block_layout(tmp_path / "block.gds")
    first, out = run_fill(tmp_path, gds, "BLOCK", PART_SETTINGS)
    assert first.returncode == 0, first.stderr
    content = out.read_bytes()
    second, out = run_fill(tmp_path, gds, "BLOCK", PART_SETTINGS)
    assert second.returncode == 0, second.stderr
    assert out.read_bytes() == content


def test_off_grid_tile_fails(tmp_path):
    gds = block_layout(tmp_path / "block.gds")
    result, _ = run_fill(tmp_path, gds, "BLOCK", PART_SETTINGS.replace("[5.0, 5.0, 0.6], [1.5, 5.0", "[5.0, 5.0, 0.6], [1.502, 5.0"))
    assert result.returncode != 0
    assert "not a multiple of 0.005 um" in result.stderr


def test_missing_macro_fails(tmp_path):
    gds = block_layout(tmp_path / "block.gds")
    result, _ = run_fill(tmp_path, gds, "BLOCK", PART_SETTINGS.replace('"MACRO"', '"SRAM_*"'))
    assert result.returncode != 0
    assert "no instance of macro pattern SRAM_*" in result.stderr


# ----------------------------------------------------------------------------
# Channel check at the top
# ----------------------------------------------------------------------------

TOP_SETTINGS = """
[macros]
"BLOCK" = ["Metal2", "TopMetal2"]

[[channel_check]]
macro = "BLOCK"
layer = [134, 0]
settings = "part.toml"
fill_layer = "TopMetal2"

[layers.Metal2]
layer = [10, 0]
fill = [10, 22]
keep = 1.0
edge = 0.3
tiles = [[5.0, 5.0, 0.6]]
"""


def top_layout(tmp_path, strap_bottom, mirrored):
    """Two copies of the block, one of them mirrored about x, under a
    TopMetal2 strap pattern of the top."""
    gds = block_layout(tmp_path / "block.gds")
    layout = db.Layout()
    layout.read(str(gds))
    block = layout.cell("BLOCK")
    top = layout.create_cell("TOP")
    top.insert(db.CellInstArray(block.cell_index(), db.Trans(um(10.0), um(10.0))))
    # Mirrored about the x axis and moved up by its height, the copy spans
    # 210 to 310 um: a strap at y lies at 310 - y in its coordinates.
    rotation = db.Trans.M0 if mirrored else db.Trans.R0
    offset = um(310.0) if mirrored else um(210.0)
    top.insert(db.CellInstArray(block.cell_index(), db.Trans(rotation, um(10.0), offset)))
    tm2 = layout.layer(134, 0)
    for copy_bottom in (10.0, 210.0):
        for bottom in (20.0, 80.0):
            y = copy_bottom + strap_bottom + (bottom - 20.0)
            top.shapes(tm2).insert(box(0.0, y, 140.0, y + 10.0))
    path = tmp_path / "top.gds"
    layout.write(str(path))
    (tmp_path / "part.toml").write_text(PART_SETTINGS)
    return path


def test_straps_in_the_channels_pass(tmp_path):
    gds = top_layout(tmp_path, strap_bottom=20.0, mirrored=False)
    result, _ = run_fill(tmp_path, gds, "TOP", TOP_SETTINGS)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "lie in its reserved channels" in result.stdout


def test_straps_outside_the_channels_fail(tmp_path):
    gds = top_layout(tmp_path, strap_bottom=26.0, mirrored=False)
    result, _ = run_fill(tmp_path, gds, "TOP", TOP_SETTINGS)
    assert result.returncode != 0
    assert "outside its reserved channels" in result.stderr


def test_mirrored_copy_is_checked_in_its_own_coordinates(tmp_path):
    # Straps at the block's channels in the plain copy land outside them in
    # a mirrored copy, whose channels run from the other edge.
    gds = top_layout(tmp_path, strap_bottom=20.0, mirrored=True)
    result, _ = run_fill(tmp_path, gds, "TOP", TOP_SETTINGS)
    assert result.returncode != 0
    assert "outside its reserved channels" in result.stderr


# ----------------------------------------------------------------------------
# The stage's own check of its result
# ----------------------------------------------------------------------------

def test_result_check_fails_on_tiles_too_close(tmp_path, monkeypatch):
    import tomllib
    sys.path.insert(0, str(FILL.parent))
    import fill

    gds = block_layout(tmp_path / "block.gds")
    settings = tomllib.loads(PART_SETTINGS)
    level = fill.Level(str(gds), "BLOCK", settings)

    def too_close(level_, area, width, height, space):
        tiles = db.Region()
        tiles.merged_semantics = False
        tiles.insert(box(5.0, 80.0, 7.0, 82.0))
        tiles.insert(box(7.3, 80.0, 9.3, 82.0))
        return tiles, db.Region()

    monkeypatch.setattr(fill, "place_tiles", too_close)
    with pytest.raises(fill.FillError, match="fill tiles closer than 0.6 um"):
        fill.fill_layer(level, "Metal2", settings["layers"]["Metal2"])


def test_result_check_fails_on_tiles_near_a_wire(tmp_path, monkeypatch):
    import tomllib
    sys.path.insert(0, str(FILL.parent))
    import fill

    gds = block_layout(tmp_path / "block.gds")
    settings = tomllib.loads(PART_SETTINGS)
    level = fill.Level(str(gds), "BLOCK", settings)

    def on_the_wire(level_, area, width, height, space):
        tiles = db.Region()
        tiles.merged_semantics = False
        tiles.insert(box(50.8, 40.0, 52.8, 42.0))
        return tiles, db.Region()

    monkeypatch.setattr(fill, "place_tiles", on_the_wire)
    with pytest.raises(fill.FillError, match="within 1 um of a shape"):
        fill.fill_layer(level, "Metal2", settings["layers"]["Metal2"])


# ----------------------------------------------------------------------------
# Nets kept further from
# ----------------------------------------------------------------------------

NET_DEF = """VERSION 5.8 ;
DESIGN BLOCK ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 100000 ) ;
NETS 2 ;
    - clk_leaf ( cell A ) + USE CLOCK
      + ROUTED Metal3 ( 10000 50000 ) ( 110000 * )
      NEW Metal3 ( 110000 50000 ) Via3_XY ;
    - other ( cell B ) + USE SIGNAL
      + ROUTED Metal3 ( 10000 20000 ) ( 110000 * ) ;
END NETS
END DESIGN
"""

WIDE = """
[wide_keep]
same = 3.0
adjacent = 2.0
half_width = { Metal1 = 0.2, Metal2 = 0.2, Metal3 = 0.2, Metal4 = 0.2, Metal5 = 0.2, TopMetal1 = 1.0, TopMetal2 = 1.0 }

[layers.Metal3]
layer = [30, 0]
fill = [30, 22]
keep = 1.0
edge = 0.3
tiles = [[5.0, 5.0, 0.6], [1.5, 1.5, 0.6]]
"""


def test_listed_nets_keep_a_wider_distance(tmp_path):
    gds = block_layout(tmp_path / "block.gds")
    (tmp_path / "block.def").write_text(NET_DEF)
    (tmp_path / "nets.txt").write_text("clk_leaf clock\n")
    result, out = run_fill(tmp_path, gds, "BLOCK", PART_SETTINGS + WIDE,
                           ["--nets", str(tmp_path / "nets.txt"), "--def", str(tmp_path / "block.def")])
    assert result.returncode == 0, result.stdout + result.stderr
    assert "wide keep: 1 nets" in result.stdout
    layout = db.Layout()
    layout.read(str(out))
    top = layout.cell("BLOCK")
    wire = db.Region(box(10.0, 49.999, 110.0, 50.001))
    metal3_fill = region(layout, top, 30, 22, flat=False)
    metal2_fill = region(layout, top, 10, 22, flat=False)
    assert metal3_fill.count() > 50 and metal2_fill.count() > 50
    # Own layer: 0.2 um half width plus 3 um; the layer below: plus 2 um
    # (less the snap of the fillable area to the 5 nm grid)
    assert (metal3_fill & wire.sized(um(3.195))).is_empty()
    assert (metal2_fill & wire.sized(um(2.195))).is_empty()
    # The other net, not listed, keeps only the layer's own keep-away on
    # the layer below: fill runs under it.
    assert not (metal2_fill & db.Region(box(10.0, 19.0, 110.0, 21.0))).is_empty()


def test_listed_net_missing_from_the_def_fails(tmp_path):
    gds = block_layout(tmp_path / "block.gds")
    (tmp_path / "block.def").write_text(NET_DEF)
    (tmp_path / "nets.txt").write_text("clk_leaf clock\nclk_gone clock\n")
    result, _ = run_fill(tmp_path, gds, "BLOCK", PART_SETTINGS + WIDE,
                         ["--nets", str(tmp_path / "nets.txt"), "--def", str(tmp_path / "block.def")])
    assert result.returncode != 0
    assert "listed nets not in" in result.stderr
