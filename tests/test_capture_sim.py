"""capture_sim.py passes a small adp whose captured X are all listed and fails bad masks, netlists and runs."""
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "checks" / "capture_sim.py"
CASE = ROOT / "tests" / "cases" / "capture_sim_adp.v"
sys.path.insert(0, str(pathlib.Path(__file__).parent))
from test_own_checks import simulator  # noqa: E402

# Registers that the register file's read bits reach at D; u_core.blocked only while scan_mode is low
LISTED = ["u_core.capture", "u_core.blocked", "u_gated.sample", "u_apb.sample"]


def write_masks(path, names):
    path.write_text("# Capture points of the small adp\n" + "".join(f"{name}\n" for name in names))
    return path


def capture(tmp_path, masks, netlist=CASE, command=None, *extra):
    words = [sys.executable, SCRIPT, "--simulator", command or simulator(), "--netlist", netlist, "--masks", masks,
             "--work", tmp_path / "work", *extra]
    result = subprocess.run([str(word) for word in words], cwd=ROOT, capture_output=True, text=True, timeout=300)
    assert result.stdout.strip(), result.stderr
    return result


def changed_case(tmp_path, *changes):
    text = CASE.read_text()
    for old, new in changes:
        assert old in text
        text = text.replace(old, new)
    path = tmp_path / "changed.v"
    path.write_text(text)
    return path


def test_passes_when_every_x_is_listed(tmp_path):
    result = capture(tmp_path, write_masks(tmp_path / "masks.txt", LISTED))
    assert result.returncode == 0, result.stdout
    lines = result.stdout.splitlines()
    assert "shift in place of a capture: every register took its predecessor's bit" in lines
    clk = next(line for line in lines if line.startswith("clk capture"))
    assert "15 registers captured" in clk and clk.endswith("2 X captured, 2 of them listed, 2 listed never X")
    apb = next(line for line in lines if line.startswith("apb_pclk capture"))
    assert "2 registers captured" in apb and apb.endswith("1 X captured, 1 of them listed, 3 listed never X")
    assert lines[-1] == "PASS capture_sim"


def test_fails_reached_register_missing_from_masks(tmp_path):
    names = [name for name in LISTED if name != "u_gated.sample"]
    result = capture(tmp_path, write_masks(tmp_path / "masks.txt", names))
    assert result.returncode == 1, result.stdout
    assert "u_gated.sample: captured X on clk, not in the masks" in result.stdout
    assert "unlisted" in (tmp_path / "work" / "captured_x.txt").read_text()
    assert result.stdout.splitlines()[-1] == "FAIL capture_sim"


def test_fails_masks_name_that_is_no_scan_register(tmp_path):
    result = capture(tmp_path, write_masks(tmp_path / "masks.txt", LISTED + ["lockup", "u_core.spare"]))
    assert result.returncode == 1, result.stdout
    assert "lockup: in the masks but no scan register" in result.stdout
    assert "u_core.spare: in the masks but no scan register" in result.stdout
    assert result.stdout.splitlines()[-1] == "FAIL capture_sim"


def test_fails_missing_masks(tmp_path):
    result = capture(tmp_path, tmp_path / "none.txt")
    assert result.returncode == 1, result.stdout
    assert "can't run: can't read the masks" in result.stdout
    assert result.stdout.splitlines()[-1] == "FAIL capture_sim"


@pytest.mark.parametrize("content, message", [(b"\xff\xfe\x00u_core\n", "can't read the masks"),
                                              (b"# only a comment\n\n", "no register named")])
def test_fails_unreadable_or_empty_masks(tmp_path, content, message):
    masks = tmp_path / "masks.txt"
    masks.write_bytes(content)
    result = capture(tmp_path, masks)
    assert result.returncode == 1, result.stdout
    assert message in result.stdout


def test_fails_when_no_x_is_captured_on_clk(tmp_path):
    # The apb_pclk register still captures X, which doesn't count for the clk capture
    netlist = changed_case(tmp_path, ("xor_0 (.A(read_0)", "xor_0 (.A(est_in_valid)"),
                           ("or_1 (.A(read_1)", "or_1 (.A(est_in_valid)"))
    result = capture(tmp_path, write_masks(tmp_path / "masks.txt", LISTED), netlist)
    assert result.returncode == 1, result.stdout
    assert "no register captured X on clk, so the unknown read data reached nothing" in result.stdout
    assert "1 X captured, 1 of them listed" in result.stdout
    assert result.stdout.splitlines()[-1] == "FAIL capture_sim"


def test_fails_misread_shift(tmp_path):
    # With SE tied low, u_core.plain_0 takes D in place of SI on every shift edge
    netlist = changed_case(tmp_path, (".D(q_capture), .SE(scan_en)", ".D(q_capture), .SE(1'b0)"))
    result = capture(tmp_path, write_masks(tmp_path / "masks.txt", LISTED), netlist)
    assert result.returncode == 1, result.stdout
    assert "shift in place of a capture, chain 0:" in result.stdout
    assert result.stdout.splitlines()[-1] == "FAIL capture_sim"


@pytest.mark.parametrize("change, message", [
    ((".SI(scan_in[3])", ".SI(1'b0)"), "chain 3: nothing drives 1'b0"),
    (("endmodule", "  SDFHx1_ASAP7_75t_L stray (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(1'b0), .QN(apb_pready));\n"
                   "endmodule"), "1 of 18 scan flops are on no chain"),
    (("(.rdata_out({read_2, read_1, read_0}),", "(.rdata_out(),"), "no memory macro with a connected output pin"),
])
def test_fails_chain_it_cannot_read(tmp_path, change, message):
    result = capture(tmp_path, write_masks(tmp_path / "masks.txt", LISTED), changed_case(tmp_path, change))
    assert result.returncode == 1, result.stdout
    assert message in result.stdout


@pytest.mark.parametrize("command, message", [
    ("false {files} {top}", "the simulator exited with 1"),
    ("true {files} {top}", "No such file"),
    ("sh -c 'sleep 10' {files} {top}", "the simulation took over 1.0 s"),
    ("sh -c 'for word; do case $word in +record=*) echo 0101 > ${word#+record=};; esac; done' {files} {top}",
     "lines of 8 bits"),
])
def test_fails_run_that_breaks(tmp_path, command, message):
    result = capture(tmp_path, write_masks(tmp_path / "masks.txt", LISTED), CASE, command, "--time-out", "1")
    assert result.returncode == 1, result.stdout
    assert message in result.stdout
    assert result.stdout.splitlines()[-1] == "FAIL capture_sim"


def test_fails_missing_netlist(tmp_path):
    result = capture(tmp_path, write_masks(tmp_path / "masks.txt", LISTED), tmp_path / "none.v")
    assert result.returncode == 1, result.stdout
    assert "can't run" in result.stdout


def test_fails_chain_too_long_for_the_bench(tmp_path):
    flops = "".join(f"  SDFHx1_ASAP7_75t_L long_{index} (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(long_{index - 1}), "
                    f".QN(long_{index}));\n" for index in range(1, 1600))
    netlist = changed_case(tmp_path, (".SI(scan_in[3])", ".SI(long_1599)"),
                           ("endmodule", "  SDFHx1_ASAP7_75t_L long_0 (.CLK(clk), .D(1'b0), .SE(scan_en), "
                                         ".SI(scan_in[3]), .QN(long_0));\n" + flops + "endmodule"))
    result = capture(tmp_path, write_masks(tmp_path / "masks.txt", LISTED), netlist)
    assert result.returncode == 1, result.stdout
    assert "steps, the bench holds 65536" in result.stdout
