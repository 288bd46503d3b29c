# ============================================================================
# test_reset_xcheck.py  -  outputs after reset, with and without a fault
# ============================================================================

import json
import shutil

from check_tools import ROOT, make_value, run_check


def run(tmp_path, design):
    models = make_value("RTL_MODELS").split()
    arguments = ["--design", design, "--work", tmp_path / "work", "--simulator", make_value("CHECK_RTL_SIM"),
                 f"--files-flag={make_value('CHECK_RTL_FILES')}", f"--top-flag={make_value('CHECK_RTL_TOP')}"]
    for model in models:
        arguments += ["--model", ROOT / model]
    return run_check("reset_xcheck.py", *arguments)


def faulty_copy(tmp_path):
    """The top's RTL with the servo's phase output register left out of reset."""
    design = json.loads((ROOT / "designs" / "corr_top.json").read_text())
    for name in design["files"]:
        (tmp_path / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(ROOT / name, tmp_path / name)
    servo = tmp_path / "rtl" / "servo.sv"
    text = servo.read_text()
    reset_line = "synth_phase  <= '0;"
    assert reset_line in text
    servo.write_text(text.replace(reset_line, "synth_phase  <= synth_phase;", 1))
    (tmp_path / "design.json").write_text(json.dumps(design))
    return tmp_path / "design.json"


def test_top_outputs_known_after_reset(tmp_path):
    result = run(tmp_path, ROOT / "designs" / "corr_top.json")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "FIGURE reset_unknown_outputs 0" in result.stdout


def test_unreset_output_register_fails(tmp_path):
    result = run(tmp_path, faulty_copy(tmp_path / "faulty"))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "synth_phase unknown" in result.stdout
