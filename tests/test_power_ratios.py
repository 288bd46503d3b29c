# ============================================================================
# test_power_ratios.py  -  power ratios from given activity
# ============================================================================

import sys

from check_tools import CASES, CHECKS, ROOT, flat_arguments, run_check, tiny_runs

sys.path.insert(0, str(CHECKS))
from check_support import read_netlist  # noqa: E402

DURATION_PS = 1_000_000


def saif(path, toggles):
    """Activity of the two-level test design, every pin of a level toggling
    the given number of times over the window."""
    modules = {**read_netlist(CASES / "flat_tiny" / "tiny_top.v"), **read_netlist(CASES / "flat_tiny" / "tiny_part.v")}

    def scope(module, level, depth):
        lines = []
        for cell, instance, pins in module.instances:
            where = instance if level == "top" else level
            if cell in modules:
                lines.append(f"{' ' * depth}(INSTANCE {instance}")
                lines += scope(modules[cell], instance, depth + 1)
                lines.append(f"{' ' * depth})")
                continue
            count = toggles[where]
            nets = [f"({pin} (T0 {DURATION_PS // 2}) (T1 {DURATION_PS // 2}) (TX 0) (TC {count}))" for pin in pins]
            lines.append(f"{' ' * depth}(INSTANCE {instance} (NET {' '.join(nets)}))")
        return lines

    text = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DIVIDER / )", "(TIMESCALE 1ps)",
            f"(DURATION {DURATION_PS})", "(INSTANCE tb", " (INSTANCE dut"]
    text += scope(modules["tiny_top"], "top", 2)
    text += [" )", ")", ")"]
    path.write_text("\n".join(text) + "\n")
    return path


def run(tmp_path, idle, one, full):
    runs = tiny_runs(tmp_path / "runs")
    activity = [f"{name}={saif(tmp_path / f'{name}.saif', toggles)}"
                for name, toggles in (("idle", idle), ("one", one), ("full", full))]
    arguments = [*flat_arguments(runs, tmp_path / "work"), "--design", ROOT / "designs" / "corr_top.json", "--scope", "tb/dut", "--busy", "0"]
    for entry in activity:
        arguments += ["--activity", entry]
    return run_check("power_ratios.py", *arguments)


FULL = {"launch": 100, "hold_delay": 100, "clock_buffer": 200, "u_part0": 100, "u_part1": 100}


def test_gated_design_passes(tmp_path):
    idle = {"launch": 2, "hold_delay": 2, "clock_buffer": 4, "u_part0": 0, "u_part1": 0}
    one = {"launch": 10, "hold_delay": 10, "clock_buffer": 200, "u_part0": 100, "u_part1": 1}
    result = run(tmp_path, idle, one, FULL)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "power_ratios: PASS" in result.stdout
    assert "activity: given SAIF files" in result.stdout


def test_ungated_design_fails(tmp_path):
    one = {"launch": 10, "hold_delay": 10, "clock_buffer": 200, "u_part0": 100, "u_part1": 100}
    result = run(tmp_path, FULL, one, FULL)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL  idle ratio" in result.stdout
    assert "FAIL  gated u_part1" in result.stdout
