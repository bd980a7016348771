"""capture_masks.py lists the capture points that SRAM read data reaches in a small adp and fails bad netlists."""
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "checks" / "capture_masks.py"
CASES = ROOT / "tests" / "cases"


def masks(netlist, out, *options):
    return subprocess.run([sys.executable, str(SCRIPT), "--netlist", str(netlist), "--out", str(out), *options],
                          cwd=ROOT, capture_output=True, text=True, timeout=300)


def listed(path):
    return [line for line in path.read_text().splitlines() if not line.startswith("#")]


def test_lists_data_gated_and_port_points(tmp_path):
    out = tmp_path / "masks.txt"
    result = masks(CASES / "capture_masks_adp.v", out)
    assert result.returncode == 0, result.stderr
    assert listed(out) == ["gated_0", "gated_1", "u_core.capture", "port data_out[1]"]
    assert "# generated-by: make eco-capture-masks (scripts/checks/capture_masks.py)" in out.read_text()
    assert "4 capture points: 1 flops by data, 2 more flops behind 1 clock gates, 1 output ports" in result.stdout
    assert "clock gate gate: reached, 2 flops behind it" in result.stdout
    assert "u_mem.u_macro: 4 capture points" in result.stdout
    assert "SI pins reached 1, SE pins reached 1" in result.stdout
    assert "1 memory macros, 5 scan flops" in result.stdout


def test_header_names_the_derivative_target(tmp_path):
    out = tmp_path / "masks.txt"
    result = masks(CASES / "capture_masks_adp.v", out, "--target", "make dense-capture-masks")
    assert result.returncode == 0, result.stderr
    assert out.read_text().splitlines()[1] == "# generated-by: make dense-capture-masks (scripts/checks/capture_masks.py)"


def test_fails_when_reads_reach_only_scan_pins(tmp_path):
    text = (CASES / "capture_masks_adp.v").read_text()
    netlist = tmp_path / "scan_pins.v"
    netlist.write_text(text.replace("read_4, read_3, read_2, read_1, read_0", "read_2, read_2, read_1, read_1, read_1"))
    out = tmp_path / "masks.txt"
    result = masks(netlist, out)
    assert result.returncode == 1
    assert "no capture point reached from the memories" in result.stderr
    assert not out.exists()


def test_fails_unknown_cell(tmp_path):
    result = masks(CASES / "capture_masks_unknown_cell.v", tmp_path / "masks.txt")
    assert result.returncode == 1
    assert "unknown cell types: WIDGETx1_ASAP7_75t_R" in result.stderr


def test_fails_without_memory(tmp_path):
    result = masks(CASES / "capture_masks_no_memory.v", tmp_path / "masks.txt")
    assert result.returncode == 1
    assert "no memory macro" in result.stderr


def test_fails_without_scan_flop(tmp_path):
    result = masks(CASES / "capture_masks_no_scan.v", tmp_path / "masks.txt")
    assert result.returncode == 1
    assert "no scan flop" in result.stderr


def test_fails_unreadable_netlist(tmp_path):
    netlist = tmp_path / "broken.v"
    netlist.write_text((CASES / "capture_masks_adp.v").read_text().replace("endmodule", "garbage here ( ;\nendmodule"))
    result = masks(netlist, tmp_path / "masks.txt")
    assert result.returncode == 1
    assert "unparsed statement" in result.stderr
    result = masks(tmp_path / "none.v", tmp_path / "masks.txt")
    assert result.returncode == 1
