# ============================================================================
# model.py  -  coupled VDD and VSS model of one level
# ============================================================================
"""Both rails of one level as one linear system for the transient: the
conductance of each network, the cells' supply capacitance between their VDD
and VSS pins, and the node of every instance pin."""

import csv
import os
import subprocess
import sys
from pathlib import Path

import numpy as np
import scipy.sparse as sparse
import scipy.sparse.linalg as linalg

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "checks"))
sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_support import CannotRun, need_file  # noqa: E402
from network import read_deck  # noqa: E402

RAILS = ("VDD", "VSS")


# ============================================================================
# Capacitance table
# ============================================================================
def capacitance_table(path, corner="slow"):
    """Supply capacitance in F of each master at the corner."""
    path = need_file(path, "supply capacitance table")
    with open(path, newline="") as stream:
        rows = list(csv.DictReader(line for line in stream if not line.startswith("#")))
    table = {row["cell"]: float(row["c_mean_ff"]) * 1e-15 for row in rows if row["corner"] == corner}
    if not table:
        raise CannotRun(f"{path} has no {corner} rows")
    return table


# ============================================================================
# Level model
# ============================================================================
class Level:
    """Unknowns are VDD's free nodes, then VSS's. Source nodes are fixed."""

    def __init__(self, name, networks, sources, dropped_pins=(), excluded=None):
        self.name = name
        self.networks = networks
        self.offset, self.free_index = {}, {}
        self.pins = {rail: {} for rail in RAILS}
        self.dropped = {rail: [] for rail in RAILS}
        total = 0
        for rail in RAILS:
            network = networks[rail]

            # Instance pins. Pins of an instance modelled apart (a partition
            # copy at the top) leave the system with their links.
            for instance, pin, node, current in network.sinks:
                if instance in dropped_pins:
                    self.dropped[rail].append(node)
                else:
                    self.pins[rail].setdefault(instance, []).append(node)

            if excluded and excluded.get(rail) is not None:
                self.dropped[rail] += [int(node) for node in excluded[rail]]
            fixed = np.zeros(network.size, dtype=bool)
            fixed[sources[rail]] = True
            fixed[self.dropped[rail]] = True
            index = np.full(network.size, -1, dtype=np.int64)
            index[~fixed] = np.arange(total, total + int((~fixed).sum()))
            self.free_index[rail] = index
            self.offset[rail] = total
            total += int((~fixed).sum())
        self.size = total
        self.sources = sources

        # Conductance
        blocks = []
        for rail in RAILS:
            network = networks[rail]
            keep = np.ones(len(network.conductance), dtype=bool)
            if self.dropped[rail]:
                gone = np.zeros(network.size, dtype=bool)
                gone[self.dropped[rail]] = True
                keep = ~(gone[network.first] | gone[network.second])
            first, second = network.first[keep], network.second[keep]
            g = network.conductance[keep]
            index = self.free_index[rail]
            a, b = index[first], index[second]
            rows, cols, values = [], [], []
            both = (a >= 0) & (b >= 0)
            rows += [a[both], b[both], a[both], b[both]]
            cols += [a[both], b[both], b[both], a[both]]
            values += [g[both], g[both], -g[both], -g[both]]
            for mine, other in ((a, b), (b, a)):
                alone = (mine >= 0) & (other < 0)
                rows.append(mine[alone])
                cols.append(mine[alone])
                values.append(g[alone])
            blocks.append((np.concatenate(rows), np.concatenate(cols), np.concatenate(values)))
        rows = np.concatenate([block[0] for block in blocks])
        cols = np.concatenate([block[1] for block in blocks])
        values = np.concatenate([block[2] for block in blocks])
        self.conductance = sparse.csc_matrix((values, (rows, cols)), shape=(self.size, self.size))
        self.dangling = self._dangling()

    def _dangling(self):
        """Unknowns with no conductance at all, such as a dropped star node."""
        diagonal = self.conductance.diagonal()
        return np.nonzero(diagonal <= 0)[0]

    def unknown(self, rail, node):
        return int(self.free_index[rail][node])

    def pin_unknowns(self, rail, instance):
        nodes = self.pins[rail].get(instance)
        if nodes is None:
            return None
        return [int(self.free_index[rail][node]) for node in nodes]

    def capacitance(self, farads_of):
        """Stamp of each instance's supply capacitance between its VDD and VSS
        pins. farads_of maps instance to farads; pins of several nodes share
        the capacitance evenly."""
        rows, cols, values = [], [], []
        missing = []
        for instance, farads in farads_of.items():
            if farads <= 0:
                continue
            vdd = self.pin_unknowns("VDD", instance)
            vss = self.pin_unknowns("VSS", instance)
            if vdd is None or vss is None:
                missing.append(instance)
                continue
            share = farads / (len(vdd) * len(vss))
            for a in vdd:
                for b in vss:
                    for row, col in ((a, a), (b, b), (a, b), (b, a)):
                        if row >= 0 and col >= 0:
                            rows.append(row)
                            cols.append(col)
                            values.append(share)
        if missing:
            raise CannotRun(f"{len(missing)} instances with capacitance have no pin on both rails "
                            f"({', '.join(missing[:3])})")
        return sparse.csc_matrix((values, (rows, cols)), shape=(self.size, self.size))

    def dc_drop(self, currents):
        """Static solution for a current vector (drawn from VDD, into VSS)."""
        solution = np.zeros(self.size)
        live = np.setdiff1d(np.arange(self.size), self.dangling)
        matrix = self.conductance[live][:, live].tocsc()
        solution[live] = linalg.splu(matrix, permc_spec="MMD_AT_PLUS_A").solve(currents[live])
        return solution


def load_level(name, decks, source_points, dropped_pins=()):
    """Both rails of a level from their decks. source_points maps rail to
    (layer, [(x, y), ...])."""
    networks, sources = {}, {}
    for rail in RAILS:
        network = read_deck(decks[rail])
        layer, points = source_points[rail]
        chosen = network.sources(layer, points)
        loose = network.unconnected(chosen)
        if len(loose):
            where = network.xy[loose[0]]
            raise CannotRun(f"{decks[rail]}: {len(loose)} nodes of {rail} are joined to no source, the first on "
                            f"{network.layers[loose[0]]} at ({where[0]:.2f}, {where[1]:.2f}) um; the grid is open")
        networks[rail], sources[rail] = network, chosen
    return Level(name, networks, sources, dropped_pins)


# ============================================================================
# Transient run
# ============================================================================
def write_csc(folder, stem, matrix, size):
    matrix = sparse.csc_matrix(matrix)
    matrix.sum_duplicates()
    if matrix.shape != (size, size):
        raise CannotRun(f"{stem} is {matrix.shape}, not {size} square")
    matrix.indptr.astype(np.int64).tofile(folder / f"{stem}.ptr")
    matrix.indices.astype(np.int64).tofile(folder / f"{stem}.idx")
    matrix.data.astype(np.float64).tofile(folder / f"{stem}.val")


def run_transient(binary, folder, level, capacitance, mean_current, steady_current, cells, scenarios,
                  step_s, steps, monitor=(), taps=(), threads=4, log=None, block=8):
    """Writes the system and scenarios, runs the solver, and reads back each
    scenario's results. cells is a list of (VDD unknown, VSS unknown); each
    scenario is a dict of pulses (unknown, start s, end s, charge C) and
    waves (unknown, current per step)."""
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    for stale in folder.glob("s*.*"):
        stale.unlink()
    size = level.size
    write_csc(folder, "g", level.conductance, size)
    write_csc(folder, "k", capacitance, size)
    np.asarray(mean_current, dtype=np.float64).tofile(folder / "i_mean")
    np.asarray(steady_current, dtype=np.float64).tofile(folder / "i_steady")
    cells = np.asarray(cells, dtype=np.int64).reshape(-1, 2)
    cells[:, 0].copy().tofile(folder / "cell_vdd")
    cells[:, 1].copy().tofile(folder / "cell_vss")
    np.asarray(monitor, dtype=np.int64).tofile(folder / "monitor")
    pointers, nodes, values = [0], [], []
    for tap in taps:
        for node, g in tap:
            nodes.append(node)
            values.append(g)
        pointers.append(len(nodes))
    np.asarray(pointers if taps else [], dtype=np.int64).tofile(folder / "tap.ptr")
    np.asarray(nodes, dtype=np.int64).tofile(folder / "tap.idx")
    np.asarray(values, dtype=np.float64).tofile(folder / "tap.val")
    for index, scenario in enumerate(scenarios):
        pulses = np.asarray(scenario.get("pulses", np.zeros((0, 4))), dtype=np.float64).reshape(-1, 4)
        if len(pulses) and ((pulses[:, 0] < 0).any() or (pulses[:, 0] >= size).any()):
            raise CannotRun(f"scenario {index} has a pulse off the network")
        pulses[:, 0].astype(np.int64).tofile(folder / f"s{index}.pulse_node")
        pulses[:, 1:3].astype(np.float64).tofile(folder / f"s{index}.pulse_time")
        pulses[:, 3].astype(np.float64).tofile(folder / f"s{index}.pulse_charge")
        wave_nodes = np.asarray(scenario.get("wave_nodes", []), dtype=np.int64)
        waves = np.asarray(scenario.get("waves", np.zeros((0, steps))), dtype=np.float32).reshape(-1, steps)
        if len(wave_nodes) != len(waves):
            raise CannotRun(f"scenario {index} has {len(wave_nodes)} wave nodes and {len(waves)} waves")
        wave_nodes.tofile(folder / f"s{index}.wave_node")
        waves.tofile(folder / f"s{index}.wave")
    (folder / "manifest.txt").write_text(
        f"unknowns {size}\ncells {len(cells)}\nsteps {steps}\nstep_s {step_s:.6e}\nscenarios {len(scenarios)}\n"
        f"block {block}\n")

    result = subprocess.run([str(binary), str(folder), str(threads)], capture_output=True, text=True,
                            env=dict(os.environ, OMP_NUM_THREADS=str(threads)))
    if log:
        Path(log).write_text(result.stdout + result.stderr)
    if result.returncode != 0 or "TRANSIENT DONE" not in result.stdout:
        raise CannotRun(f"the transient solver failed in {folder}: {(result.stderr or result.stdout).strip()[-400:]}")

    outputs = []
    for index in range(len(scenarios)):
        stem = folder / f"s{index}"
        outputs.append({
            "cell_max": np.fromfile(f"{stem}.cell_max.f32", dtype=np.float32),
            "cell_time": np.fromfile(f"{stem}.cell_time.f32", dtype=np.float32),
            "worst": np.fromfile(f"{stem}.worst.f32", dtype=np.float32),
            "worst_cell": np.fromfile(f"{stem}.worst_cell.i32", dtype=np.int32),
            "worst_vdd": np.fromfile(f"{stem}.worst_vdd.f32", dtype=np.float32),
            "monitor": np.fromfile(f"{stem}.monitor.f32", dtype=np.float32).reshape(steps, -1),
            "tap": np.fromfile(f"{stem}.tap.f32", dtype=np.float32).reshape(steps, -1),
        })
    start = np.fromfile(folder / "u_start.f64", dtype=np.float64)
    return outputs, start
