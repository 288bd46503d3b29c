#!/usr/bin/env python3
# ============================================================================
# fill.py  -  density fill of a level's GDS, in its own top cell
# ============================================================================
"""Add Activ and metal fill shapes to the top cell of a routed GDS.

The fill is drawn on the kit's filler datatype of each layer, as plain boxes
in the level's own top cell (no fill cell and no wrapper), so the layout
still holds the database's cells and wires one to one. The settings of a
level (tile sizes, spacing, keep-away distances, blocked macro outlines and
reserved channels) are read from a TOML file; flow/README.rst gives the rule
that each value serves.

Fillable area of a layer, in the top cell's coordinates:

    die outline, shrunk by the layer's edge margin
    minus every drawn, pin, slit and no-fill shape of the layer (flattened
          through every cell that is not a macro), grown by the keep-away
    minus the outlines of the macros that block the layer, grown likewise
    minus the reserved channels of the layer
    (Activ:) minus every instance outline, grown by the keep-away

Tiles of each pass are laid on a fixed grid from the die's lower left corner
and kept where they lie wholly in the fillable area; the next pass fills what
the earlier tiles and their spacing leave. All sizes are whole multiples of
the 5 nm grid, so every fill shape is on the manufacturing grid.
"""

import argparse
import fnmatch
import re
import multiprocessing
import sys
import time
import tomllib

import klayout.db as db

GRID = 0.005  # um, the kit's manufacturing grid


class FillError(Exception):
    """A fill that can't be made as set; it ends the run."""


def fail(message):
    raise FillError(message)


def on_grid(value, what):
    steps = round(value / GRID)
    if abs(steps * GRID - value) > 1e-9:
        fail(f"{what} = {value} um is not a multiple of {GRID} um")
    return value


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True, help="routed GDS without fill")
    parser.add_argument("--top", required=True, help="top cell name")
    parser.add_argument("--config", required=True, help="the level's fill settings (TOML)")
    parser.add_argument("--out", required=True, help="filled GDS")
    parser.add_argument("--report", required=True, help="fill summary, one line per layer")
    parser.add_argument("--jobs", type=int, default=1, help="layers filled side by side")
    parser.add_argument("--nets", help="nets kept further from (one name a line, from fill_nets.tcl)")
    parser.add_argument("--def", dest="def_file", help="routed DEF holding those nets' wires")
    parser.add_argument("--boxes", help="also list every metal fill tile (layer, box in um), "
                        "for the fill's timing estimate")
    return parser.parse_args()


class Level:
    """The layout, its top cell and the instances that count as macros."""

    def __init__(self, path, top_name, config):
        self.layout = db.Layout()
        self.layout.read(path)
        tops = [cell for cell in self.layout.top_cells() if cell.name == top_name]
        if len(tops) != 1:
            fail(f"top cell {top_name} not found once in {path}")
        self.top = tops[0]
        self.dbu = self.layout.dbu
        self.config = config
        self.die = self._die()
        self.macros = {}          # master pattern -> list of instance boxes (dbu)
        self.macro_cells = set()  # cell indices not flattened
        for pattern in config.get("macros", {}):
            self.macros[pattern] = []
        for inst in self.top.each_inst():
            name = inst.cell.name
            for pattern in self.macros:
                if fnmatch.fnmatch(name, pattern):
                    self.macros[pattern].append(inst.bbox())
                    self.macro_cells.add(inst.cell_index)
                    break
        for pattern, boxes in self.macros.items():
            if not boxes:
                fail(f"no instance of macro pattern {pattern} in {top_name}")

    def _die(self):
        """The die outline: the top cell's bounding box, which the router's
        die area sets (every cell, wire and pin lies on or inside it)."""
        box = self.top.bbox()
        if box.empty():
            fail("the top cell is empty")
        return box

    def um(self, value):
        return int(round(value / self.dbu))

    def flat(self, layer, datatype):
        """Shapes of one layer, flattened through every cell but the macros."""
        index = self.layout.find_layer(layer, datatype)
        if index is None:
            return db.Region()
        iterator = self.top.begin_shapes_rec(index)
        if self.macro_cells:
            iterator.unselect_cells(list(self.macro_cells))
        region = db.Region(iterator)
        region.merged_semantics = True
        return region

    def instance_outlines(self):
        """The outline of every instance of the top cell: cells and macros."""
        region = db.Region()
        for inst in self.top.each_inst():
            region.insert(inst.bbox())
        return region.merged()


ROUTING = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def net_wires(def_file, names, dbu):
    """Footprints of the named nets' wires by layer, from a routed DEF: each
    segment as its centre line, each patch and via as its point; the wire's
    half width is added where they are used."""
    wanted = set(names)
    found = set()
    wires = {layer: db.Region() for layer in ROUTING}
    scale = None
    section = False
    current = None
    layer = None
    point = None
    coordinate = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(def_file) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                scale = float(text.split()[3])
                continue
            if text.startswith("NETS "):
                section = True
                continue
            if text.startswith("END NETS"):
                break
            if not section:
                continue
            if text.startswith("- "):
                name = text.split()[1].replace("\\", "")
                current = name if name in wanted else None
                if current:
                    found.add(current)
                continue
            if current is None:
                continue
            words = text.replace("+ ROUTED", "NEW").replace("+ FIXED", "NEW").split()
            if not words or words[0] != "NEW" or len(words) < 2:
                continue
            layer = words[1]
            if layer not in wires:
                continue
            points = []
            for x_text, y_text in coordinate.findall(text):
                x = point[0] if x_text == "*" else float(x_text)
                y = point[1] if y_text == "*" else float(y_text)
                point = (x, y)
                points.append(point)
            if scale is None:
                fail(f"{def_file} has no UNITS line before its nets")
            factor = 1.0 / (scale * dbu)
            rect = re.search(r"RECT\s*\(\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*\)", text)
            if rect and points:
                x, y = points[0]
                dx1, dy1, dx2, dy2 = (float(v) for v in rect.groups())
                wires[layer].insert(db.Box(int((x + dx1) * factor), int((y + dy1) * factor),
                                           int((x + dx2) * factor), int((y + dy2) * factor)).enlarged(1, 1))
                continue
            if len(points) >= 2:
                for (x1, y1), (x2, y2) in zip(points, points[1:]):
                    wires[layer].insert(db.Box(int(min(x1, x2) * factor), int(min(y1, y2) * factor),
                                               int(max(x1, x2) * factor), int(max(y1, y2) * factor)).enlarged(1, 1))
            elif len(points) == 1:
                x, y = points[0]
                wires[layer].insert(db.Box(int(x * factor), int(y * factor), int(x * factor), int(y * factor)).enlarged(1, 1))
                if len(words) > 5 and layer != ROUTING[-1]:
                    # a via: its upper layer takes the point too
                    upper = ROUTING[ROUTING.index(layer) + 1]
                    wires[upper].insert(db.Box(int(x * factor), int(y * factor), int(x * factor), int(y * factor)).enlarged(1, 1))
    missing = wanted - found
    if missing:
        fail(f"{len(missing)} listed nets not in {def_file}, first {sorted(missing)[0]}")
    return wires


def place_tiles(level, area, width, height, space):
    """Tiles of one size wholly inside area, each polygon of it filled with
    its own best origin, and what is left once the tiles and their spacing
    are taken out."""
    layout = level.layout
    w, h = level.um(width), level.um(height)
    pitch_x, pitch_y = level.um(width + space), level.um(height + space)
    scratch_layer = layout.layer(255, 255)
    tile = layout.create_cell("FILL_TILE_SCRATCH")
    tile.shapes(scratch_layer).insert(db.Box(0, 0, w, h))
    host = layout.create_cell("FILL_HOST_SCRATCH")
    # The parts of filled polygons left over (beyond each tile's spacing),
    # and the polygons that took no tile at all, go to the next pass.
    remaining = db.Region()
    unfilled = db.Region()
    host.fill_region(area, tile.cell_index(), db.Box(0, 0, w, h),
                     db.Vector(pitch_x, 0), db.Vector(0, pitch_y), None,
                     remaining, db.Vector(level.um(space), level.um(space)), unfilled)
    remaining += unfilled
    tiles = db.Region()
    tiles.merged_semantics = False
    iterator = host.begin_shapes_rec(scratch_layer)
    while not iterator.at_end():
        tiles.insert(iterator.shape().bbox().transformed(iterator.trans()))
        iterator.next()
    host.delete()
    tile.delete()
    layout.delete_layer(scratch_layer)
    # Each polygon takes its own origin, so tiles of two polygons that lie
    # closer than the spacing can come too near; one tile of each such pair
    # is dropped.
    pairs = tiles.space_check(level.um(space))
    if not pairs.is_empty():
        tiles = tiles.not_interacting(pairs.second_edges())
    step = level.um(GRID)
    for box in tiles.each():
        b = box.bbox()
        if b.left % step or b.bottom % step or b.right % step or b.top % step:
            fail(f"fill tile {b} is off the {GRID} um grid")
    # What the next pass may fill: every part not taken, away from every
    # tile of this pass by the spacing (a polygon that took no tile may lie
    # beside a tile of its neighbour).
    grow = level.um(space)
    remaining = remaining.merged() - tiles.sized(grow, grow, 2)
    return tiles, remaining


def fill_layer(level, name, settings):
    started = time.time()
    dbu = level.dbu
    die = level.die
    layer, datatype = settings["layer"]
    fill_layer_, fill_datatype = settings["fill"]
    keep = on_grid(settings["keep"], f"{name}.keep")
    edge = on_grid(settings["edge"], f"{name}.edge")

    area = db.Region(die.enlarged(-level.um(edge), -level.um(edge)))

    # Shapes that the fill keeps away from.
    blocked = db.Region()
    for other in settings.get("avoid", [[layer, 0], [layer, 2]]):
        blocked += level.flat(*other)
    for other in settings.get("exclude", []):
        blocked += level.flat(*other)
    if settings.get("outside_cells", False):
        blocked += level.instance_outlines()
    for pattern, layers in level.config.get("macros", {}).items():
        if name in layers:
            for box in level.macros[pattern]:
                blocked.insert(box)
    blocked.merge()
    grow = level.um(keep)
    area -= blocked.sized(grow, grow, 2)

    # A wider margin round the outlines of some macros, where set
    for pattern, margin in level.config.get("macro_margin", {}).items():
        if pattern not in level.macros:
            fail(f"macro_margin names {pattern}, which [macros] does not")
        wide = level.um(max(keep, on_grid(margin, f"macro_margin.{pattern}")))
        for box in level.macros[pattern]:
            area -= db.Region(box.enlarged(wide, wide))

    # The listed nets: a wider distance on their own layer, and none of this
    # layer's fill over or under their wires on the layers next to it.
    wide = level.config.get("wide_keep")
    if WIRES is not None and wide and name in ROUTING:
        half = level.um(wide["half_width"][name])
        same = level.um(on_grid(wide["same"], "wide_keep.same"))
        area -= WIRES[name].sized(half + same, half + same, 2)
        index = ROUTING.index(name)
        beside = level.um(on_grid(wide["adjacent"], "wide_keep.adjacent"))
        for other in ROUTING[max(0, index - 1):index] + ROUTING[index + 1:index + 2]:
            other_half = level.um(wide["half_width"][other])
            area -= WIRES[other].sized(other_half + beside, other_half + beside, 2)

    # Channels reserved for another level's shapes, in this level's
    # coordinates, each grown by the keep-away.
    channels = settings.get("channels")
    if channels:
        for index in range(channels["count"]):
            bottom = channels["first"] + index * channels["pitch"] - keep
            top = channels["first"] + index * channels["pitch"] + channels["width"] + keep
            area -= db.Region(db.Box(die.left, level.um(bottom), die.right, level.um(top)))

    fillable = area.area() * dbu * dbu
    # The fillable area is snapped to the manufacturing grid first, so that
    # every polygon's own origin, and every tile, lies on it.
    area = area.snapped(level.um(GRID), level.um(GRID))
    placed = db.Region()
    counts = []
    for width, height, space in settings["tiles"]:
        for value, what in ((width, "width"), (height, "height"), (space, "space")):
            on_grid(value, f"{name}.tiles.{what}")
        tiles, area = place_tiles(level, area, width, height, space)
        counts.append((width, height, tiles.count()))
        placed += tiles

    # The result is checked here: tiles apart by the smallest spacing of
    # the passes, and none within the keep-away of what it avoids.
    placed.merged_semantics = False
    least = level.um(min(space for _, _, space in settings["tiles"]))
    if not placed.space_check(least).is_empty():
        fail(f"{name}: fill tiles closer than {least * dbu:g} um")
    if not (placed & blocked.sized(grow - 1, grow - 1, 2)).is_empty():
        fail(f"{name}: a fill tile within {keep:g} um of a shape it keeps away from")
    boxes = [(b.left, b.bottom, b.right, b.top) for b in (p.bbox() for p in placed.each())]

    die_area = die.area() * dbu * dbu
    added = placed.area() * dbu * dbu
    passes = ", ".join(f"{c} of {w:g}x{h:g}" for w, h, c in counts)
    line = (f"{name:<10} fill {fill_layer_}/{fill_datatype}: {added:12.0f} um2 "
            f"({100.0 * added / die_area:5.2f}% of the die) in {fillable:12.0f} um2 fillable; "
            f"keep {keep:g} um, edge {edge:g} um; {passes}; {time.time() - started:.0f} s")
    print(line, flush=True)
    return line, (fill_layer_, fill_datatype), boxes


def check_channels(level, check):
    """Every shape of the top cell's own layer over a copy of the macro lies
    in the channels that the macro's fill settings keep free."""
    with open(check["settings"], "rb") as handle:
        macro_settings = tomllib.load(handle)["layers"][check["fill_layer"]]
    channels = macro_settings.get("channels")
    if not channels:
        fail(f"{check['settings']} reserves no channel on {check['fill_layer']}")
    index = level.layout.find_layer(*check["layer"])
    own = db.Region(level.top.shapes(index)) if index is not None else db.Region()
    copies = 0
    checked = 0
    for inst in level.top.each_inst():
        if inst.cell.name != check["macro"]:
            continue
        copies += 1
        outline = inst.cell.bbox()
        free = db.Region()
        for number in range(channels["count"]):
            bottom = channels["first"] + number * channels["pitch"]
            free.insert(db.Box(outline.left, level.um(bottom),
                               outline.right, level.um(bottom + channels["width"])))
        free.transform(inst.cplx_trans)
        over = own & db.Region(inst.bbox())
        checked += over.count()
        outside = over - free
        if not outside.is_empty():
            fail(f"{check['macro']} {inst.cplx_trans}: {outside.count()} shapes of layer "
                 f"{check['layer']} outside its reserved channels, first at "
                 f"{outside.bbox().to_dtype(level.dbu)}")
    if copies == 0:
        fail(f"no copy of {check['macro']} in the top cell")
    line = (f"channels: {checked} pieces of layer {check['layer'][0]}/{check['layer'][1]} over "
            f"{copies} copies of {check['macro']} lie in its reserved channels")
    print(line, flush=True)
    return line


LEVEL = None
WIRES = None


def fill_one(item):
    name, settings = item
    return fill_layer(LEVEL, name, settings)


def main():
    args = parse_args()
    with open(args.config, "rb") as handle:
        config = tomllib.load(handle)
    level = Level(args.gds, args.top, config)
    report = [f"fill of {args.top}: die {level.die.width() * level.dbu:.2f} x "
              f"{level.die.height() * level.dbu:.2f} um, settings {args.config}"]
    print(report[0], flush=True)
    for check in config.get("channel_check", []):
        report.append(check_channels(level, check))
    layers = config.get("layers", {})
    if not layers:
        fail(f"{args.config} names no layer")
    global WIRES
    if args.nets:
        if not args.def_file:
            fail("--nets needs --def")
        if "wide_keep" not in config:
            fail(f"{args.config} has no [wide_keep] for the listed nets")
        with open(args.nets) as handle:
            names = [line.split()[0] for line in handle if line.strip()]
        if not names:
            fail(f"{args.nets} lists no net")
        WIRES = net_wires(args.def_file, names, level.dbu)
        line = (f"wide keep: {len(names)} nets of {args.nets}, {config['wide_keep']['same']:g} um on "
                f"their layer and {config['wide_keep']['adjacent']:g} um on the layers next to it")
        print(line, flush=True)
        report.append(line)

    # One process a layer: each reads the shared layout and returns its
    # tiles, which are inserted here in the settings' order.
    global LEVEL
    LEVEL = level
    context = multiprocessing.get_context("fork")
    with context.Pool(processes=max(1, min(args.jobs, len(layers)))) as pool:
        results = pool.map(fill_one, list(layers.items()), chunksize=1)
    listing = open(args.boxes, "w") if args.boxes else None
    for (name, settings), (line, (number, datatype), boxes) in zip(layers.items(), results):
        target = level.layout.layer(number, datatype)
        shapes = level.top.shapes(target)
        for box in boxes:
            shapes.insert(db.Box(*box))
        report.append(line)
        if listing and settings.get("routing", name.startswith(("Metal", "TopMetal"))):
            scale = level.dbu
            for left, bottom, right, top in boxes:
                listing.write(f"{name} {left * scale:.3f} {bottom * scale:.3f} "
                              f"{right * scale:.3f} {top * scale:.3f}\n")
    if listing:
        listing.close()
    # No time stamp, so that the same inputs give the same file.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    level.layout.write(args.out, options)
    report.append(f"written {args.out}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print(f"fill: {args.top} written to {args.out}")


if __name__ == "__main__":
    try:
        main()
    except FillError as error:
        sys.exit(f"fill: {error}")
