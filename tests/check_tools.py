# ============================================================================
# check_tools.py  -  tools, views and tiny designs for the checks' tests
# ============================================================================

import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
CHECKS = ROOT / "checks"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
CORNER_FILES = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}


def make_value(name):
    """A variable of the make files, so that the tests use the flow's tools."""
    result = subprocess.run(["make", "--no-print-directory", "-s", "-f", "flow/signoff.mk", f"own-value-{name}"],
                            cwd=ROOT, capture_output=True, text=True, check=True)
    return result.stdout.strip()


def cell_models():
    subprocess.run(["make", "--no-print-directory", "-s", "-f", "flow/signoff.mk", "cell-models"],
                   cwd=ROOT, capture_output=True, text=True, check=True)
    return ROOT / make_value("CELL_MODELS")


def run_check(script, *arguments):
    return subprocess.run([sys.executable, str(CHECKS / script), *map(str, arguments)],
                          cwd=ROOT, capture_output=True, text=True)


# ============================================================================
# Two-level test design
# ============================================================================
def spef(design, ports, nets):
    """A SPEF of lumped capacitances: nets maps a net to its capacitance in pF
    and its connections, 'P name dir' for ports and 'I inst:pin dir' else."""
    lines = ['*SPEF "IEEE 1481-1998"', f'*DESIGN "{design}"', '*DATE "0"', '*VENDOR "tests"', '*PROGRAM "tests"',
             '*VERSION "1"', '*DESIGN_FLOW "PIN_CAP NONE"', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]",
             "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", "", "*PORTS"]
    lines += [f"{name} {direction}" for name, direction in ports]
    for net, (cap, connections) in nets.items():
        nodes = [connection.split()[1] for connection in connections]
        driver = next(node for connection, node in zip(connections, nodes)
                      if connection.split()[2] == ("I" if connection[0] == "P" else "O"))
        lines += ["", f"*D_NET {net} {cap}", "*CONN"]
        lines += [f"*{connection}" for connection in connections]
        lines += ["*CAP"] + [f"{index} {node} {cap / len(nodes):.6g}" for index, node in enumerate(nodes, 1)]
        lines += ["*RES"] + [f"{index} {driver} {node} 1.0" for index, node in
                             enumerate((node for node in nodes if node != driver), 1)]
        lines += ["*END"]
    return "\n".join(lines) + "\n"


def tiny_runs(folder, part_clock_pf=0.005):
    """Sign-off run folders of the two-level test design, with parasitics at
    every corner. A large part_clock_pf slows the partition's clock."""
    ports = [("core_clk", "I"), ("rst_n", "I"), ("d", "I"), ("q", "O")]
    part_nets = {
        "core_clk": (0.002, ["P core_clk I", "I clock_buffer_0:A I"]),
        "clk_a": (0.002, ["I clock_buffer_0:X O", "I clock_buffer_1:A I"]),
        "clk_b": (part_clock_pf, ["I clock_buffer_1:X O", "I first:CLK I", "I second:CLK I"]),
        "rst_n": (0.002, ["P rst_n I", "I first:RESET_B I", "I second:RESET_B I"]),
        "d": (0.002, ["P d I", "I first:D I"]),
        "mid": (0.002, ["I first:Q O", "I second:D I"]),
        "q": (0.002, ["I second:Q O", "P q O"]),
    }
    top_nets = {
        "core_clk": (0.002, ["P core_clk I", "I clock_buffer:A I"]),
        "clk_a": (0.004, ["I clock_buffer:X O", "I launch:CLK I", "I u_part0:core_clk I", "I u_part1:core_clk I"]),
        "rst_n": (0.004, ["P rst_n I", "I launch:RESET_B I", "I u_part0:rst_n I", "I u_part1:rst_n I"]),
        "d": (0.002, ["P d I", "I launch:D I"]),
        "start": (0.002, ["I launch:Q O", "I hold_delay:A I"]),
        "start_late": (0.002, ["I hold_delay:X O", "I u_part0:d I"]),
        "link": (0.002, ["I u_part0:q O", "I u_part1:d I"]),
        "q": (0.002, ["I u_part1:q O", "P q O"]),
    }
    runs = {}
    for level, module, nets in (("top", "tiny_top", top_nets), ("part", "tiny_part", part_nets)):
        run = Path(folder) / level
        (run / "layout").mkdir(parents=True, exist_ok=True)
        (run / "parasitics").mkdir(parents=True, exist_ok=True)
        (run / "layout" / "final.v").write_text((CASES / "flat_tiny" / f"{module}.v").read_text())
        decap = [f"    - decap_{index} sg13g2_decap_8 + PLACED ( {index * 3360} 0 ) N ;" for index in range(3)]
        (run / "layout" / "final.def").write_text(
            "VERSION 5.8 ;\nDESIGN %s ;\nCOMPONENTS 3 ;\n%s\nEND COMPONENTS\nEND DESIGN\n" % (module, "\n".join(decap)))
        for corner in CORNER_FILES.values():
            (run / "parasitics" / f"{corner}.spef").write_text(spef(module, ports, nets))
        runs[level] = run
    return runs


def flat_arguments(runs, work):
    arguments = ["--top-run", runs["top"], "--part-run", runs["part"], "--top", "tiny_top", "--part", "tiny_part",
                 "--lef", PLATFORM / "lef" / "sg13g2_tech.lef", "--lef", PLATFORM / "lef" / "sg13g2_stdcell.lef",
                 "--timer", make_value("CHECK_TIMER"), "--work", work]
    for corner, name in CORNER_FILES.items():
        arguments += ["--lib", f"{corner}={PLATFORM / 'lib' / f'sg13g2_stdcell_{name}.lib'}"]
    return arguments
