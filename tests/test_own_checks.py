"""The checks of scripts/checks pass on small good cases and fail on bad ones."""
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
CHECKS = ROOT / "scripts" / "checks"
sys.path.insert(0, str(pathlib.Path(__file__).parent))
from test_checks import PORTS  # noqa: E402

CHAIN_BITS = [name if width == 1 else f"{name}[{bit}]" for _, name, width in PORTS
              if name.startswith("est_in_") or name.startswith("pred_in_") for bit in range(width)]


def run(*command):
    result = subprocess.run([str(word) for word in command], cwd=ROOT, capture_output=True, text=True, timeout=1800)
    assert result.stdout.strip(), result.stderr
    return result


def check(name, *arguments):
    return run(sys.executable, CHECKS / f"{name}.py", *arguments)


def simulator():
    result = subprocess.run(["make", "-s", "-f", "tools/checks.mk", "--eval", "show: ; @echo $(CHECK_SIMULATE)",
                             "show"], cwd=ROOT, capture_output=True, text=True, check=True)
    return result.stdout.strip()


def netlist(cells, wires=()):
    """adp's ports around the given cell lines."""
    lines = ["module adp (" + ", ".join(name for _, name, _ in PORTS) + ");"]
    lines += [f"  {kind} {'[%d:0] ' % (width - 1) if width > 1 else ''}{name};" for kind, name, width in PORTS]
    lines += [f"  wire {wire};" for wire in wires] + [f"  {cell}" for cell in cells] + ["endmodule", ""]
    return "\n".join(lines)


def write(path, text):
    path.write_text(text)
    return path


# Scan shift
def scan_netlist(cut_enable=False):
    """Chain i holds i + 2 scan flops; chain 2 has a lockup latch, chain 3 an inverter, chain 5 a buffer."""
    cells, wires = [], []
    for chain in range(8):
        clock = "apb_pclk" if chain == 7 else "clk"
        previous = f"scan_in[{chain}]"
        for index in range(chain + 2):
            net = f"chain_{chain}_{index}"
            wires.append(net)
            enable = "1'b0" if cut_enable and (chain, index) == (4, 3) else "scan_en"
            cells.append(f"SDFHx1_ASAP7_75t_L flop_{chain}_{index} (.CLK({clock}), .D(1'b0), .SE({enable}), "
                         f".SI({previous}), .QN({net}));")
            previous = net
            if (chain, index) == (2, 1):
                wires.append("lockup_2")
                cells.append(f"DLLx1_ASAP7_75t_L lockup (.CLK({clock}), .D({previous}), .Q(lockup_2));")
                previous = "lockup_2"
        part = {3: "INVx1_ASAP7_75t_R", 5: "BUFx2_ASAP7_75t_SL"}.get(chain, "BUFx2_ASAP7_75t_L")
        cells.append(f"{part} out_{chain} (.A({previous}), .Y(scan_out[{chain}]));")
    return netlist(cells, wires)


def test_scan_shift_passes_good_chains(tmp_path):
    result = check("scan_shift", "--simulator", simulator(), "--work", tmp_path,
                   "--netlist", write(tmp_path / "good.v", scan_netlist()))
    assert result.returncode == 0, result.stdout
    assert "chain 3: 5 registers, not inverting; shifts through" in result.stdout
    assert "chain 4: 6 registers, not inverting; shifts through" in result.stdout
    assert result.stdout.splitlines()[-1] == "PASS scan_shift"


def test_scan_shift_fails_flop_without_shift_enable(tmp_path):
    result = check("scan_shift", "--simulator", simulator(), "--work", tmp_path,
                   "--netlist", write(tmp_path / "cut.v", scan_netlist(cut_enable=True)))
    assert result.returncode == 1, result.stdout
    assert "chain 4: 6 registers, not inverting; scan_out differs" in result.stdout
    assert result.stdout.splitlines()[-1] == "FAIL scan_shift"


def test_scan_shift_fails_broken_chain(tmp_path):
    text = scan_netlist().replace(".SI(chain_6_3)", ".SI(1'b0)")
    result = check("scan_shift", "--simulator", simulator(), "--work", tmp_path,
                   "--netlist", write(tmp_path / "broken.v", text))
    assert result.returncode == 1, result.stdout
    assert "chain 6: nothing drives 1'b0" in result.stdout


def test_scan_shift_fails_flop_off_the_chains(tmp_path):
    text = scan_netlist().replace("endmodule", "  SDFHx1_ASAP7_75t_L stray (.CLK(clk), .D(1'b0), .SE(scan_en), "
                                  ".SI(1'b0), .QN(apb_pready));\nendmodule")
    result = check("scan_shift", "--simulator", simulator(), "--work", tmp_path,
                   "--netlist", write(tmp_path / "stray.v", text))
    assert result.returncode == 1, result.stdout
    assert "1 of 45 scan flops are on no chain" in result.stdout


# Four-state reset
def reset_netlist(reset_removed=False, synchronized=False):
    """Chain valid registers with a synchronous reset, apb_pready low in the APB reset. Synchronized, the
    core reset passes two flops first, so the chain outputs are known from the third clk edge."""
    cells = ["TIELOx1_ASAP7_75t_L tie (.L(apb_pslverr));", "INVx1_ASAP7_75t_L apb_reset (.A(apb_presetn), .Y(apb_d));",
             "SDFHx1_ASAP7_75t_L ready (.CLK(apb_pclk), .D(apb_d), .SE(scan_en), .SI(scan_in[7]), .QN(apb_pready));"]
    wires = ["apb_d"]
    core_reset = "rst_n"
    if synchronized:
        cells += ["DFFHQNx1_ASAP7_75t_L sync_0 (.CLK(clk), .D(rst_n), .QN(sync_0_n));",
                  "DFFHQNx1_ASAP7_75t_L sync_1 (.CLK(clk), .D(sync_0_n), .QN(core_rst_n));"]
        wires += ["sync_0_n", "core_rst_n"]
        core_reset = "core_rst_n"
    for index, (source, target) in enumerate([("est_in_valid", "est_out_valid"), ("pred_in_valid", "pred_out_valid"),
                                              ("pred_in_side[4]", "pred_out_side[4]")]):
        reset = "1'b1" if reset_removed and index == 1 else core_reset
        wires.append(f"d_{index}")
        cells += [f"NAND2xp5_ASAP7_75t_R gate_{index} (.A({reset}), .B({source}), .Y(d_{index}));",
                  f"SDFHx1_ASAP7_75t_L valid_{index} (.CLK(clk), .D(d_{index}), .SE(scan_en), .SI(scan_in[{index}]), "
                  f".QN({target}));"]
    return netlist(cells, wires)


def test_reset_passes_registers_with_reset(tmp_path):
    result = check("reset_x", "--simulator", simulator(), "--work", tmp_path,
                   "--netlist", write(tmp_path / "good.v", reset_netlist()))
    assert result.returncode == 0, result.stdout
    assert result.stdout.splitlines()[-1] == "PASS reset_x"


def test_reset_fails_valid_register_without_reset(tmp_path):
    result = check("reset_x", "--simulator", simulator(), "--work", tmp_path,
                   "--netlist", write(tmp_path / "bad.v", reset_netlist(reset_removed=True)))
    assert result.returncode == 1, result.stdout
    assert "pred_out_valid: unknown in" in result.stdout
    assert "est_out_valid: known" in result.stdout
    assert result.stdout.splitlines()[-1] == "FAIL reset_x"


def test_reset_synchronized_known_from_the_third_edge(tmp_path):
    netlist_path = write(tmp_path / "synchronized.v", reset_netlist(synchronized=True))
    result = check("reset_x", "--simulator", simulator(), "--work", tmp_path, "--netlist", netlist_path,
                   "--clk-edge", "3")
    assert result.returncode == 0, result.stdout
    assert "est_out_valid: known from clk edge 3" in result.stdout
    result = check("reset_x", "--simulator", simulator(), "--work", tmp_path, "--netlist", netlist_path)
    assert result.returncode == 1, result.stdout
    assert "est_out_valid: unknown in 2 samples" in result.stdout
    assert result.stdout.splitlines()[-1] == "FAIL reset_x"


def test_reset_fails_missing_netlist(tmp_path):
    result = check("reset_x", "--simulator", simulator(), "--work", tmp_path, "--netlist", tmp_path / "none.v")
    assert result.returncode == 1, result.stdout
    assert "can't run" in result.stdout


# Flat timing of two copies
VIEW_SCRIPT = """source flow/settings.tcl
foreach lib [kit_libs {corner}] {{ read_liberty $lib }}
read_verilog {netlist}
link_design adp
read_spef {spef}
create_clock -name clk -period 941 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_transition 27 [get_ports {{est_in_* pred_in_*}}]
write_timing_model -library_name adp_{corner} {view}
"""


def pair_case(folder):
    """A macro that registers each chain input and output behind port buffers, its SPEF with the port
    nets, and one view a corner. The views of sta have scalar checks, so they are written at the input
    slew that the other copy's output buffer gives."""
    cells, wires = [], []
    for bit in CHAIN_BITS:
        tag = bit.replace("[", "_").replace("]", "")
        out = bit.replace("_in_", "_out_")
        wires += [f"{tag}_{stage}" for stage in ("in", "q", "out")]
        cells += [f"BUFx2_ASAP7_75t_R {tag}_input (.A({bit}), .Y({tag}_in));",
                  f"DFFHQNx1_ASAP7_75t_L {tag}_west (.CLK(clk), .D({tag}_in), .QN({tag}_q));",
                  f"DFFHQNx1_ASAP7_75t_L {tag}_east (.CLK(clk), .D({tag}_q), .QN({tag}_out));",
                  f"BUFx4_ASAP7_75t_R {tag}_output (.A({tag}_out), .Y({out}));"]
    netlist_path = write(folder / "macro.v", netlist(cells, wires))
    spef = ['*SPEF "ieee 1481-1999"', '*DESIGN "adp"', '*DATE ""', '*VENDOR ""', '*PROGRAM ""', '*VERSION ""',
            '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER []",
            "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", ""]
    for bit in CHAIN_BITS:
        tag = bit.replace("[", "_").replace("]", "")
        out = bit.replace("_in_", "_out_")
        for port, direction, pin in ((bit, "I", f"{tag}_input:A I"), (out, "O", f"{tag}_output:Y O")):
            spef += [f"*D_NET {port} 0.002", "*CONN", f"*P {port} {direction}", f"*I {pin}", "*CAP",
                     f"1 {port}:1 0.002", "*RES", f"1 {port} {port}:1 50", f"2 {port}:1 {pin.split()[0]} 50",
                     "*END", ""]
    flops = [f"{bit.replace('[', '_').replace(']', '')}_{side}" for bit in CHAIN_BITS for side in ("west", "east")]
    spef += ["*D_NET clk 0.03", "*CONN", "*P clk I"] + [f"*I {flop}:CLK I" for flop in flops]
    spef += ["*CAP", "1 clk:1 0.03", "*RES", "1 clk clk:1 50"]
    spef += [f"{n} clk:1 {flop}:CLK 20" for n, flop in enumerate(flops, 2)] + ["*END", ""]
    spef_path = write(folder / "macro.spef", "\n".join(spef))
    views = {}
    for corner in ("SS", "FF"):
        views[corner] = folder / f"adp_{corner}.lib"
        script = write(folder / f"view_{corner}.tcl", VIEW_SCRIPT.format(corner=corner, netlist=netlist_path,
                                                                        spef=spef_path, view=views[corner]))
        result = run("sta", "-no_init", "-exit", script)
        assert result.returncode == 0 and views[corner].exists(), result.stdout[-2000:]
    return netlist_path, spef_path, views


@pytest.fixture(scope="module")
def pair(tmp_path_factory):
    return pair_case(tmp_path_factory.mktemp("pair"))


def test_flat_pair_passes_matching_views(pair, tmp_path):
    netlist_path, spef_path, views = pair
    result = check("flat_pair", "--netlist", netlist_path, "--lef", write(tmp_path / "adp.lef", abstract()),
                   "--corner", "SS", spef_path, views["SS"], "--corner", "FF", spef_path, views["FF"],
                   "--work", tmp_path)
    assert result.returncode == 0, result.stdout
    for line in ("SS setup: 170 chain paths", "SS hold: 170 chain paths", "FF hold: 170 chain paths"):
        assert line in result.stdout
    assert result.stdout.splitlines()[-1] == "PASS flat_pair"


def test_flat_pair_fails_views_of_swapped_corners(pair, tmp_path):
    netlist_path, spef_path, views = pair
    result = check("flat_pair", "--netlist", netlist_path, "--lef", write(tmp_path / "adp.lef", abstract()),
                   "--corner", "SS", spef_path, views["FF"], "--corner", "FF", spef_path, views["SS"],
                   "--work", tmp_path)
    assert result.returncode == 1, result.stdout
    assert "SS setup est_in_valid: flat" in result.stdout
    assert result.stdout.splitlines()[-1] == "FAIL flat_pair"


@pytest.mark.parametrize("old, new, count", [("est_in_side[19]", "spare_side", 169),
                                             ("est_out_valid", "est_in_spare", 171)])
def test_flat_pair_fails_chain_pins_other_than_the_lef(pair, tmp_path, old, new, count):
    netlist_path, spef_path, views = pair
    text = abstract().replace(f"PIN {old}", f"PIN {new}").replace(f"END {old}", f"END {new}")
    result = check("flat_pair", "--netlist", netlist_path, "--lef", write(tmp_path / "changed.lef", text),
                   "--corner", "SS", spef_path, views["SS"], "--work", tmp_path)
    assert result.returncode == 1, result.stdout
    assert f"found 170 west chain pins on u_east, the LEF has {count}" in result.stdout
    assert result.stdout.splitlines()[-1] == "FAIL flat_pair"


def group_end(text, start):
    """Index just past the Liberty group whose header begins at start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return index + 1
    raise ValueError("unclosed group")


def test_flat_pair_fails_pin_without_a_path_in_the_view(pair, tmp_path):
    netlist_path, spef_path, views = pair
    text = views["SS"].read_text()
    start = text.index('pin("est_in_valid")')
    end = group_end(text, start)
    pin = text[start:end]
    while "timing()" in pin:
        arc = pin.index("timing()")
        pin = pin[:arc] + pin[group_end(pin, arc):]
    view = write(tmp_path / "adp_SS.lib", text[:start] + pin + text[end:])
    result = check("flat_pair", "--netlist", netlist_path, "--lef", write(tmp_path / "adp.lef", abstract()),
                   "--corner", "SS", spef_path, view, "--work", tmp_path)
    assert result.returncode == 1, result.stdout
    assert "SS hold est_in_valid: no path" in result.stdout
    assert "SS setup: 169 chain paths for the 170 west chain pins of the LEF" in result.stdout
    assert result.stdout.splitlines()[-1] == "FAIL flat_pair"


def test_flat_pair_fails_missing_lef(pair, tmp_path):
    netlist_path, spef_path, views = pair
    result = check("flat_pair", "--netlist", netlist_path, "--lef", tmp_path / "none.lef",
                   "--corner", "SS", spef_path, views["SS"], "--work", tmp_path)
    assert result.returncode == 1, result.stdout
    assert "none.lef: missing" in result.stdout


# SLVT share
def test_slvt_share_over_limit_fails(tmp_path):
    cells = ["INVx1_ASAP7_75t_SL one (.A(rst_n), .Y(apb_pready));", "INVx1_ASAP7_75t_L two (.A(clk), .Y(apb_pslverr));",
             "TAPCELL_ASAP7_75t_L tap ();"]
    result = check("slvt_share", write(tmp_path / "half.v", netlist(cells)))
    assert result.returncode == 1, result.stdout
    assert "SLVT cells are 50.0% of the standard cells, over 35%" in result.stdout


def test_slvt_share_under_limit_passes(tmp_path):
    cells = ["INVx1_ASAP7_75t_SL one (.A(rst_n), .Y(apb_pready));", "INVx1_ASAP7_75t_L two (.A(clk), .Y(apb_pslverr));",
             "BUFx2_ASAP7_75t_R three (.A(scan_en), .Y(scan_out[0]));"]
    result = check("slvt_share", write(tmp_path / "third.v", netlist(cells)))
    assert result.returncode == 0, result.stdout


def test_slvt_share_fails_unparsed_netlist(tmp_path):
    result = check("slvt_share", write(tmp_path / "bad.v", netlist(["INVx1_ASAP7_75t_L one (.A(clk), .Y(apb_pready))"])
                                       .replace("endmodule", "always @(posedge clk);\nendmodule")))
    assert result.returncode == 1, result.stdout
    assert "unparsed statement" in result.stdout


# LEF abstract
def abstract(width=9.6, moved_pin=None, open_track=None):
    """adp with its chain pins on M4 tracks, 0.096 um apart, and M7 obstructed over the whole outline;
    open_track (x in um) leaves one track's wire open."""
    height = 20.0
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "UNITS", "    DATABASE MICRONS 1000 ;",
             "END UNITS", "", "MACRO adp", "  CLASS BLOCK ;", f"  SIZE {width:.3f} BY {height} ;"]
    for index, west in enumerate(CHAIN_BITS):
        for name, x0, x1, direction in ((west, 0, 0.48, "INPUT"),
                                        (west.replace("_in_", "_out_"), width - 0.48, width, "OUTPUT")):
            y = 0.012 + 0.096 * (index + 1) + (0.048 if name == moved_pin else 0)
            lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "    PORT",
                      "      LAYER M4 ;", f"        RECT {x0:.3f} {y - 0.012:.3f} {x1:.3f} {y + 0.012:.3f} ;",
                      "    END", f"  END {name}"]
    lines += ["  OBS", "    LAYER M7 ;"]
    if open_track is None:
        lines.append(f"     RECT 0 0 {width:.3f} {height} ;")
    else:
        lines.append(f"     RECT 0 0 {open_track - 0.008:.3f} {height} ;")
        lines.append(f"     RECT {open_track + 0.008:.3f} 0 {width:.3f} {height} ;")
    lines += ["  END", "END adp", "", "END LIBRARY", ""]
    return "\n".join(lines)


def test_lef_pins_pass_matched_pins(tmp_path):
    result = check("lef_pins", write(tmp_path / "good.lef", abstract()))
    assert result.returncode == 0, result.stdout
    assert result.stdout.splitlines()[-1] == "PASS lef_pins"


def test_lef_pins_fail_east_pin_one_track_off(tmp_path):
    result = check("lef_pins", write(tmp_path / "moved.lef", abstract(moved_pin="pred_out_side[3]")))
    assert result.returncode == 1, result.stdout
    assert "pred_in_side[3] and pred_out_side[3]: differ in layer, height or shape" in result.stdout


def test_lef_pins_fail_missing_pin(tmp_path):
    text = abstract().replace("PIN est_out_data[7]", "PIN spare_out").replace("END est_out_data[7]", "END spare_out")
    result = check("lef_pins", write(tmp_path / "missing.lef", text))
    assert result.returncode == 1, result.stdout
    assert "est_out_data[7]: no pin shape in the abstract" in result.stdout


def layout(path, wires, width=9.6, height=20.0):
    """A GDS of adp with M7 wires 0.032 um wide at the given x centres (um), over the full height."""
    import klayout.db as kdb

    gds = kdb.Layout()
    gds.dbu = 0.00025
    top = gds.create_cell("adp")
    top.shapes(gds.layer(235, 0)).insert(kdb.DBox(0, 0, width, height))
    for x in wires:
        top.shapes(gds.layer(70, 0)).insert(kdb.DBox(x - 0.016, 0, x + 0.016, height))
    gds.write(str(path))
    return path


def test_m7_reserve_passes_whole_obstruction(tmp_path):
    result = check("m7_reserve", write(tmp_path / "good.lef", abstract()))
    assert result.returncode == 0, result.stdout
    assert "abstract: 50 reserved and 100 own M7 tracks obstructed over the full height of 20 um" in result.stdout
    assert "8 abutted copies: 400 reserved tracks, every 0.192 um" in result.stdout


def test_m7_reserve_fails_open_reserved_track(tmp_path):
    result = check("m7_reserve", write(tmp_path / "gap.lef", abstract(open_track=1.360)))
    assert result.returncode == 1, result.stdout
    assert "reserved M7 track at x 1.360 um: not obstructed over the full height" in result.stdout


def test_m7_reserve_fails_open_own_track(tmp_path):
    result = check("m7_reserve", write(tmp_path / "own.lef", abstract(open_track=2.384)))
    assert result.returncode == 1, result.stdout
    assert "own M7 track at x 2.384 um: not obstructed over the full height" in result.stdout


def test_m7_reserve_fails_short_obstruction(tmp_path):
    text = abstract().replace("RECT 0 0 9.600 20.0 ;", "RECT 0 0 9.600 12.0 ;")
    result = check("m7_reserve", write(tmp_path / "short.lef", text))
    assert result.returncode == 1, result.stdout
    assert "reserved M7 track at x 0.016 um: not obstructed over the full height" in result.stdout


def test_m7_reserve_fails_width_off_the_grid(tmp_path):
    result = check("m7_reserve", write(tmp_path / "wide.lef", abstract(width=9.664)))
    assert result.returncode == 1, result.stdout
    assert "width 9.664 um is not a whole number of 0.192 um periods" in result.stdout


def test_m7_reserve_passes_layout_on_own_tracks(tmp_path):
    # Own tracks on both sides of the reserved one at 1.360 um; their wires end just at its spacing
    gds = layout(tmp_path / "good.gds", [0.080, 1.296, 1.424, 9.584])
    result = check("m7_reserve", write(tmp_path / "good.lef", abstract()), "--gds", gds)
    assert result.returncode == 0, result.stdout
    assert "layout: 4 M7 shapes, none within a reserved track's wire and spacing over 20 um" in result.stdout


def test_m7_reserve_fails_layout_metal_on_reserved_track(tmp_path):
    gds = layout(tmp_path / "bad.gds", [0.080, 1.360])
    result = check("m7_reserve", write(tmp_path / "good.lef", abstract()), "--gds", gds)
    assert result.returncode == 1, result.stdout
    assert ("layout M7 metal in a reserved track's wire or spacing: (1.344, 0.000) to (1.376, 20.000) um"
            in result.stdout)


def test_m7_reserve_fails_layout_wire_off_track_in_spacing(tmp_path):
    gds = layout(tmp_path / "near.gds", [1.400])
    result = check("m7_reserve", write(tmp_path / "good.lef", abstract()), "--gds", gds)
    assert result.returncode == 1, result.stdout
    assert "layout M7 metal in a reserved track's wire or spacing: (1.384, 0.000) to (1.408, 20.000) um" in result.stdout


def test_m7_reserve_fails_layout_without_m7(tmp_path):
    gds = layout(tmp_path / "empty.gds", [])
    result = check("m7_reserve", write(tmp_path / "good.lef", abstract()), "--gds", gds)
    assert result.returncode == 1, result.stdout
    assert "no M7 shape at all on 70/0" in result.stdout


def planted(tmp_path, name, changes):
    """A copy of one RTL file with its text changed, as --replace takes it. Each change replaces the
    last occurrence of its old text."""
    text = (ROOT / "rtl" / name).read_text()
    for old, new in changes:
        at = text.rindex(old)
        text = text[:at] + new + text[at + len(old):]
    path = tmp_path / name
    path.write_text(text)
    return f"rtl/{name}={path}"


def bench_inside(tmp_path, *replace):
    words = ["--simulator", simulator(), "--test", "config", "--work", tmp_path / "work"]
    for pair in replace:
        words += ["--replace", pair]
    return check("bench_inside", *words)


def test_bench_inside_passes_the_rtl(tmp_path):
    result = bench_inside(tmp_path)
    assert result.returncode == 0, result.stdout
    assert result.stdout.splitlines() == ["config: pass", "PASS bench_inside"]


@pytest.mark.parametrize("name, changes, message", [
    # The core copies the configuration word in every cycle (the last 'if (take)', on cfg_carrier)
    ("adp_cfg_core.sv", [("if (take) begin", "if (1'b1) begin")], "core configuration changed without a take"),
    ("adp_select.sv", [("settle     <= shift_valid;", "settle     <= 1'b1;")], "selector clock runs after"),
    # The APB side's copy of the core's status request is inverted
    ("adp_cfg_apb.sv", [(".q   (status_request_sync)", ".q   (status_request_sampled)"),
                        ("    logic status_request_sync;\n",
                         "    logic status_request_sync;\n    logic status_request_sampled;\n\n"
                         "    assign status_request_sync = !status_request_sampled;\n")],
     "STATUS copied from a status request that the synchronizer had not carried"),
    ("adp_select.sv", [("shift_index[5:0] == 6'd63", "shift_index[5:0] != 6'd63")],
     "free before all their bins entered the sorter"),
])
def test_bench_inside_fails_a_planted_fault(tmp_path, name, changes, message):
    result = bench_inside(tmp_path, planted(tmp_path, name, changes))
    assert result.returncode == 1, result.stdout
    assert message in result.stdout
    assert result.stdout.splitlines()[-1] == "FAIL bench_inside"
