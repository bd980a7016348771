"""model_ports.py passes a small macro whose model agrees with its flat timing and fails bad models and counts."""
import pathlib
import re
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
CHECK = ROOT / "scripts" / "checks" / "model_ports.py"
CASES = ROOT / "tests" / "cases"
NETLIST = CASES / "model_ports_adp.v"
SPEF = CASES / "model_ports_adp.spef"
SDC = CASES / "model_ports_mode.sdc"
EXPECT = ["est_*valid", "est_*data[0]", "pred_*valid", "apb_psel", "apb_pready", "apb_paddr[2]", "apb_pslverr"]

# The model is written as the flow writes the macro's: one corner, the mode's constraints without driving cells
MODEL_SCRIPT = """source flow/settings.tcl
foreach lib [kit_libs SS] {{ read_liberty $lib }}
read_verilog {netlist}
link_design adp
set_cmd_units -time ps -capacitance fF
read_spef {spef}
proc set_driving_cell {{args}} {{}}
read_sdc {sdc}
set_propagated_clock [all_clocks]
write_timing_model -library_name adp_ss -cell_name adp {model}
"""


@pytest.fixture(scope="module")
def model(tmp_path_factory):
    folder = tmp_path_factory.mktemp("model")
    path = folder / "adp_SS.lib"
    script = folder / "model.tcl"
    script.write_text(MODEL_SCRIPT.format(netlist=NETLIST, spef=SPEF, sdc=SDC, model=path))
    result = subprocess.run(["sta", "-threads", "1", "-no_init", "-exit", str(script)], cwd=ROOT, capture_output=True,
                            text=True, timeout=300)
    assert result.returncode == 0 and path.exists(), result.stdout[-2000:]
    return path


def check(work, model_path, *options, expect=EXPECT, expect_setup=("rst_n",)):
    setup = ["--expect-setup", *expect_setup] if expect_setup else []
    words = [sys.executable, CHECK, "--mode", "small", "--netlist", NETLIST, "--sdc", SDC,
             "--corner", "SS", SPEF, model_path, "--expect", *expect, *setup,
             "--threads", "1", "--work", work, *options]
    result = subprocess.run([str(word) for word in words], cwd=ROOT, capture_output=True, text=True, timeout=600)
    assert result.stdout.strip(), result.stderr
    return result


def group_end(text, start):
    """Index just past the Liberty group whose header begins at start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return index + 1
    raise ValueError("unclosed group")


def edit_pin(model_path, out_path, pin, change):
    """The model with the given pin group's text passed through change."""
    text = model_path.read_text()
    start = text.index(f'pin("{pin}")')
    end = group_end(text, start)
    out_path.write_text(text[:start] + change(text[start:end]) + text[end:])
    return out_path


def shift_setup(group, ps):
    """A pin group whose setup constraints are ps later."""
    arc = group.index("timing_type : setup_rising")
    end = group_end(group, group.rindex("timing()", 0, arc))
    values = re.sub(r'values\("([^"]*)"\)',
                    lambda match: 'values("' + ",".join(f"{float(value) + ps:.5f}"
                                                        for value in match.group(1).split(",")) + '")',
                    group[arc:end])
    return group[:arc] + values + group[end:]


def without_arcs(group):
    while "timing()" in group:
        start = group.index("timing()")
        group = group[:start] + group[group_end(group, start):]
    return group


def test_matching_model_passes(model, tmp_path):
    result = check(tmp_path, model)
    assert result.returncode == 0, result.stdout
    assert re.search(r"small SS: port delays counted from the mean clock arrival \(apb_pclk [1-9][\d.]* ps, "
                     r"clk [1-9][\d.]* ps\)", result.stdout)
    assert "small SS setup: 11 pins timed flat, 11 with the model, 11 expected" in result.stdout
    assert "small SS hold: 10 pins timed flat, 10 with the model, 10 expected" in result.stdout
    assert re.search(r"small SS hold: 10 of the mode's ports timed in both runs, largest difference [0-9]\.\d\d ps at",
                     result.stdout)
    assert result.stdout.splitlines()[-1] == "PASS model_ports"


def test_setup_arc_off_by_20_ps_fails(model, tmp_path):
    late = edit_pin(model, tmp_path / "late.lib", "est_in_valid", lambda group: shift_setup(group, 20.0))
    result = check(tmp_path, late)
    assert result.returncode == 1, result.stdout
    assert re.search(r"small SS setup est_in_valid: flat [\d.]+ ps \(setup at est_valid_reg/D\), model [\d.]+ ps "
                     r"\(setup\), -1\d\.\d\d ps apart", result.stdout)
    assert "small SS hold est_in_valid" not in result.stdout
    assert result.stdout.splitlines()[-1] == "FAIL model_ports"


def test_arc_off_outside_the_modes_pins_is_shown_not_judged(model, tmp_path):
    late = edit_pin(model, tmp_path / "late.lib", "est_in_valid", lambda group: shift_setup(group, 20.0))
    expect = ["est_out_valid" if pattern == "est_*valid" else pattern for pattern in EXPECT]
    result = check(tmp_path, late, expect=expect)
    assert result.returncode == 0, result.stdout
    assert re.search(r"not judged, outside the mode's pins: small SS setup est_in_valid: flat [\d.]+ ps \(setup at "
                     r"est_valid_reg/D\), model [\d.]+ ps \(setup\), -1\d\.\d\d ps apart", result.stdout)
    assert re.search(r"small SS setup: \d+ other ports timed in both runs and not judged, largest difference "
                     r"1\d\.\d\d ps at est_in_valid", result.stdout)
    assert result.stdout.splitlines()[-1] == "PASS model_ports"


def test_bound_is_shown_not_judged(model, tmp_path):
    result = check(tmp_path, model, "--vars", "reset_bound 900", expect_setup=[])
    assert result.returncode == 0, result.stdout
    assert re.search(r"small SS setup: 1 ports with bounds \(set_max_delay\), not judged, largest difference "
                     r"[\d.]+ ps at rst_n", result.stdout)
    assert result.stdout.splitlines()[-1] == "PASS model_ports"


def test_missed_bound_fails(model, tmp_path):
    result = check(tmp_path, model, "--vars", "reset_bound 5", expect_setup=[])
    assert result.returncode == 1, result.stdout
    assert re.search(r"small SS setup rst_n: bound missed by [\d.]+ ps flat", result.stdout)
    assert result.stdout.splitlines()[-1] == "FAIL model_ports"


def test_missing_expected_pin_and_arcs_fail(model, tmp_path):
    bare = edit_pin(model, tmp_path / "bare.lib", "pred_in_valid", without_arcs)
    result = check(tmp_path, bare, expect=EXPECT + ["scan_in[0]"])
    assert result.returncode == 1, result.stdout
    for check_name in ("setup", "hold"):
        assert f"small SS {check_name} scan_in[0]: expected, no path in either run" in result.stdout
        assert re.search(rf"small SS {check_name} pred_in_valid: timed flat \([\d.]+ ps, {check_name} at "
                         r"pred_valid_reg/D\), not with the model", result.stdout)
    assert "small SS setup: 11 pins timed flat, 10 with the model, 12 expected" in result.stdout
    assert "small SS hold: 10 pins timed flat, 9 with the model, 11 expected" in result.stdout
    assert result.stdout.splitlines()[-1] == "FAIL model_ports"


def test_negative_slack_fails(model, tmp_path):
    result = check(tmp_path, model, "--vars", "chain_budget 990")
    assert result.returncode == 1, result.stdout
    assert re.search(r"small SS setup est_in_valid: slack -[\d.]+ ps flat", result.stdout)
    assert re.search(r"small SS setup est_in_valid: slack -[\d.]+ ps with the model", result.stdout)
    assert "small SS setup apb_psel: slack" not in result.stdout
    assert result.stdout.splitlines()[-1] == "FAIL model_ports"


def test_missing_model_cannot_run(tmp_path):
    result = check(tmp_path, tmp_path / "none.lib")
    assert result.returncode == 1, result.stdout
    assert f"can't run: {tmp_path / 'none.lib'}: missing" in result.stdout
    assert result.stdout.splitlines()[-1] == "FAIL model_ports"


def test_pattern_without_a_port_cannot_run(model, tmp_path):
    result = check(tmp_path, model, expect=EXPECT + ["spare_*"])
    assert result.returncode == 1, result.stdout
    assert "can't run: expected pattern spare_*: matches no port of the netlist" in result.stdout


def test_model_of_another_cell_cannot_run(model, tmp_path):
    other = tmp_path / "other.lib"
    other.write_text(model.read_text().replace('cell ("adp")', 'cell ("adp_spare")'))
    result = check(tmp_path, other)
    assert result.returncode == 1, result.stdout
    assert re.search(r"can't run: .*model_SS.log: no cell for u_adp", result.stdout), result.stdout
    assert result.stdout.splitlines()[-1] == "FAIL model_ports"
