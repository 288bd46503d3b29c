#!/usr/bin/env python3
# ============================================================================
# supply_capacitance.py  -  VDD-to-VSS capacitance of quiet standard cells
# ============================================================================

import argparse
import concurrent.futures
import hashlib
import math
import os
import re
import shutil
import subprocess
import sys
import tempfile
import time
from pathlib import Path

# ----------------------------------------------------------------------------
# Corners and settings
# ----------------------------------------------------------------------------

CORNERS = {
    "slow":    {"mos": "mos_ss", "diode": "dio_ss", "voltage": 1.08, "temperature": 125},
    "typical": {"mos": "mos_tt", "diode": "dio_tt", "voltage": 1.20, "temperature": 25},
}

KIT_NAME = "ihp-sg13g2"
MAX_JOBS = 4
RAIL_TOLERANCE = 0.10
RUN_TIMEOUT_S = 300

MOS_MODELS = {"sg13_lv_nmos", "sg13_lv_pmos"}
DIODE_MODELS = {"dantenna", "dpantenna"}
SUPPLY_PINS = {"VDD", "VSS"}

# Sequential pins hold one level in both states: clock low, reset and set
# inactive, a latch enable closed. A clock gate's GATE pin is data.
CLOCK_PINS = {"CLK": 0}
INACTIVE_PINS = {"RESET_B": 1, "SET_B": 1}
LATCH_ENABLE_PINS = {"GATE": 0, "GATE_N": 1}
STORED_OUTPUTS = {"Q": 0, "Q_N": 1}


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------

def kit_paths():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise Failure("PDK_ROOT is not set")
    kit = Path(root) / KIT_NAME
    paths = {
        "kit": kit,
        "cdl": kit / "libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl",
        "lef": kit / "libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
        "notes": kit / "libs.ref/sg13g2_stdcell/doc/ReleaseNotes.txt",
        "changelog": kit / "CHANGELOG.md",
        "versions": kit / "versions.txt",
        "models": kit / "libs.tech/ngspice/models",
        "spiceinit": kit / "libs.tech/ngspice/.spiceinit",
    }
    for name, path in paths.items():
        if not path.exists():
            raise Failure(f"kit file missing: {path}")
    return paths


def kit_version(paths):
    notes = paths["notes"].read_text(errors="replace")
    revision = re.search(r"^Revision\s*:\s*(\S+)", notes, re.M)
    date = re.search(r"^Date\s*:\s*(.+?)\s*$", notes, re.M)
    heading = re.search(r"^## \[(.+?)\]\s*-?\s*(\S*)", paths["changelog"].read_text(), re.M)
    listed = re.search(r"^ngspice\s+(\S+)", paths["versions"].read_text(), re.M)
    if not (revision and date and heading and listed):
        raise Failure("kit version not found in ReleaseNotes.txt, CHANGELOG.md or versions.txt")
    changelog = f"{heading.group(1)} {heading.group(2)}".strip()
    return (f"{KIT_NAME} (CHANGELOG top entry '{changelog}', sg13g2_stdcell {revision.group(1)}"
            f" of {date.group(1)}, versions.txt lists ngspice {listed.group(1)})")


def check_corner_sections(paths, corners):
    for corner in corners:
        for library, section in (("cornerMOSlv.lib", CORNERS[corner]["mos"]),
                                 ("cornerDIO.lib", CORNERS[corner]["diode"])):
            text = (paths["models"] / library).read_text(errors="replace")
            if not re.search(rf"^\s*\.lib\s+{section}\s*$", text, re.M | re.I):
                raise Failure(f"section {section} not found in {library}")


def ngspice_version():
    result = subprocess.run(["ngspice", "--version"], capture_output=True, text=True)
    found = re.search(r"ngspice-(\S+)", result.stdout)
    if result.returncode != 0 or not found:
        raise Failure("ngspice --version gave no version")
    return found.group(1)


# ----------------------------------------------------------------------------
# CDL reader
# ----------------------------------------------------------------------------

def cdl_lines(path):
    joined = []
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.strip()
        if line.startswith("+"):
            if not joined:
                raise Failure(f"{path}:{number}: continuation without a line")
            joined[-1] = (joined[-1][0], joined[-1][1] + " " + line[1:].strip())
        else:
            joined.append((number, line))
    return joined


def read_cdl(path):
    cells = {}
    cell = None
    for number, line in cdl_lines(path):
        where = f"{path.name}:{number}"
        upper = line.upper()
        if upper.startswith("*.PININFO") and cell:
            for item in line.split()[1:]:
                pin, _, direction = item.partition(":")
                cell["pins"][pin] = direction
        elif not line or line.startswith("*"):
            continue
        elif upper.startswith(".SUBCKT"):
            tokens = line.split()
            cell = {"name": tokens[1], "ports": tokens[2:], "pins": {}, "devices": [], "nets": set()}
        elif upper.startswith(".ENDS"):
            if cell is None:
                raise Failure(f"{where}: .ENDS outside a subcircuit")
            unknown = [pin for pin in cell["ports"] if pin not in cell["pins"]]
            if unknown:
                raise Failure(f"{where}: {cell['name']} has no PININFO for {' '.join(unknown)}")
            cell["nets"] -= set(cell["ports"])
            cells[cell["name"]] = cell
            cell = None
        elif cell is None:
            raise Failure(f"{where}: unexpected line outside a subcircuit: {line}")
        elif line[0] in "Mm":
            cell["devices"].append(mos_instance(line.split(), where))
            cell["nets"].update(line.split()[1:5])
        elif line[0] in "Dd":
            cell["devices"].append(diode_instance(line.split(), where))
            cell["nets"].update(line.split()[1:3])
        else:
            raise Failure(f"{where}: element not handled: {line}")
    if cell is not None:
        raise Failure(f"{path.name}: subcircuit {cell['name']} has no .ENDS")
    return cells


def parameters(tokens, where):
    values = {}
    for token in tokens:
        name, equals, value = token.partition("=")
        if not equals:
            raise Failure(f"{where}: parameter without a value: {token}")
        values[name.lower()] = value
    return values


def spice_number(text, where):
    scale = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "k": 1e3}
    found = re.fullmatch(r"([-+]?[0-9.]+(?:e[-+]?\d+)?)([fpnumk]?)", text.lower())
    if not found:
        raise Failure(f"{where}: number not understood: {text}")
    return float(found.group(1)) * scale.get(found.group(2), 1.0)


# The kit's transistors are subcircuits in the ngspice models, so the CDL's
# M elements become X instances with the same terminals and parameters.
def mos_instance(tokens, where):
    if len(tokens) < 6 or tokens[5] not in MOS_MODELS:
        raise Failure(f"{where}: transistor not understood: {' '.join(tokens)}")
    values = parameters(tokens[6:], where)
    if set(values) - {"w", "l", "ng", "m"}:
        raise Failure(f"{where}: transistor parameter not handled: {' '.join(tokens)}")
    return "X" + " ".join(tokens)


# The kit's diode subcircuits take w and l only and derive area and
# perimeter from them, so the CDL's a and p are checked and then dropped.
def diode_instance(tokens, where):
    if len(tokens) < 4 or tokens[3] not in DIODE_MODELS:
        raise Failure(f"{where}: diode not understood: {' '.join(tokens)}")
    values = parameters(tokens[4:], where)
    if set(values) - {"w", "l", "a", "p", "m"} or values.get("m", "1") != "1":
        raise Failure(f"{where}: diode parameter not handled: {' '.join(tokens)}")
    width = spice_number(values["w"], where)
    length = spice_number(values["l"], where)
    if "a" in values and not math.isclose(width * length, spice_number(values["a"], where), rel_tol=0.01):
        raise Failure(f"{where}: diode area differs from w*l: {' '.join(tokens)}")
    return "X" + " ".join(tokens[:4] + [f"w={values['w']}", f"l={values['l']}"])


# ----------------------------------------------------------------------------
# LEF and DEF readers
# ----------------------------------------------------------------------------

def read_lef_areas(path):
    areas = {}
    macro = None
    for line in path.read_text().splitlines():
        tokens = line.split()
        if not tokens:
            continue
        if tokens[0] == "MACRO":
            macro = tokens[1]
        elif tokens[0] == "SIZE" and macro and len(tokens) >= 4 and tokens[2] == "BY":
            areas[macro] = float(tokens[1]) * float(tokens[3])
        elif tokens[0] == "END" and macro and len(tokens) > 1 and tokens[1] == macro:
            macro = None
    return areas


def read_def_masters(path):
    design = None
    declared = None
    masters = {}
    statement = ""
    inside = False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not inside:
                if stripped.startswith("DESIGN "):
                    design = stripped.split()[1]
                elif stripped.startswith("COMPONENTS "):
                    declared = int(stripped.split()[1])
                    inside = True
                continue
            if stripped.startswith("END COMPONENTS"):
                break
            statement += " " + stripped
            while ";" in statement:
                item, statement = statement.split(";", 1)
                tokens = item.split()
                if tokens and tokens[0] == "-":
                    masters[tokens[2]] = masters.get(tokens[2], 0) + 1
    count = sum(masters.values())
    if declared is None or count != declared:
        raise Failure(f"{path}: COMPONENTS declares {declared}, read {count}")
    return design, masters


def skip_reason(master, cdl, partitions):
    if master.startswith("RM_"):
        return "SRAM macro"
    if re.fullmatch(r"sg13g2_fill_\d+", master):
        return "fill cell"
    if master in partitions:
        return "hardened partition"
    if master not in cdl:
        return "no CDL subcircuit"
    return None


# ----------------------------------------------------------------------------
# Deck
# ----------------------------------------------------------------------------

def pin_levels(cell, state, preset=False):
    inputs = [pin for pin in cell["ports"]
              if pin not in SUPPLY_PINS and cell["pins"].get(pin) in ("I", "B")]
    has_clock = any(pin in CLOCK_PINS for pin in inputs)
    has_reset = "RESET_B" in inputs
    sequential = False
    levels = {}
    for pin in inputs:
        if pin in CLOCK_PINS:
            levels[pin] = CLOCK_PINS[pin]
            sequential = True
        elif pin in INACTIVE_PINS:
            levels[pin] = 0 if preset and pin == "RESET_B" else INACTIVE_PINS[pin]
            sequential = True
        elif pin in LATCH_ENABLE_PINS and not has_clock:
            closed = LATCH_ENABLE_PINS[pin]
            levels[pin] = 1 - closed if preset and not has_reset else closed
            sequential = True
        else:
            levels[pin] = 0 if preset and not has_reset else state
    return levels, sequential


def deck_text(cell, corner, title, levels, nodeset, control, models, sources=()):
    setting = CORNERS[corner]

    # Held inputs sit on the rail nodes themselves, as a quiet driver's
    # conducting transistor ties them, so their gate charge counts here.
    nodes = []
    for pin in cell["ports"]:
        if pin == "VDD":
            nodes.append("vdd")
        elif pin == "VSS":
            nodes.append("0")
        elif pin in levels:
            nodes.append("vdd" if levels[pin] else "0")
        elif any(source.startswith(f"Vpreset_{pin.lower()} ") for source in sources):
            nodes.append(f"in_{pin.lower()}")
        else:
            nodes.append(f"out_{pin.lower()}")

    lines = [
        title,
        f".lib {models}/cornerMOSlv.lib {setting['mos']}",
        f".lib {models}/cornerDIO.lib {setting['diode']}",
        f".temp {setting['temperature']}",
        "",
        f".subckt {cell['name']} {' '.join(cell['ports'])}",
        *cell["devices"],
        ".ends",
        "",
        f"Vsupply vdd 0 DC {setting['voltage']} AC 1",
        *sources,
        f"Xcell {' '.join(nodes)} {cell['name']}",
        *[f".nodeset v({node})={value:.6g}" for node, value in sorted(nodeset.items())],
        "",
        ".control",
        *control,
        ".endc",
        ".end",
        "",
    ]
    return "\n".join(lines)


# ----------------------------------------------------------------------------
# Run and parse
# ----------------------------------------------------------------------------

def run_ngspice(text, stem, label, work):
    deck_path = work / f"{stem}.cir"
    log_path = work / f"{stem}.log"
    deck_path.write_text(text)
    # One thread for each ngspice, so that --jobs bounds the cores in use.
    environment = dict(os.environ, PDK=KIT_NAME, OMP_NUM_THREADS="1")
    try:
        result = subprocess.run(["ngspice", "-b", deck_path.name], cwd=work, env=environment,
                                capture_output=True, text=True, timeout=RUN_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise Failure(f"{label}: ngspice timed out after {RUN_TIMEOUT_S} s")
    log_path.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise Failure(f"{label}: ngspice exit {result.returncode}, see {log_path}")
    errors = [line for line in (result.stdout + result.stderr).splitlines()
              if re.match(r"\s*error", line, re.I)]
    if errors:
        raise Failure(f"{label}: {errors[0].strip()} (see {log_path})")

    printed = {}
    for line in result.stdout.splitlines():
        found = re.fullmatch(r"\s*(\S+)\s*=\s*(\S+)\s*", line)
        if found:
            printed.setdefault(found.group(1).lower(), []).append(found.group(2))

    def value(name):
        seen = printed.get(name, [])
        if len(seen) != 1:
            raise Failure(f"{label}: {name} printed {len(seen)} times, see {log_path}")
        try:
            number = float(seen[0])
        except ValueError:
            raise Failure(f"{label}: {name} = {seen[0]} is not a number, see {log_path}")
        if not math.isfinite(number):
            raise Failure(f"{label}: {name} = {seen[0]}, see {log_path}")
        return number

    return printed, value


def stored_state(cell, corner, state_name, preset, levels, models, work, label):
    voltage = CORNERS[corner]["voltage"]
    order = {pin: 1 for pin in INACTIVE_PINS}
    order.update({pin: 2 for pin in LATCH_ENABLE_PINS})
    held = {pin: level for pin, level in preset.items() if level == levels[pin]}
    sources = []
    for pin in sorted(set(preset) - set(held)):
        start = preset[pin] * voltage
        end = levels[pin] * voltage
        step = order.get(pin, 3)
        sources.append(f"Vpreset_{pin.lower()} in_{pin.lower()} 0 "
                       f"PWL(0 {start} {step}n {start} {step + 0.1:.1f}n {end})")
    nodes = sorted([f"out_{pin.lower()}" for pin in cell["ports"]
                    if pin not in SUPPLY_PINS and pin not in levels]
                   + [f"xcell.{net.lower()}" for net in cell["nets"]])

    title = f"{cell['name']} stored state, {corner} corner, inputs {state_name}"
    control = ["tran 10p 5n", "let last = length(time) - 1",
               *[f"print v({node})[last]" for node in nodes]]
    text = deck_text(cell, corner, title, held, {}, control, models, sources)
    _, value = run_ngspice(text, f"{cell['name']}.{corner}.{state_name}.preset", label, work)
    return {node: value(f"v({node})[last]") for node in nodes}


def simulate(job):
    cell, corner, state, frequency, models, work = job
    name = cell["name"]
    state_name = "high" if state else "low"
    label = f"{name} ({corner}, inputs {state_name})"
    voltage = CORNERS[corner]["voltage"]
    levels, sequential = pin_levels(cell, state)
    outputs = [pin for pin in cell["ports"] if pin not in SUPPLY_PINS and pin not in levels]
    stored = {pin: level for pin, level in STORED_OUTPUTS.items() if sequential and pin in outputs}

    # Stored state
    # A held latch has two operating points and the solver may pick either.
    # The state is therefore set in a short transient (reset asserted, or the
    # latch open on low data, then released to the held levels) and every
    # node of its last point seeds the operating point of the AC run.
    nodeset = {}
    preset, _ = pin_levels(cell, state, preset=True)
    if sequential and preset != levels:
        nodeset = stored_state(cell, corner, state_name, preset, levels, models, work, label)

    # Supply capacitance
    control = ["op", *[f"print v(out_{pin.lower()})" for pin in outputs],
               f"ac lin 1 {frequency:g} {frequency:g}",
               f"let supply_cap = -imag(i(vsupply))/(2*pi*{frequency:g})",
               "let supply_conductance = -real(i(vsupply))",
               "print supply_cap",
               "print supply_conductance",
               *[f"print mag(v(out_{pin.lower()}))" for pin in outputs]]
    title = f"{name} supply capacitance, {corner} corner, inputs {state_name}"
    text = deck_text(cell, corner, title, levels, nodeset, control, models)
    printed, value = run_ngspice(text, f"{name}.{corner}.{state_name}", label, work)

    # An output between the rails means the operating point is not a quiet
    # logic state (a latch left at its metastable point, for one). The AC
    # analysis solves its own operating point, so its outputs must follow
    # the same rail as the printed ones.
    for pin in outputs:
        level = value(f"v(out_{pin.lower()})")
        low = abs(level) <= RAIL_TOLERANCE * voltage
        high = abs(level - voltage) <= RAIL_TOLERANCE * voltage
        if not (low or high):
            raise Failure(f"{label}: output {pin} at {level:.3f} V, not at a rail")
        if pin in stored and high != bool(stored[pin]):
            raise Failure(f"{label}: output {pin} at {level:.3f} V, not the stored state")
        follows = value(f"mag(v(out_{pin.lower()}))")
        if abs(follows - (1 if high else 0)) > RAIL_TOLERANCE:
            raise Failure(f"{label}: output {pin} moves {follows:.3f} of the supply in the AC run")

    capacitance = value("supply_cap")
    value("supply_conductance")
    if capacitance <= 0:
        raise Failure(f"{label}: supply capacitance {capacitance:g} F is not positive")
    return name, corner, state, capacitance


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def sha256_short(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:12]


def main():
    parser = argparse.ArgumentParser(description="VDD-to-VSS capacitance of quiet standard cells")
    parser.add_argument("--corner", nargs="+", choices=sorted(CORNERS), default=["slow"])
    parser.add_argument("--cells", nargs="+", default=[], help="cell names, sg13g2_ prefix optional")
    parser.add_argument("--def", dest="defs", nargs="+", default=[], help="routed DEFs whose masters are added")
    parser.add_argument("--out", required=True, help="CSV to write")
    parser.add_argument("--jobs", type=int, default=MAX_JOBS)
    parser.add_argument("--frequency", type=float, default=1e6, help="AC frequency in Hz")
    parser.add_argument("--work", help="folder for decks and logs (kept); default a temporary folder")
    args = parser.parse_args()

    started = time.monotonic()
    try:
        if not 1 <= args.jobs <= MAX_JOBS:
            raise Failure(f"--jobs must be 1 to {MAX_JOBS}")
        if not args.cells and not args.defs:
            raise Failure("no cells: give --cells or --def")
        corners = list(dict.fromkeys(args.corner))
        paths = kit_paths()
        check_corner_sections(paths, corners)
        version = kit_version(paths)
        simulator = ngspice_version()
        cdl = read_cdl(paths["cdl"])
        areas = read_lef_areas(paths["lef"])

        # Cell list
        names = []
        for name in args.cells:
            full = name if name.startswith("sg13g2_") else f"sg13g2_{name}"
            if full not in cdl:
                raise Failure(f"cell {name}: no subcircuit {full} in {paths['cdl'].name}")
            names.append(full)
        partitions = set()
        def_masters = {}
        def_notes = []
        for path in args.defs:
            design, masters = read_def_masters(path)
            partitions.add(design)
            def_notes.append(f"{path} ({design}, sha256 {sha256_short(path)})")
            for master, count in masters.items():
                def_masters[master] = def_masters.get(master, 0) + count
        skipped = {}
        for master in sorted(def_masters):
            reason = skip_reason(master, cdl, partitions)
            if reason:
                skipped.setdefault(reason, []).append(master)
            else:
                names.append(master)
        names = sorted(set(names))
        for name in names:
            if not cdl[name]["devices"]:
                raise Failure(f"cell {name}: subcircuit has no devices")
            if name not in areas:
                raise Failure(f"cell {name}: no SIZE in {paths['lef'].name}")

        # Simulations
        if args.work:
            work = Path(args.work)
            work.mkdir(parents=True, exist_ok=True)
        else:
            work = Path(tempfile.mkdtemp(prefix="supply_capacitance."))
        shutil.copy(paths["spiceinit"], work / ".spiceinit")
        jobs = []
        for name in names:
            held_low, _ = pin_levels(cdl[name], 0)
            held_high, _ = pin_levels(cdl[name], 1)
            states = (0, 1) if held_low != held_high else (0,)
            for corner in corners:
                for state in states:
                    jobs.append((cdl[name], corner, state, args.frequency, paths["models"], work))

        results = {}
        failures = []
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = {pool.submit(simulate, job): job for job in jobs}
            for future in concurrent.futures.as_completed(futures):
                try:
                    name, corner, state, capacitance = future.result()
                    results[(name, corner, state)] = capacitance
                except Failure as problem:
                    failures.append(str(problem))
                except Exception as problem:
                    cell, corner, state = futures[future][:3]
                    failures.append(f"{cell['name']} ({corner}, state {state}): {problem!r}")
        if failures:
            for problem in sorted(failures):
                print(f"supply_capacitance: FAILED {problem}", file=sys.stderr)
            raise Failure(f"{len(failures)} of {len(jobs)} AC runs failed, decks and logs in {work}")
        if not args.work:
            shutil.rmtree(work)

        # CSV
        rows = []
        for corner in corners:
            for name in names:
                low = results[(name, corner, 0)]
                high = results.get((name, corner, 1), low)
                setting = CORNERS[corner]
                rows.append(f"{name},{corner},{setting['voltage']:.2f},{setting['temperature']},"
                            f"{low * 1e15:.3f},{high * 1e15:.3f},{(low + high) / 2 * 1e15:.3f},"
                            f"{areas[name]:.4f}")
        header = [
            f"# Generated by scripts/supply_capacitance.py from {version}; simulated in ngspice-{simulator},"
            f" AC at {args.frequency / 1e6:g} MHz",
            "# Cells: " + (", ".join(args.cells) if args.cells else "none named")
            + ("; masters of " + ", ".join(def_notes) if def_notes else ""),
        ]
        for reason, masters in sorted(skipped.items()):
            header.append(f"# Skipped ({reason}): {' '.join(masters)}")
        header.append("cell,corner,voltage_v,temperature_c,c_inputs_low_ff,c_inputs_high_ff,c_mean_ff,area_um2")
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text("\n".join(header + rows) + "\n")
    except Failure as problem:
        sys.exit(f"supply_capacitance: {problem}")

    for reason, masters in sorted(skipped.items()):
        print(f"skipped ({reason}): {' '.join(masters)}")
    print(f"{len(names)} cells, {len(jobs)} AC runs, {len(corners)} corner(s),"
          f" {time.monotonic() - started:.1f} s; wrote {args.out}")


if __name__ == "__main__":
    main()
