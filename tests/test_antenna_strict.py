# ============================================================================
# test_antenna_strict.py  -  stricter antenna deck and its report
# ============================================================================

import json
import sys

from check_tools import run_check

# ----------------------------------------------------------------------------
# Kit deck
# ----------------------------------------------------------------------------
KIT_DECK = """\
def get_drc_values(logger)
  script_dir = File.expand_path(File.dirname(__FILE__))
end
layers.each do |layer, ratio_name, var|
  antenna_ratios[ratio_name] = evaluate_nets(
    gate,
    { var => eval(layer.to_s) },
    "put('#{ratio_name}', area(#{var}) / area)"
  )
end
diode_presence = evaluate_nets(gate, { 'd' => diode }, "put('has_diode', area(d) > 0.16 ? 1 : 0)")
ar_all_layers.forget
"""


def kit(folder, text=KIT_DECK):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "antenna.drc").write_text(text)
    return folder


# ----------------------------------------------------------------------------
# Report database
# ----------------------------------------------------------------------------
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
LIMITS = {"Ant.a": "200.0", "Ant.c": "20.0", "Ant.g": "0.16"}
for metal in METALS:
    LIMITS[f"Ant.b_{metal}"], LIMITS[f"Ant.e_{metal}"] = "200.0.", "20000.0."
for via in VIAS:
    LIMITS[f"Ant.d_{via}"], LIMITS[f"Ant.f_{via}"] = "20.0.", "500."


def category(name):
    limit = LIMITS.get(name)
    text = f"7.1 {name}: limit = {limit}" if limit else f"{name} text"
    return f"<category><name>{name}</name><description>{text}</description><categories></categories></category>"


def item(rule, cell, box, values):
    x1, y1, x2, y2 = box
    tagged = "".join(f"<value>[#{tag}] float: {value}</value>" for tag, value in values.items())
    return (f"<item><tags/><category>'{rule}'</category><cell>{cell}</cell><visited>false</visited>"
            f"<multiplicity>1</multiplicity><values><value>polygon: ({x1},{y1};{x1},{y2};{x2},{y2};{x2},{y1})"
            f"</value>{tagged}</values></item>")


def report(path, items=(), drop=(), cells=""):
    names = [name for name in list(LIMITS) + ["Ant.h", "Ant.i", "Watch"] if name not in drop]
    path.write_text(
        '<?xml version="1.0" encoding="utf-8"?>\n<report-database><top-cell>corr_top</top-cell>'
        f"<categories>{''.join(category(name) for name in names)}</categories>"
        f"<cells>{cells}</cells><items>{''.join(items)}</items></report-database>\n")
    return path


PART_CELL = ("<cell><name>corr_part</name><variant>1</variant><references>"
             "<ref><parent>corr_top</parent><trans>r0 *1 100,200</trans></ref></references></cell>")
QUIET = item("Watch", "corr_top", (10, 10, 10.5, 10.5), {"m1_ratio": 40.0, "sum_m1_tm2": 150.0, "sum_v1_tv2": 2.0})
OVER_M3 = {"m1_ratio": 20.0, "m2_ratio": 60.0, "m3_ratio": 140.0, "sum_m1_m3": 220.0, "has_diode": 0.0}


def run(tmp_path, *arguments, deck=KIT_DECK):
    return run_check("antenna_strict.py", "--top", "corr_top", "--work", tmp_path / "work",
                     "--kit-decks", kit(tmp_path / "kit", deck), *arguments)


# ============================================================================
# Deck derivation
# ============================================================================
def test_derived_deck_counts_diodes_per_layer(tmp_path):
    result = run(tmp_path, "--report", report(tmp_path / "clean.lyrdb", [QUIET]))
    deck = (tmp_path / "work" / "antenna_strict.drc").read_text()
    assert "put('has_diode', 0)" in deck
    assert '{ "d" => diode, var => eval(layer.to_s) }' in deck
    assert "area(d) > 0.16 ? 0 : area(#{var}) / area" in deck
    assert f"script_dir = '{tmp_path / 'kit'}'" in deck
    assert deck.index(".output('Watch'") < deck.index("ar_all_layers.forget")
    assert result.returncode == 0, result.stdout


def test_changed_kit_deck_stops_the_check(tmp_path):
    result = run(tmp_path, "--report", report(tmp_path / "clean.lyrdb", [QUIET]),
                 deck=KIT_DECK.replace("area(d) > 0.16 ? 1 : 0", "area(d) > 0.2 ? 1 : 0"))
    assert result.returncode == 2, result.stdout
    assert "the kit's antenna deck changed: edit 'no diode flag' matched 0 times" in result.stdout


# ============================================================================
# Verdicts
# ============================================================================
def test_clean_report_passes_with_worst_ratio(tmp_path):
    result = run(tmp_path, "--report", report(tmp_path / "clean.lyrdb", [QUIET]))
    assert result.returncode == 0, result.stdout
    assert "FIGURE antenna_markers 0" in result.stdout
    assert "FIGURE antenna_worst_metal_ratio 150" in result.stdout
    assert "antenna_strict: PASS" in result.stdout


def test_marker_fails_and_is_listed(tmp_path):
    items = [QUIET, item("Ant.b_Metal3", "corr_top", (300, 400, 300.5, 400.5), OVER_M3)]
    result = run(tmp_path, "--report", report(tmp_path / "over.lyrdb", items))
    assert result.returncode == 1, result.stdout
    assert "FIGURE antenna_markers 1" in result.stdout
    assert "FIGURE antenna_worst_metal_ratio 220" in result.stdout
    assert "ratio 220.0 (limit 200), over from Metal3, most area on Metal3" in result.stdout
    assert "antenna_strict: FAIL (markers)" in result.stdout


def test_geometry_rule_marker_fails(tmp_path):
    items = [QUIET, item("Ant.g", "corr_top", (5, 5, 5.2, 5.2), {})]
    result = run(tmp_path, "--report", report(tmp_path / "small_diode.lyrdb", items))
    assert result.returncode == 1, result.stdout
    assert "Ant.g: ratio n/a" in result.stdout


def test_missing_report_stops_the_check(tmp_path):
    result = run(tmp_path, "--report", tmp_path / "none.lyrdb")
    assert result.returncode == 2
    assert "missing" in result.stdout


def test_cut_report_stops_the_check(tmp_path):
    path = report(tmp_path / "cut.lyrdb", [QUIET])
    path.write_text(path.read_text()[:-80])
    result = run(tmp_path, "--report", path)
    assert result.returncode == 2
    assert "is not readable" in result.stdout


def test_report_without_a_rule_stops_the_check(tmp_path):
    result = run(tmp_path, "--report", report(tmp_path / "short.lyrdb", [QUIET], drop=("Ant.i",)))
    assert result.returncode == 2
    assert "lacks the categories Ant.i" in result.stdout


def test_unknown_value_stops_the_check(tmp_path):
    broken = QUIET.replace("polygon: (", "polygon: (7;")
    result = run(tmp_path, "--report", report(tmp_path / "odd.lyrdb", [broken]))
    assert result.returncode == 2
    assert "cannot run" in result.stdout


# ============================================================================
# Deck runs
# ============================================================================
def fake_klayout(tmp_path, body):
    script = tmp_path / "fake_klayout.py"
    script.write_text("import sys\nargs = dict(a.split('=', 1) for a in sys.argv if '=' in a)\n" + body)
    return f"{sys.executable} {script}"


def gds(tmp_path):
    path = tmp_path / "corr_top.gds"
    path.write_bytes(b"\x00\x06\x00\x02\x02\x58")
    return path


def test_failing_deck_run_stops_the_check(tmp_path):
    result = run(tmp_path, "--gds", gds(tmp_path), "--klayout", fake_klayout(tmp_path, "sys.exit(1)\n"))
    assert result.returncode == 2
    assert "exited 1" in result.stdout


def test_deck_run_that_stops_early_stops_the_check(tmp_path):
    body = "open(args['report'], 'w').write('<report-database/>')\n"
    result = run(tmp_path, "--gds", gds(tmp_path), "--klayout", fake_klayout(tmp_path, body))
    assert result.returncode == 2
    assert "stopped before the end" in result.stdout


def test_deck_error_after_the_script_stops_the_check(tmp_path):
    source = report(tmp_path / "made.lyrdb", [QUIET])
    body = (f"import shutil\nshutil.copy({str(source)!r}, args['report'])\nprint('CHECK SCRIPT DONE')\n"
            "print('ERROR: RuntimeError: Unable to open file')\n")
    result = run(tmp_path, "--gds", gds(tmp_path), "--klayout", fake_klayout(tmp_path, body))
    assert result.returncode == 2
    assert "ERROR: RuntimeError: Unable to open file" in result.stdout


def test_deck_run_reads_its_own_report(tmp_path):
    source = report(tmp_path / "made.lyrdb", [QUIET])
    body = f"import shutil\nshutil.copy({str(source)!r}, args['report'])\nprint('CHECK SCRIPT DONE')\n"
    result = run(tmp_path, "--gds", gds(tmp_path), "--klayout", fake_klayout(tmp_path, body), "--threads", "2")
    assert result.returncode == 0, result.stdout


# ============================================================================
# Gates and partition pins
# ============================================================================
LEF = """\
MACRO sg13g2_buf_1
  SIZE 2.0 BY 3.78 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN X
    DIRECTION OUTPUT ;
  END X
END sg13g2_buf_1
MACRO sg13g2_fill_1
  SIZE 0.48 BY 3.78 ;
END sg13g2_fill_1
MACRO corr_part
  SIZE 1000.0 BY 500.0 ;
  PIN result[0]
    DIRECTION OUTPUT ;
  END result[0]
  PIN sample[0]
    DIRECTION INPUT ;
  END sample[0]
END corr_part
"""


def def_file(path, design, components, nets, pins=""):
    rows = "".join(f"- {name} {master} + PLACED ( {x} {y} ) {orient} ;\n" for name, master, x, y, orient in components)
    links = "".join(f"- {name} {' '.join(f'( {a} {b} )' for a, b in ends)} + USE SIGNAL ;\n" for name, ends in nets)
    path.write_text(f"VERSION 5.8 ;\nDESIGN {design} ;\nUNITS DISTANCE MICRONS 1000 ;\n{pins}"
                    f"COMPONENTS {len(components)} ;\n{rows}END COMPONENTS\nNETS {len(nets)} ;\n{links}END NETS\n"
                    "END DESIGN\n")
    return path


def layout(tmp_path):
    lef = tmp_path / "cells.lef"
    lef.write_text(LEF)
    top = def_file(tmp_path / "top.def", "corr_top",
                   [("u_part1", "corr_part", 100000, 200000, "FS"), ("u_load", "sg13g2_buf_1", 2000000, 100000, "N"),
                    ("u_fill", "sg13g2_fill_1", 2100000, 100000, "N")],
                   [("result0", [("u_part1", "result[0]"), ("u_load", "A")]), ("sample0", [("u_part1", "sample[0]")])])
    part = def_file(tmp_path / "part.def", "corr_part",
                    [("u_in", "sg13g2_buf_1", 50000, 100000, "N")],
                    [("sample[0]", [("PIN", "sample[0]"), ("u_in", "A")])])
    return ["--def", top, "--block", f"corr_part={part}", "--lef", lef]


def test_gates_are_named_with_their_partition_pins(tmp_path):
    # u_part1 is placed FS at (100, 200), so the partition's (51.25, 102) lies at (151.25, 598) in the top.
    items = [item("Watch", "corr_top", (2000.5, 101.0, 2001.0, 101.5), dict(OVER_M3, sum_m1_tm2=220.0)),
             item("Ant.b_Metal3", "corr_top", (2000.5, 101.0, 2001.0, 101.5), OVER_M3),
             item("Ant.b_Metal2", "corr_part:1", (51.0, 101.5, 51.5, 102.5),
                  {"m1_ratio": 30.0, "m2_ratio": 190.0, "sum_m1_m2": 220.0})]
    cells = PART_CELL.replace("r0 *1 100,200", "m0 *1 100,700")
    out = tmp_path / "markers.json"
    result = run(tmp_path, "--report", report(tmp_path / "two.lyrdb", items, cells=cells), *layout(tmp_path),
                 "--json", out)
    assert result.returncode == 1, result.stdout
    assert "u_load (sg13g2_buf_1); pins u_part1/result[0] (output)" in result.stdout
    assert "u_part1/u_in (sg13g2_buf_1); pins u_part1/sample[0] (input)" in result.stdout
    assert "PIN       u_part1/sample[0] (input): 1 gates over, worst ratio 220.0, over from Metal2" in result.stdout
    rows = json.loads(out.read_text())["markers"]
    assert [row["first_layer"] for row in rows] == ["Metal2", "Metal3"]
    assert "NEAR      ratio 220.0, most area on Metal3; u_load (sg13g2_buf_1)" in result.stdout


def test_layout_that_is_not_the_gds_stops_the_check(tmp_path):
    items = [item("Ant.b_Metal3", "corr_top", (2100.1, 101.0, 2100.3, 101.5), OVER_M3)]
    result = run(tmp_path, "--report", report(tmp_path / "moved.lyrdb", items), *layout(tmp_path))
    assert result.returncode == 2, result.stdout
    assert "a gate lies in u_fill (sg13g2_fill_1), which has none" in result.stdout
