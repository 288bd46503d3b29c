#!/usr/bin/env python3
# ============================================================================
# network.py  -  supply network from an extracted SPICE deck
# ============================================================================
"""Reads the deck that extract.tcl writes for one supply net, checks it, and
keeps it as arrays: nodes with layer and place, conductances, the instance
pins hung on the network, and the source nodes."""

import re
import sys
from pathlib import Path

import numpy as np
import scipy.sparse as sparse
from scipy.sparse.csgraph import connected_components

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "checks"))
from check_support import CannotRun, need_file  # noqa: E402

NODE = re.compile(r"^(ITermNode|BPinNode|Node)_(\w+?)_(-?\d+)_(-?\d+)$")
PIN_LINK_OHMS = 1e-3

# The extractor merges cells' Metal1 supply pins with the rail and cuts the
# result into upright strips. Where two pins' edges lie a few nanometres
# apart, a strip is that narrow and its resistance is taken along its height
# (up to 47 ohm on release 1.3's decap pins). With SHORT_STRIPS set, such
# strips (Metal1, under 50 nm wide, over 1 ohm) take the pin links' 1 mOhm,
# for a sensitivity run.
SHORT_STRIPS = False


class Network:
    """One supply net. Instance pins hang on the network by the deck's
    1 mOhm links; those links are kept apart, so that a pin node can be
    folded into the node it hangs on."""

    def __init__(self, names, layers, xy, pin_node, source_node, first, second, conductance, sinks, units):
        self.names = names
        self.layers = layers
        self.xy = xy
        self.is_pin = pin_node
        self.is_source = source_node
        self.first = first
        self.second = second
        self.conductance = conductance
        self.sinks = sinks
        self.units = units

    @property
    def size(self):
        return len(self.names)

    def matrix(self):
        first, second, g = self.first, self.second, self.conductance
        rows = np.concatenate([first, second, first, second])
        cols = np.concatenate([first, second, second, first])
        values = np.concatenate([g, g, -g, -g])
        return sparse.csr_matrix((values, (rows, cols)), shape=(self.size, self.size))

    def nodes_on(self, layer):
        index = np.nonzero((self.layers == layer) & ~self.is_pin & ~self.is_source)[0]
        if not len(index):
            raise CannotRun(f"the network has no node on {layer}")
        return index

    def sources(self, layer, points, limit_um=0.01, reach_um=10.0):
        """The deck's source node at each point, which the extraction made
        from the pin box there."""
        index = np.nonzero(self.is_source & (self.layers == layer))[0]
        if not len(index):
            raise CannotRun(f"the network has no source node on {layer}")
        chosen = []
        for x, y in points:
            distance = np.hypot(self.xy[index, 0] - x, self.xy[index, 1] - y)
            best = int(np.argmin(distance))
            if distance[best] > limit_um:
                raise CannotRun(f"no source node at ({x:.2f}, {y:.2f}) um on {layer}; the strap may not reach it")
            chosen.append(int(index[best]))
        if len(set(chosen)) != len(chosen):
            raise CannotRun("two source points share one node")

        # Each source must land on its layer's wire: a tap whose strap end
        # was cut leaves the extractor joining it to some node far away.
        for node, (x, y) in zip(chosen, points):
            links = np.concatenate([self.second[self.first == node], self.first[self.second == node]])
            near = [other for other in links if self.layers[other] == layer
                    and np.hypot(*(self.xy[other] - self.xy[node])) <= reach_um]
            if not near:
                raise CannotRun(f"the source at ({x:.2f}, {y:.2f}) um joins no {layer} wire within {reach_um} um; "
                                f"the tap is cut")
        return np.array(chosen)

    def nearest(self, layer, points, limit_um=None):
        """Index of the node of the layer nearest each point (um)."""
        index = self.nodes_on(layer)
        place = self.xy[index]
        chosen = []
        for x, y in points:
            distance = np.hypot(place[:, 0] - x, place[:, 1] - y)
            best = int(np.argmin(distance))
            if limit_um is not None and distance[best] > limit_um:
                raise CannotRun(f"no {layer} node within {limit_um} um of ({x:.2f}, {y:.2f}); the nearest is "
                                f"{distance[best]:.2f} um away")
            chosen.append(int(index[best]))
        return np.array(chosen)

    def unconnected(self, sources):
        """Nodes that no path joins to a source."""
        count, label = connected_components(self.matrix(), directed=False)
        fed = np.zeros(count, dtype=bool)
        fed[label[sources]] = True
        return np.nonzero(~fed[label])[0]


def read_deck(path):
    """Network of one deck. Fails on any line it cannot read."""
    path = need_file(path, "supply network deck")
    index, names, first, second, resistance = {}, [], [], [], []
    sinks, pending = [], None

    def node(name):
        found = index.get(name)
        if found is None:
            found = index[name] = len(names)
            names.append(name)
        return found

    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line[0] == "R":
                words = line.split()
                if len(words) != 4 or not words[3].startswith("R="):
                    raise CannotRun(f"{path}:{number}: unreadable resistor")
                first.append(node(words[1]))
                second.append(node(words[2]))
                resistance.append(float(words[3][2:]))
            elif line.startswith("* Sink for "):
                pending = line[len("* Sink for "):].strip()
            elif line[0] == "I":
                words = line.split()
                if pending is None or len(words) != 5 or words[2] != "0" or words[3] != "DC":
                    raise CannotRun(f"{path}:{number}: unreadable sink")
                instance, _, pin = pending.rpartition("/")
                sinks.append((instance.replace("\\", ""), pin, node(words[1]), float(words[4])))
                pending = None
            elif line[0] == "V":
                continue
            elif line.startswith("*") or line.startswith(".") or not line.strip():
                continue
            else:
                raise CannotRun(f"{path}:{number}: unreadable line '{line.strip()[:60]}'")
    if not resistance:
        raise CannotRun(f"{path} holds no resistor")

    resistance = np.array(resistance)
    if (resistance <= 0).any():
        raise CannotRun(f"{path} holds a resistor of {resistance.min():g} ohm")
    shorted = 0
    layers, xy = [], np.zeros((len(names), 2))
    pin_node, source_node = np.zeros(len(names), dtype=bool), np.zeros(len(names), dtype=bool)
    for number, name in enumerate(names):
        found = NODE.match(name)
        if not found:
            raise CannotRun(f"{path}: unreadable node name {name}")
        layers.append(found.group(2))
        xy[number] = (int(found.group(3)), int(found.group(4)))
        pin_node[number] = found.group(1) == "ITermNode"
        source_node[number] = found.group(1) == "BPinNode"
    first, second, xy = np.array(first), np.array(second), xy / 1000.0
    if SHORT_STRIPS:
        layers_array = np.array(layers)
        strip = ((layers_array[first] == "Metal1") & (layers_array[second] == "Metal1")
                 & (np.abs(xy[first, 0] - xy[second, 0]) < 0.05) & (np.abs(xy[first, 1] - xy[second, 1]) > 0.3)
                 & (resistance > 1.0))
        resistance = np.where(strip, PIN_LINK_OHMS, resistance)
        shorted = int(strip.sum())
    network = Network(np.array(names), np.array(layers), xy, pin_node, source_node, first, second,
                      1.0 / resistance, sinks, 1000)
    network.shorted = shorted
    return network


def lef_resistances(path):
    """Sheet resistance of each routing layer and resistance of one cut of
    each cut layer, from the technology LEF's own text."""
    text = need_file(path, "technology LEF").read_text()
    values = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.M | re.S):
        kind = re.search(r"^\s*TYPE\s+(\w+)\s*;", body, re.M)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        found = re.search(r"^\s*RESISTANCE\s+(?:RPERSQ\s+)?([\d.eE+-]+)\s*;", body, re.M)
        if not found:
            raise CannotRun(f"{path}: layer {name} has no RESISTANCE")
        values[name] = float(found.group(1))
    if not values:
        raise CannotRun(f"{path} gives no layer resistance")
    return values


def check_resistances(log_text, lef_path):
    """The extraction printed the resistances it used; each must be the LEF's."""
    used = {words[2]: float(words[4]) for words in (line.split() for line in log_text.splitlines())
            if len(words) == 5 and words[:2] == ["GRID", "LAYER"]}
    expected = lef_resistances(lef_path)
    if not used:
        raise CannotRun("the extraction log lists no layer resistance")
    for name, value in expected.items():
        if name not in used:
            raise CannotRun(f"the extraction did not list layer {name}")
        if abs(used[name] - value) > 1e-6 * max(value, 1e-9):
            raise CannotRun(f"layer {name} was extracted at {used[name]:g} ohm, the technology LEF gives {value:g}")
    return expected


def split_at(network, layer, x, y, tolerance_um=0.01, reach_um=30.0):
    """Node at (x, y) um on a wire of the layer, made by splitting the
    resistor that passes there in proportion to length. An existing node
    there is returned as it is. Past a wire's last node the nearest node of
    the layer within reach_um stands in, since a strap's free end carries no
    current."""
    on_layer = (network.layers == layer) & ~network.is_pin & ~network.is_source
    here = np.nonzero(on_layer & (np.abs(network.xy[:, 0] - x) < tolerance_um)
                      & (np.abs(network.xy[:, 1] - y) < tolerance_um))[0]
    if len(here):
        return int(here[0])
    a, b = network.first, network.second
    both = on_layer[a] & on_layer[b]
    xa, ya, xb, yb = network.xy[a, 0], network.xy[a, 1], network.xy[b, 0], network.xy[b, 1]
    upright = both & (np.abs(xa - x) < tolerance_um) & (np.abs(xb - x) < tolerance_um) & \
        (np.minimum(ya, yb) < y) & (np.maximum(ya, yb) > y)
    level = both & (np.abs(ya - y) < tolerance_um) & (np.abs(yb - y) < tolerance_um) & \
        (np.minimum(xa, xb) < x) & (np.maximum(xa, xb) > x)
    found = np.nonzero(upright | level)[0]
    if not len(found):
        candidates = np.nonzero(on_layer)[0]
        distance = np.hypot(network.xy[candidates, 0] - x, network.xy[candidates, 1] - y)
        best = int(np.argmin(distance))
        if distance[best] > reach_um:
            raise CannotRun(f"no {layer} wire passes through ({x:.3f}, {y:.3f}) um, and no node lies within "
                            f"{reach_um} um")
        return int(candidates[best])
    k = int(found[0])
    length = np.hypot(xb[k] - xa[k], yb[k] - ya[k])
    share = np.hypot(x - xa[k], y - ya[k]) / length
    resistance = 1.0 / network.conductance[k]
    node = network.size
    network.names = np.append(network.names, f"Node_{layer}_{round(x * 1000)}_{round(y * 1000)}")
    network.layers = np.append(network.layers, layer)
    network.xy = np.vstack([network.xy, [x, y]])
    network.is_pin = np.append(network.is_pin, False)
    network.is_source = np.append(network.is_source, False)
    second = int(network.second[k])
    network.second[k] = node
    network.conductance[k] = 1.0 / (resistance * share)
    network.first = np.append(network.first, node)
    network.second = np.append(network.second, second)
    network.conductance = np.append(network.conductance, 1.0 / (resistance * (1.0 - share)))
    return node


def combine(parts):
    """One network of several. Each part is (network, prefix, place), where
    place maps an (n, 2) array of um to the combined frame and prefix goes
    ahead of node and instance names."""
    from dataclasses import dataclass  # noqa: F401
    names, layers, xy, pins, sources = [], [], [], [], []
    first, second, conductance, sinks = [], [], [], []
    offset = 0
    for network, prefix, place in parts:
        names.append(np.array([prefix + name for name in network.names]) if prefix else network.names)
        layers.append(network.layers)
        xy.append(place(network.xy) if place else network.xy)
        pins.append(network.is_pin)
        sources.append(network.is_source)
        first.append(network.first + offset)
        second.append(network.second + offset)
        conductance.append(network.conductance)
        head = prefix.rstrip(":") + "/" if prefix else ""
        sinks += [(head + instance, pin, node + offset, current) for instance, pin, node, current in network.sinks]
        offset += network.size
    return Network(np.concatenate(names), np.concatenate(layers), np.vstack(xy), np.concatenate(pins),
                   np.concatenate(sources), np.concatenate(first), np.concatenate(second),
                   np.concatenate(conductance), sinks, 1000)


def link(network, a, b, ohms=PIN_LINK_OHMS):
    network.first = np.append(network.first, a)
    network.second = np.append(network.second, b)
    network.conductance = np.append(network.conductance, 1.0 / ohms)


def remove_links(network, mask):
    network.first = network.first[~mask]
    network.second = network.second[~mask]
    network.conductance = network.conductance[~mask]
