# ============================================================================
# test_interface_balance.py  -  interface balance on a two-level test design
# ============================================================================

import re
import sys

from check_tools import CASES, CORNER_FILES, flat_arguments, run_check, spef, tiny_runs

TINY_SDC = CASES / "flat_tiny" / "tiny.sdc"
PORTS = [("core_clk", "I"), ("rst_n", "I"), ("d", "I"), ("q", "O")]
OUTPUT_PINS = {"X", "Q", "q"}


def run(tmp_path, runs, *options, timer=None):
    arguments = flat_arguments(runs, tmp_path / "work")
    if timer:
        arguments[arguments.index("--timer") + 1] = timer
    return run_check("interface_balance.py", *arguments, "--sdc", TINY_SDC, *options)


def figure(output, name):
    return float(re.search(rf"^FIGURE {name} (\S+)", output, re.M).group(1))


# ============================================================================
# Top variants
# ============================================================================
def top_variant(folder, cells, part_clock_pf=0.005):
    """Run folders whose top holds the given cells, each a (cell, instance,
    {pin: net}) triple, around the test design's partition."""
    runs = tiny_runs(folder, part_clock_pf)
    nets = {port: [f"P {port} {direction}"] for port, direction in PORTS}
    for _, instance, pins in cells:
        for pin, net in pins.items():
            nets.setdefault(net, []).append(f"I {instance}:{pin} {'O' if pin in OUTPUT_PINS else 'I'}")
    lines = ["module tiny_top (core_clk,", "    rst_n,", "    d,", "    q);"]
    lines += [f" {'output' if direction == 'O' else 'input'} {port};" for port, direction in PORTS]
    lines += [f" wire {net};" for net in nets if net not in dict(PORTS)]
    for cell, instance, pins in cells:
        lines.append(f" {cell} {instance} (" + ", ".join(f".{pin}({net})" for pin, net in pins.items()) + ");")
    lines.append("endmodule")
    (runs["top"] / "layout" / "final.v").write_text("\n".join(lines) + "\n")
    capacitance = {net: (0.004 if net.startswith("clk") else 0.002, connections) for net, connections in nets.items()}
    for corner in CORNER_FILES.values():
        (runs["top"] / "parasitics" / f"{corner}.spef").write_text(spef("tiny_top", PORTS, capacitance))
    return runs


def flop(name, clock, data, output):
    return ("sg13g2_dfrbpq_1", name, {"CLK": clock, "D": data, "RESET_B": "rst_n", "Q": output})


def partition(name, clock, data, output):
    return ("tiny_part", name, {"core_clk": clock, "rst_n": "rst_n", "d": data, "q": output})


def delay(name, source, output, cell="sg13g2_dlygate4sd3_1"):
    return (cell, name, {"A": source, "X": output})


CLOCK_BUFFER = ("sg13g2_buf_4", "clock_buffer", {"A": "core_clk", "X": "clk_a"})


# ============================================================================
# Tests
# ============================================================================
def test_balanced_launch_passes(tmp_path):
    result = run(tmp_path, tiny_runs(tmp_path / "runs"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "interface_balance: PASS" in result.stdout
    assert "FIGURE interface_registers 1" in result.stdout
    assert "launch (launch), u_part0/first" in result.stdout
    assert "2 other copy" in result.stdout
    assert figure(result.stdout, "interface_balance_ns") < 0.3


def test_loaded_partition_clock_fails(tmp_path):
    result = run(tmp_path, tiny_runs(tmp_path / "runs", 0.05))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL  interface balance" in result.stdout
    assert figure(result.stdout, "interface_balance_ns") > 0.3


def test_limit_is_applied(tmp_path):
    result = run(tmp_path, tiny_runs(tmp_path / "runs"), "--limit", "0.1")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL  interface balance" in result.stdout
    assert "limit 0.1 ns" in result.stdout


def test_late_capture_register_fails(tmp_path):
    cells = [CLOCK_BUFFER, delay("capture_delay", "clk_a", "clk_late"),
             partition("u_part0", "clk_a", "d", "link"), partition("u_part1", "clk_a", "link", "result"),
             flop("capture", "clk_late", "result", "q")]
    result = run(tmp_path, top_variant(tmp_path / "runs", cells))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "0 launch, 1 capture" in result.stdout
    assert "capture (capture), u_part1/second" in result.stdout
    assert "FAIL  interface balance" in result.stdout


def test_latest_partition_register_is_the_reference(tmp_path):
    # The launch register is clocked between the two copies, within the
    # limit of their mean and beyond it from the later copy.
    cells = [CLOCK_BUFFER, delay("part_delay", "clk_a", "clk_late"),
             delay("launch_delay", "clk_a", "clk_middle", "sg13g2_dlygate4sd2_1"),
             flop("launch", "clk_middle", "d", "start"),
             partition("u_part0", "clk_a", "start", "unread"), partition("u_part1", "clk_late", "start", "q")]
    result = run(tmp_path, top_variant(tmp_path / "runs", cells))
    assert "1 launch, 0 capture" in result.stdout, result.stdout + result.stderr
    assert figure(result.stdout, "interface_balance_mean_ns") < 0.3
    assert figure(result.stdout, "interface_balance_ns") > 0.3
    assert result.returncode == 1
    assert "FAIL  interface balance" in result.stdout


def test_no_interface_register_fails(tmp_path):
    cells = [CLOCK_BUFFER, partition("u_part0", "clk_a", "d", "link"), partition("u_part1", "clk_a", "link", "q")]
    result = run(tmp_path, top_variant(tmp_path / "runs", cells))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FIGURE interface_registers 0" in result.stdout
    assert "FAIL  interface registers" in result.stdout


def test_net_missing_in_the_partition_fails(tmp_path):
    runs = tiny_runs(tmp_path / "runs")
    for spef_file in (runs["part"] / "parasitics").glob("*.spef"):
        spef_file.write_text(re.sub(r"\n\*D_NET clk_b .*?\*END\n", "\n", spef_file.read_text(), flags=re.S))
    result = run(tmp_path, runs)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL  parasitics" in result.stdout
    assert "top 0, u_part0 1, u_part1 1" in result.stdout


def test_missing_parasitics_stop_the_check(tmp_path):
    runs = tiny_runs(tmp_path / "runs")
    (runs["part"] / "parasitics" / "slow_1p08V_125C.spef").unlink()
    result = run(tmp_path, runs)
    assert result.returncode == 2
    assert "slow parasitics" in result.stdout


# ============================================================================
# Timer output
# ============================================================================
GOOD_LINES = [
    "RESULT annotation top 0 0 0",
    "RESULT annotation u_part0 0 0 0",
    "RESULT copy u_part0",
    "RESULT end u_part0/d launch top launch",
    "RESULT end u_part0/d launch part u_part0/first",
    "RESULT ports u_part0 3",
    "RESULT arrival launch 0.100",
    "RESULT arrival u_part0/first 0.200",
]


def fake_timer(tmp_path, lines, done=True):
    script = tmp_path / "fake_timer.py"
    text = "\n".join(lines + (["CHECK SCRIPT DONE"] if done else []))
    script.write_text(f"print({text!r})\n")
    return f"{sys.executable} {script}"


def test_fake_timer_output_passes(tmp_path):
    result = run(tmp_path, tiny_runs(tmp_path / "runs"), timer=fake_timer(tmp_path, GOOD_LINES))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "FIGURE interface_balance_ns 0.1 ns" in result.stdout


def test_unparsed_timer_line_stops_the_check(tmp_path):
    lines = GOOD_LINES[:-1] + ["RESULT arrival u_part0/first 0.2 ns"]
    result = run(tmp_path, tiny_runs(tmp_path / "runs"), timer=fake_timer(tmp_path, lines))
    assert result.returncode == 2, result.stdout + result.stderr
    assert "cannot run: unexpected timer line" in result.stdout


def test_unreadable_arrival_stops_the_check(tmp_path):
    lines = GOOD_LINES[:-1] + ["RESULT arrival u_part0/first fast"]
    result = run(tmp_path, tiny_runs(tmp_path / "runs"), timer=fake_timer(tmp_path, lines))
    assert result.returncode == 2, result.stdout + result.stderr
    assert "cannot run: ValueError" in result.stdout


def test_untimed_partition_register_fails(tmp_path):
    lines = GOOD_LINES[:-1] + ["RESULT arrival u_part0/first none"]
    result = run(tmp_path, tiny_runs(tmp_path / "runs"), timer=fake_timer(tmp_path, lines))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL  timed" in result.stdout


def test_copy_without_annotation_stops_the_check(tmp_path):
    lines = [line for line in GOOD_LINES if not line.startswith("RESULT annotation u_part0")]
    result = run(tmp_path, tiny_runs(tmp_path / "runs"), timer=fake_timer(tmp_path, lines))
    assert result.returncode == 2, result.stdout + result.stderr
    assert "cannot run" in result.stdout


def test_timer_stopping_early_stops_the_check(tmp_path):
    result = run(tmp_path, tiny_runs(tmp_path / "runs"), timer=fake_timer(tmp_path, GOOD_LINES, done=False))
    assert result.returncode == 2, result.stdout + result.stderr
    assert "stopped before the end of its script" in result.stdout
