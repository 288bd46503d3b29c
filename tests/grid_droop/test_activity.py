# ============================================================================
# test_activity.py  -  probe samples of the grid activity
# ============================================================================

import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts" / "grid_droop"))
import activity  # noqa: E402
from check_support import CannotRun  # noqa: E402

SIGNALS = 40
CYCLES = 3


def probe_files(folder, announced):
    """Edges and samples of a short probe run in which signal 0 is high in
    the first half of every cycle and low in the second."""
    edges = folder / "edges.txt"
    edges.write_text(f"S {announced}\n" + "".join(f"P {100 + cycle} {8.695 * cycle:.3f}\n"
                                                  for cycle in range(CYCLES)))
    rows = np.zeros((2 * CYCLES + 1, activity.record_bytes(announced)), dtype=np.uint8)
    rows[1::2, 0] = 1
    samples = folder / "samples.bin"
    samples.write_bytes(rows.tobytes())
    return samples, edges


def test_samples(tmp_path):
    packed, _, cycles = activity.read_probe(*probe_files(tmp_path, SIGNALS), SIGNALS)
    rise_high, fall_high, rise_low, fall_low = activity.transitions(packed, SIGNALS, 0, CYCLES)
    assert cycles.tolist() == [100, 101, 102]
    assert rise_high[:, 0].tolist() == [1] * CYCLES and fall_low[:, 0].tolist() == [1] * CYCLES
    assert fall_high.sum() == rise_low.sum() == rise_high[:, 1:].sum() == 0


def test_wrong_signal_count(tmp_path):
    with pytest.raises(CannotRun, match="samples 41 signals, not 40"):
        activity.read_probe(*probe_files(tmp_path, SIGNALS + 1), SIGNALS)


def test_short_samples(tmp_path):
    samples, edges = probe_files(tmp_path, SIGNALS)
    samples.write_bytes(samples.read_bytes()[:-4])
    with pytest.raises(CannotRun, match="bytes, not 7 rows"):
        activity.read_probe(samples, edges, SIGNALS)
