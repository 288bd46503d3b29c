# ============================================================================
# test_grid.py  -  supply network, model and transient solver
# ============================================================================

import shutil
import subprocess
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts" / "grid_droop"))
sys.path.insert(0, str(ROOT / "checks"))
from check_support import CannotRun  # noqa: E402
from model import load_level, run_transient  # noqa: E402
from network import read_deck, split_at  # noqa: E402


# ----------------------------------------------------------------------------
# Small grids in the extractor's deck format
# ----------------------------------------------------------------------------
def rail_deck(path, net, y_nm, cells, source_x_nm=(0,), open_at=None, resistance=0.5):
    """A Metal1 rail of 11 nodes 10 um apart under a TopMetal1 strap that a
    source feeds at each given x. Cells hang on nodes 3 to 7."""
    lines = [f"* Netlist for {net} on default", "", "* Resistive network"]
    count = 0
    for k in range(10):
        if open_at == k:
            continue
        lines.append(f"R{count} Node_Metal1_{k * 10000}_{y_nm} Node_Metal1_{(k + 1) * 10000}_{y_nm} R={resistance:e}")
        count += 1
    for x in source_x_nm:
        lines.append(f"R{count} Node_Metal1_{x}_{y_nm} Node_TopMetal1_{x}_{y_nm} R=2.0")
        lines.append(f"R{count + 1} Node_TopMetal1_{x}_{y_nm} BPinNode_TopMetal1_{x}_{y_nm} R=1.000000e-03")
        count += 2
    for name, k in cells:
        lines.append(f"R{count} Node_Metal1_{k * 10000}_{y_nm} ITermNode_Metal1_{k * 10000 + 100}_{y_nm} R=1.000000e-03")
        count += 1
    lines += ["", "* Sinks"]
    for index, (name, k) in enumerate(cells):
        lines += [f"* Sink for {name}/{net}", f"I{index} ITermNode_Metal1_{k * 10000 + 100}_{y_nm} 0 DC 1.000e-03"]
    lines += [".OPTION NUMDGT=6", ".OP", ".END"]
    path.write_text("\n".join(lines) + "\n")
    return path


CELLS = [("logic", 5), ("decap_a", 4), ("decap_b", 6)]


def two_rails(tmp_path, **options):
    decks = {"VDD": rail_deck(tmp_path / "VDD.sp", "VDD", 0, CELLS, **options),
             "VSS": rail_deck(tmp_path / "VSS.sp", "VSS", 3780, CELLS, **options)}
    points = {"VDD": ("TopMetal1", [(0.0, 0.0)]), "VSS": ("TopMetal1", [(0.0, 3.78)])}
    return decks, points


@pytest.fixture(scope="module")
def solver(tmp_path_factory):
    if not shutil.which("g++"):
        pytest.fail("g++ is needed to build the transient solver")
    binary = tmp_path_factory.mktemp("bin") / "transient"
    result = subprocess.run(["g++", "-O2", "-DNDEBUG", "-fopenmp", "-std=c++17", "-I/usr/include/eigen3", "-o",
                             str(binary), str(ROOT / "scripts" / "grid_droop" / "transient.cpp")],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stderr[-500:]
    return binary


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------
def test_deck_reads_and_solves_statically(tmp_path):
    decks, points = two_rails(tmp_path)
    level = load_level("rail", decks, points)
    assert level.size == 2 * (11 + 1 + 3)
    currents = np.zeros(level.size)
    for rail in ("VDD", "VSS"):
        for _, _, node, current in level.networks[rail].sinks:
            currents[level.unknown(rail, node)] += current
    drop = level.dc_drop(currents)
    pin = level.pin_unknowns("VDD", "logic")[0]
    # 3 mA through the feed and the first four segments, then 2 mA and 1 mA
    expected = 3e-3 * (2.0 + 1e-3 + 4 * 0.5) + 2e-3 * 0.5 + 1e-3 * 1e-3
    assert drop[pin] == pytest.approx(expected, rel=1e-6)


def test_unreadable_line_fails(tmp_path):
    deck = rail_deck(tmp_path / "VDD.sp", "VDD", 0, CELLS)
    deck.write_text(deck.read_text().replace("* Sinks", "Q1 bogus line"))
    with pytest.raises(CannotRun, match="unreadable line"):
        read_deck(deck)


def test_open_rail_is_reported_not_solved(tmp_path):
    decks, points = two_rails(tmp_path, open_at=2)
    with pytest.raises(CannotRun, match="joined to no source"):
        load_level("rail", decks, points)


def test_cut_tap_is_reported(tmp_path):
    decks, points = two_rails(tmp_path)
    points["VDD"] = ("TopMetal1", [(0.0, 0.0), (100.0, 0.0)])
    with pytest.raises(CannotRun, match="no source node"):
        load_level("rail", decks, points)


def test_split_keeps_resistance(tmp_path):
    network = read_deck(rail_deck(tmp_path / "VDD.sp", "VDD", 0, CELLS))
    before = 1.0 / network.conductance[(network.layers[network.first] == "Metal1")
                                       & (network.layers[network.second] == "Metal1")].sum()
    node = split_at(network, "Metal1", 12.5, 0.0)
    around = (network.first == node) | (network.second == node)
    assert sorted(1.0 / network.conductance[around]) == pytest.approx([0.125, 0.375])
    assert before > 0


# ----------------------------------------------------------------------------
# Transient
# ----------------------------------------------------------------------------
def figure(tmp_path, solver, decap_farads, step_s=10e-12, steps=400):
    decks, points = two_rails(tmp_path)
    level = load_level("rail", decks, points)
    farads = {"logic": 5e-15, "decap_a": decap_farads, "decap_b": decap_farads}
    cells = [(level.pin_unknowns("VDD", name)[0], level.pin_unknowns("VSS", name)[0]) for name, _ in CELLS]
    vdd, vss = cells[0]
    pulses = np.array([(vdd, 1e-9, 1.2e-9, 2e-13), (vss, 1e-9, 1.2e-9, 2e-13)])
    results, _ = run_transient(solver, tmp_path / f"run_{decap_farads:g}_{step_s:g}", level,
                               level.capacitance(farads), np.zeros(level.size), np.zeros(level.size), cells,
                               [{"pulses": pulses}], step_s, steps, threads=1)
    return level, results[0]


def test_solver_matches_backward_euler(tmp_path, solver):
    level, result = figure(tmp_path, solver, 50e-12)
    decks, points = two_rails(tmp_path)
    farads = {"logic": 5e-15, "decap_a": 50e-12, "decap_b": 50e-12}
    g = level.conductance.toarray()
    k = level.capacitance(farads).toarray()
    step = 10e-12
    vdd, vss = level.pin_unknowns("VDD", "logic")[0], level.pin_unknowns("VSS", "logic")[0]
    state = np.zeros(level.size)
    worst = 0.0
    for n in range(400):
        current = np.zeros(level.size)
        start, end = n * step, (n + 1) * step
        overlap = max(0.0, min(end, 1.2e-9) - max(start, 1e-9))
        current[[vdd, vss]] = 2e-13 * overlap / 0.2e-9 / step
        state = np.linalg.solve(g + k / step, k @ state / step + current)
        worst = max(worst, state[vdd] + state[vss])
    assert result["cell_max"][0] == pytest.approx(worst, rel=1e-6)


def test_removed_decap_raises_the_figure(tmp_path, solver):
    _, kept = figure(tmp_path, solver, 50e-12)
    _, removed = figure(tmp_path, solver, 0.0)
    assert removed["cell_max"][0] > 1.5 * kept["cell_max"][0]
