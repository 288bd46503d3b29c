#!/usr/bin/env python3
# ============================================================================
# scan_shift.py  -  shift a pattern through every scan chain
# ============================================================================
"""Trace the scan chains of a routed netlist, shift a pseudo-random pattern
through each of them in a gate-level simulation with scan_en and test_mode
high, and require every chain to return the pattern after exactly its traced
length."""

import argparse
import json
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_support import CannotRun, need_file, read_netlist, result_lines, run_main, run_tool, tool_command

EXTRA_BITS = 96
PERIOD_NS = 40.0
BUFFER_PINS = {"A", "X"}
INVERTER_PINS = {"A", "Y"}


def repeater(cell, pins):
    """Output pin and inversion of a cell that only repeats its input
    (buffers, delay cells, inverters), else None."""
    if cell == "assign" or set(pins) == BUFFER_PINS:
        return "X", False
    if set(pins) == INVERTER_PINS:
        return "Y", True
    return None


# ============================================================================
# Chain trace
# ============================================================================
class Tracer:
    def __init__(self, modules, top):
        if top not in modules:
            raise CannotRun(f"the netlist has no module {top}")
        self.modules = modules
        self.top = top
        self.loads = {}
        self.driver_maps = {}
        self.lengths = {}

    def load_map(self, name):
        if name not in self.loads:
            module = self.modules[name]
            loads = {}
            for cell, instance, pins in module.instances:
                for pin, bits in pins.items():
                    for index, bit in enumerate(bits):
                        loads.setdefault(bit, []).append((cell, instance, pin, len(bits) - 1 - index, pins))
            for left, right in module.assigns:
                loads.setdefault(right, []).append(("assign", left, "A", 0, {"X": [left]}))
            self.loads[name] = loads
        return self.loads[name]

    def step(self, module_name, net, seen):
        """Scan ends reachable from net through buffers and inverters:
        (kind, instance, pin index, next net, inverted)."""
        module = self.modules[module_name]
        ends = []
        if net.split("[")[0] == "scan_out" and module.ports.get("scan_out", ("",))[0] == "output":
            ends.append(("port", "scan_out", int(net.split("[")[1].rstrip("]")) if "[" in net else 0, None, False))
        for cell, instance, pin, index, pins in self.load_map(module_name).get(net, []):
            if instance in seen:
                continue
            if repeater(cell, pins):
                output, flips = repeater(cell, pins)
                if pin != "A" or not pins.get(output):
                    continue
                for kind, where, bit, after, inverted in self.step(module_name, pins[output][0], seen | {instance}):
                    ends.append((kind, where, bit, after, inverted ^ flips))
            elif pin == "SCD" and "Q" in pins:
                ends.append(("flop", instance, 0, (pins["Q"][0] if pins["Q"] else None, pins), False))
            elif pin == "scan_in" and cell in self.modules:
                ends.append(("block", instance, index, (cell, pins), False))
        return ends

    def drivers(self, name):
        if name not in self.driver_maps:
            drivers = {}
            for cell, instance, pins in self.modules[name].instances:
                for pin in ("X", "Y", "GCLK"):
                    if pins.get(pin):
                        drivers[pins[pin][0]] = (cell, pins)
            for left, right in self.modules[name].assigns:
                drivers[left] = ("assign", {"A": [right]})
            self.driver_maps[name] = drivers
        return self.driver_maps[name]

    def falling(self, module_name, net):
        """Whether a clock net carries its port's clock inverted."""
        inverted, drivers = False, self.drivers(module_name)
        for _ in range(1000):
            if net not in drivers:
                return inverted
            cell, pins = drivers[net]
            inverted ^= bool(repeater(cell, pins) and repeater(cell, pins)[1])
            net = (pins.get("A") or pins.get("CLK") or [None])[0]
            if net is None:
                return inverted
        raise CannotRun(f"the clock of {module_name} loops at {net}")

    def chain(self, module_name, index):
        """Flop edges in shift order and the inversion of chain index of a
        module, blocks below included."""
        key = (module_name, index)
        if key in self.lengths:
            return self.lengths[key]
        module = self.modules[module_name]
        width = module.ports.get("scan_in", ("", None))[1]
        net = f"scan_in[{index}]" if width else "scan_in"
        edges, inverted, seen, path = [], False, set(), []
        while True:
            ends = self.step(module_name, net, set())
            if len(ends) != 1:
                where = path[-1] if path else f"{module_name}.{net}"
                kind = "no scan path" if not ends else f"{len(ends)} scan paths"
                raise ChainBroken(f"chain {index} of {module_name}: {kind} after {where} ({len(edges)} flops in)")
            kind, where, bit, after, flipped = ends[0]
            inverted ^= flipped
            if kind == "port":
                if bit != index:
                    raise ChainBroken(f"chain {index} of {module_name} ends at scan_out[{bit}]")
                break
            if where in seen:
                raise ChainBroken(f"chain {index} of {module_name} loops at {where}")
            seen.add(where)
            path.append(where)
            if kind == "flop":
                net, pins = after
                edges.append("fall" if self.falling(module_name, pins["CLK"][0]) else "rise")
            else:
                cell, pins = after
                if bit != index:
                    raise ChainBroken(f"chain {index} of {module_name} enters {where} at scan_in[{bit}]")
                inner, inner_inverted = self.chain(cell, bit)
                port_falls = self.falling(module_name, pins["core_clk"][0]) if pins.get("core_clk") else False
                edges += [{"rise": "fall", "fall": "rise"}[edge] if port_falls else edge for edge in inner]
                inverted ^= inner_inverted
                outputs = pins.get("scan_out", [])
                net = outputs[len(outputs) - 1 - bit] if len(outputs) > bit else None
            if net is None:
                raise ChainBroken(f"chain {index} of {module_name} has an unconnected output at {where}")
        self.lengths[key] = (edges, inverted)
        return self.lengths[key]

    def scan_flops(self, module_name):
        """Scan flops, and of them the spares, whose scan enable a tie cell
        holds low, so that no chain takes them."""
        instances = self.modules[module_name].instances
        tied = {net for cell, _, pins in instances if cell.startswith("sg13g2_tie")
                for nets in pins.values() for net in nets}
        count, spares = 0, 0
        for cell, instance, pins in instances:
            if "SCD" in pins:
                count += 1
                spares += any(net in tied for net in pins.get("SCE", []))
            elif cell in self.modules:
                inner = self.scan_flops(cell)
                count += inner[0]
                spares += inner[1]
        return count, spares


class ChainBroken(Exception):
    pass


# ============================================================================
# Testbench
# ============================================================================
# Each 40 ns cycle drives scan_in at its start, rises at 10 ns, falls at 30 ns
# and samples scan_out at 38 ns, so that no edge meets a drive or a sample.
RISE_NS, FALL_NS, SAMPLE_NS = 10.0, 30.0, 38.0


def shift_cycles(edges):
    """Rising edges from a bit at scan_in to its sample at scan_out. A flop on
    the falling edge behind one on the rising edge adds none."""
    available = 0.0
    for edge in edges:
        offset = RISE_NS if edge == "rise" else FALL_NS
        cycle = int((available - offset) // PERIOD_NS) + 1 if available >= offset else 0
        available = cycle * PERIOD_NS + offset
    return int((available - SAMPLE_NS) // PERIOD_NS) + 2 if available >= SAMPLE_NS else 1


def testbench(top, ports, chains, clocks, resets, seed):
    generator = random.Random(seed)
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", "  reg clock = 1'b0;", "  integer cycle;",
             "  integer errors [0:%d];" % (len(chains) - 1)]
    connections = []
    for name, (direction, span) in ports.items():
        width = f"[{span[0]}:{span[1]}] " if span else ""
        if direction == "output":
            lines.append(f"  wire {width}{name};")
        elif name in clocks:
            lines.append(f"  wire {name} = clock;")
        elif name not in ("scan_en", "test_mode", "scan_in") and name not in resets:
            lines.append(f"  wire {width}{name} = '0;")
        connections.append(f"    .{name}({name})")
    lines.append("  reg scan_en = 1'b1;")
    lines.append("  reg test_mode = 1'b1;")
    lines += [f"  reg {name} = 1'b{level};" for name, level in resets.items()]
    scan_width = ports["scan_in"][1]
    lines.append(f"  reg [{scan_width[0]}:{scan_width[1]}] scan_in = '0;" if scan_width else "  reg scan_in = 1'b0;")
    for index, (cycles, _) in chains.items():
        bits = "".join(generator.choice("01") for _ in range(cycles + EXTRA_BITS))
        lines.append(f"  localparam [{len(bits) - 1}:0] PATTERN_{index} = {len(bits)}'b{bits[::-1]};")
    lines.append(f"  {top} dut (\n" + ",\n".join(connections) + "\n  );")
    total = max(cycles for cycles, _ in chains.values()) + EXTRA_BITS
    lines.append("  initial begin")
    lines += [f"    errors[{index}] = 0;" for index in chains]
    lines.append(f"    for (cycle = 0; cycle < {total}; cycle = cycle + 1) begin")
    for index, (cycles, _) in chains.items():
        bit = f"[{index}]" if scan_width else ""
        lines.append(f"      scan_in{bit} = cycle < {cycles + EXTRA_BITS} ? PATTERN_{index}[cycle] : 1'b0;")
    lines.append(f"      #{RISE_NS} clock = 1'b1;")
    lines.append(f"      #{FALL_NS - RISE_NS} clock = 1'b0;")
    lines.append(f"      #{SAMPLE_NS - FALL_NS};")
    for index, (cycles, inverted) in chains.items():
        bit = f"[{index}]" if scan_width else ""
        delay = cycles - 1
        expect = f"PATTERN_{index}[cycle - {delay}]" + (" ^ 1'b1" if inverted else "")
        lines.append(f"      if (cycle >= {delay} && cycle < {delay + EXTRA_BITS} && scan_out{bit} !== {expect})")
        lines.append(f"        errors[{index}] = errors[{index}] + 1;")
    lines.append(f"      #{PERIOD_NS - SAMPLE_NS};")
    lines.append("    end")
    for index, (cycles, _) in chains.items():
        lines.append(f'    $display("CHAIN {index} {cycles} %0d", errors[{index}]);')
    lines.append('    $display("SCAN SHIFT DONE");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n", total


# ============================================================================
# Check
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design JSON of the level (clocks and resets)")
    parser.add_argument("--netlist", action="append", required=True, help="routed netlist; the level's own first")
    parser.add_argument("--model", action="append", default=[], help="cell and macro models")
    parser.add_argument("--simulator", help="command that builds a simulation (Verilator's options)")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    def body(check):
        design = json.loads(need_file(args.design, "design file").read_text())
        top = design["top"]
        clocks = [clock["port"] for clock in design["clocks"]]
        resets = {reset["port"]: 1 if reset["active"] == "low" else 0
                  for reset in [design["reset"]] + design.get("more_resets", [])}
        modules = {}
        for netlist in args.netlist:
            modules.update(read_netlist(netlist))
        tracer = Tracer(modules, top)
        ports = modules[top].ports
        if "scan_in" not in ports or "scan_out" not in ports:
            raise CannotRun(f"{top} has no scan_in or scan_out port")
        span = ports["scan_in"][1]
        count = abs(span[0] - span[1]) + 1 if span else 1
        traced = {}
        try:
            for index in range(count):
                traced[index] = tracer.chain(top, index)
        except ChainBroken as error:
            check.judge("trace", False, str(error))
            return
        chains = {index: (shift_cycles(edges), inverted) for index, (edges, inverted) in traced.items()}
        flops, spares = tracer.scan_flops(top)
        stitched = sum(len(edges) for edges, _ in traced.values())
        check.figure("scan_chains", count)
        check.figure("scan_flops_stitched", stitched)
        check.figure("scan_flops_total", flops)
        check.figure("spare_flops", spares)
        check.judge("stitched", stitched == flops - spares,
                    f"{stitched} of {flops} scan flops lie on a chain, and {spares} spare flops with their scan "
                    f"enable tied low lie on none")

        work = Path(args.work)
        work.mkdir(parents=True, exist_ok=True)
        text, cycles = testbench(top, ports, chains, clocks, resets, args.seed)
        (work / "scan_shift_tb.sv").write_text(text)
        files = [str(need_file(model, "model")) for model in args.model] + args.netlist + [str(work / "scan_shift_tb.sv")]
        (work / "files.f").write_text("\n".join(str(Path(name).resolve()) for name in files) + "\n")
        simulator = tool_command(args.simulator, "CHECK_GATE_SIM")
        build = work / "obj"
        run_tool(simulator + ["--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique",
                              "--top-module", "scan_shift_tb", "--Mdir", str(build), "-f", str(work / "files.f")],
                 work / "build.log", timeout=3600, done_mark=None)
        output = run_tool([str(build / "Vscan_shift_tb"), f"+verilator+seed+{args.seed}", "+verilator+rand+reset+2",
                           "+sram_rules_off"],
                          work / "run.log", timeout=3600, done_mark="SCAN SHIFT DONE")
        seen = {int(words[0]): (int(words[1]), int(words[2])) for words in result_lines(output, "CHAIN")}
        if sorted(seen) != sorted(chains):
            raise CannotRun(f"the simulation reported chains {sorted(seen)}, not {sorted(chains)}; see {work / 'run.log'}")
        print(f"shifted {cycles} cycles at {PERIOD_NS:g} ns with scan_en and test_mode high")
        for index, (cycles, errors) in sorted(seen.items()):
            edges = traced[index][0]
            falling = f", {edges.count('fall')} on the falling edge" if "fall" in edges else ""
            check.figure(f"chain{index}_flops", len(edges))
            check.figure(f"chain{index}_shift_cycles", cycles)
            check.judge(f"chain {index}", errors == 0 and cycles == chains[index][0],
                        f"{len(edges)} flops{falling}, {cycles} shift cycles, "
                        f"{errors} of {EXTRA_BITS} bits wrong at scan_out[{index}]")

    return run_main(f"scan_shift {Path(args.design).stem}", body)


if __name__ == "__main__":
    sys.exit(main())
