#!/usr/bin/env python3
"""scripts/checks/path_classes.py passes a small macro with a path in every class and fails bad ones."""
import collections
import os
import re
import shutil
import subprocess
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from test_checks import PORTS  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "scripts", "checks", "path_classes.py")
DIRECTIONS = {(name if width == 1 else f"{name}[{bit}]"): kind for kind, name, width in PORTS for bit in range(width)}
OUTPUT_PINS = ("Y", "QN", "GCLK")
FLOP = "SDFHx1_ASAP7_75t_L"
BUFFER = "BUFx2_ASAP7_75t_R"


def verilog_name(name):
    return f"\\{name} " if re.search(r"[^\w]", name) else name


def spef_name(name):
    return re.sub(r"([.\[\]])", r"\\\1", name)


def flop_output(name):
    return "q_" + re.sub(r"\W", "_", name)


class Macro:
    """adp's ports around registers and cells named as in the units; every flop joins a scan chain of its clock."""

    def __init__(self):
        self.cells = []
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.chains = {"clk": [], "apb_pclk": []}

    def cell(self, kind, name, **pins):
        self.cells.append((kind, name, pins))
        for pin, net in pins.items():
            node = f"{spef_name(name)}:{pin}"
            if pin in OUTPUT_PINS:
                self.drivers[net] = node
                if DIRECTIONS.get(net) == "output":
                    self.loads.setdefault(net, [])
            elif not net.startswith("1'b"):
                self.loads[net].append(node)

    def flop(self, name, data, clock="clk"):
        net = flop_output(name)
        self.cell(FLOP, name, CLK=clock, D=data, SE="scan_enable", QN=net)
        self.chains["apb_pclk" if clock == "apb_pclk" else "clk"].append(name)
        return net

    def memory(self, name, **pins):
        """A grid SRAM, of whose read data bit 0 is used."""
        self.cell("fakeram_256x128", name, **pins)
        self.cells[-1][2]["rd_out"] = "grid_rd"
        self.drivers["grid_rd[0]"] = f"{spef_name(name)}:rd_out[0]"
        return "grid_rd[0]"

    def buffers(self, name, source, count):
        for _ in range(count):
            index = sum(1 for _, other, _ in self.cells if other.startswith(name))
            net = f"{name}_{index}"
            self.cell(BUFFER, f"{name}{index}", A=source, Y=net)
            source = net
        return source

    def stitch(self, tied=()):
        for chain, (clock, flops) in enumerate(self.chains.items()):
            port = 7 if clock == "apb_pclk" else 0
            source = self.buffers("hold", f"scan_in[{port}]", 4)
            for name in flops:
                pins = next(cell[2] for cell in self.cells if cell[1] == name)
                if name in tied:
                    pins["SI"] = "1'b0"
                else:
                    pins["SI"] = source
                    self.loads[source].append(f"{spef_name(name)}:SI")
                source = pins["QN"]
            self.cell(BUFFER, f"scan_out_buffer_{chain}", A=source, Y=f"scan_out[{port}]")

    def verilog(self):
        wires = sorted((set(self.drivers) | set(self.loads)) - set(DIRECTIONS) - {"grid_rd[0]"})
        lines = ["module adp (" + ", ".join(name for _, name, _ in PORTS) + ");"]
        lines += [f"  {kind} {'[%d:0] ' % (width - 1) if width > 1 else ''}{name};" for kind, name, width in PORTS]
        lines += [f"  wire {wire};" for wire in wires] + ["  wire [127:0] grid_rd;"]
        for kind, name, pins in self.cells:
            joined = ", ".join(f".{pin}({net})" for pin, net in pins.items())
            lines.append(f"  {kind} {verilog_name(name)}({joined});")
        lines += ["endmodule", ""]
        return "\n".join(lines)

    def spef(self, left_out=()):
        lines = ['*SPEF "ieee 1481-1999"', '*DESIGN "adp"', '*DATE ""', '*VENDOR ""', '*PROGRAM ""', '*VERSION ""',
                 '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"', "*DIVIDER /", "*DELIMITER :",
                 "*BUS_DELIMITER []", "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", ""]
        for net, loads in sorted(self.loads.items()):
            if net in left_out:
                continue
            port = DIRECTIONS.get(net)
            driver = net if port == "input" else self.drivers[net]
            connections = [f"*P {net} I"] if port == "input" else [f"*I {driver} O"]
            connections += [f"*I {load} I" for load in loads]
            ends = list(loads)
            if net in DIRECTIONS and port == "output":
                connections.append(f"*P {net} O")
                ends.append(net)
            lines += [f"*D_NET {net} 0.0005", "*CONN"] + connections + ["*CAP", f"1 {net}:1 0.0005", "*RES",
                                                                        f"1 {driver} {net}:1 5"]
            lines += [f"{index} {net}:1 {end} 5" for index, end in enumerate(ends, 2)] + ["*END", ""]
        return "\n".join(lines)


def macro(long_sorter=False, without_sorter=False, tied_scan_input=False, without_gate=False,
          bare_reset_bypass=False, plain_crossing=False, read_synchronizer=False):
    """A path in every class of every mode, each register named after its unit, and hold buffers behind the
    chain, APB and scan inputs, and delay on scan_en and the reset bypass."""
    design = Macro()
    # scan_en reaches the SE pins through a buffer tree, as after the layout's hold repair
    design.buffers("scan_enable_tree", "scan_en", 4)
    design.cell(BUFFER, "scan_enable_root", A="scan_enable_tree_3", Y="scan_enable")
    west = design.flop("u_est.west_valid", design.buffers("hold", "est_in_valid", 3))
    middle = design.flop("u_est.middle_valid", west)
    out = design.flop("u_est.out_valid", middle)
    design.cell(BUFFER, "output_valid", A=out, Y="est_out_valid")

    # Reset synchronizer, whose flops sample the pin on the clock, and the bypass that takes the pin with scan_mode
    # high
    design.cell("INVx1_ASAP7_75t_R", "u_rst_core.pin_low", A="rst_n", Y="reset_asserted")
    design.cell("DFFHQNx1_ASAP7_75t_L", "u_rst_core.stages[0]", CLK="clk", D="reset_asserted", QN="reset_q")
    design.cell("DFFHQNx1_ASAP7_75t_L", "u_rst_core.stages[1]", CLK="clk", D="reset_q", QN="reset_sync")
    design.cell("INVx1_ASAP7_75t_R", "u_rst_core.not_scan", A="scan_mode", Y="functional")
    pin = "rst_n" if bare_reset_bypass else design.buffers("reset_pin", "rst_n", 4)
    design.cell("OA22x2_ASAP7_75t_R", "u_rst_core.bypass", A1="functional", A2=pin, B1="scan_mode",
                B2="reset_sync", Y="core_reset")
    design.flop("u_drain.valid", "core_reset")
    if read_synchronizer:
        design.flop("u_drain.synchronized", "reset_sync")

    select = design.flop("u_apb.select", design.buffers("hold", "apb_psel", 3), "apb_pclk")
    design.cell(BUFFER, "output_ready", A=select, Y="apb_pready")
    word = design.flop("u_cfg.u_apb_side.hold0", select, "apb_pclk")
    configured = design.flop("u_cfg.u_core_side.cfg0", word)
    design.flop("u_cfg.u_core_side.acknowledge", configured)
    if plain_crossing:
        design.cell("DFFHQNx1_ASAP7_75t_L", "u_cfg.u_core_side.plain0", CLK="clk", D=word, QN="plain_q")

    # Engine behind its clock gate, reading and writing the grid
    engine_clock = "clk"
    if not without_gate:
        engine_clock = "engine_clock"
        design.cell("ICGx1_ASAP7_75t_L", "u_engine.u_gate.u_cell", CLK="clk", ENA=configured, SE="scan_enable",
                    GCLK=engine_clock)
    request = flop_output("u_engine.u_seq.read")
    # No access while the core is in reset; the memory's hold time is the longest of any input
    design.cell("AND2x2_ASAP7_75t_R", "u_grid.enable", A=request, B="core_reset", Y="grid_enable")
    grid_word = design.memory("u_grid.banks[0].u_bank.u_macro", clk="clk", ce_in="grid_enable", we_in="grid_enable")
    read = design.flop("u_grid.eng_rd_word0", grid_word)
    sample = design.flop("u_engine.u_fft.x0", read, engine_clock)
    design.flop("u_engine.u_seq.read", sample, engine_clock)

    power = design.flop("u_select.power0", sample)
    key = power
    if long_sorter:
        key = design.buffers("sorter_delay", power, 60)
    if without_sorter:
        sorted_key = design.flop("u_select.key0", key)
    else:
        sorted_key = design.flop("u_select.u_sorter.key0", key)
    weight = design.flop("u_predict.w0", sorted_key)
    design.flop("u_recon.p0", weight)
    design.stitch(tied={"u_recon.p0"} if tied_scan_input else ())
    return design


TEST_MODES = ("--shift-vars", "scan_en_timed 1", "--capture-sdc", os.path.join(ROOT, "constraints", "capture.sdc"))


def run_check(folder, design, *replace, left_out=()):
    netlist = os.path.join(folder, "adp.v")
    spef = os.path.join(folder, "adp.spef")
    with open(netlist, "w") as handle:
        handle.write(design.verilog())
    with open(spef, "w") as handle:
        handle.write(design.spef(left_out))
    arguments = {"--netlist": netlist, "--spef-ss": spef, "--spef-ff": spef,
                 "--work": os.path.join(folder, "work")}
    arguments.update(dict(zip(replace[::2], replace[1::2])))
    result = subprocess.run([sys.executable, CHECK] + [word for pair in arguments.items() for word in pair],
                            cwd=ROOT, capture_output=True, text=True, timeout=600)
    return result


class PathClasses(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.mkdtemp(prefix="path_classes_")

    def tearDown(self):
        shutil.rmtree(self.folder, ignore_errors=True)

    def test_every_class_met_passes(self):
        result = run_check(self.folder, macro())
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertEqual(result.stdout.splitlines()[-1], "PASS path_classes")
        self.assertRegex(result.stdout, r"\nsorter +1 +\d+\.\d +\d+\.\d\n")
        self.assertRegex(result.stdout, r"\nclock crossings +1 +\d+\.\d +n/a\n")
        self.assertRegex(result.stdout, r"\nchain ports +0 +3 +3\n")
        self.assertRegex(result.stdout, r"\nscan +8 +0 +8\n")
        self.assertRegex(result.stdout, r"\nshift mode +\d+ +\d+\.\d +\d+\.\d\n")
        self.assertIn("shift mode at SS: 15 of 15 scan inputs (SI) timed", result.stdout)
        self.assertNotIn("capture mode", result.stdout)
        with open(os.path.join(self.folder, "work", "path_classes.txt")) as handle:
            self.assertEqual(handle.read(), result.stdout)

    def test_test_modes_met_pass(self):
        result = run_check(self.folder, macro(plain_crossing=True), *TEST_MODES)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertEqual(result.stdout.splitlines()[-1], "PASS path_classes")
        shift = result.stdout[result.stdout.index("\nshift mode, scan_en timed\n"):]
        capture = result.stdout[result.stdout.index("\ncapture mode\n"):]
        self.assertRegex(shift, r"\nscan enable +16 +\d+\.\d +\d+\.\d\n")
        self.assertRegex(capture, r"\nresets from pins +\d+ +\d+\.\d +\d+\.\d\n")
        self.assertRegex(capture, r"\nclock-gate enables +1 +\d+\.\d +\d+\.\d\n")
        self.assertRegex(capture, r"\nclock crossings +2 +\d+\.\d +n/a\n")
        self.assertNotRegex(capture, r"\nscan enable ")
        self.assertIn("\n2 clock-crossing endpoints in capture mode, 1 of them not the D pin of a scan flip-flop\n"
                      "not a scan flip-flop's D pin: u_cfg.u_core_side.plain0/D (DFFHQNx1_ASAP7_75t_L)\n", capture)
        self.assertIn("shift mode at FF: 15 of 15 scan inputs (SI) timed", shift)
        self.assertIn("\ncapture mode at SS: 2 reset synchronizer flip-flops, paths from them end at 1 pins, 0 of them "
                      "outside the synchronizers\n", capture)

    def test_negative_capture_slack_fails(self):
        result = run_check(self.folder, macro(bare_reset_bypass=True), *TEST_MODES)
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        # The only finding: the functional and shift modes false-path hold from the reset pins
        lines = result.stdout.splitlines()
        sessions = next(index for index, line in enumerate(lines) if re.fullmatch(r"6 sta sessions in \d+ s", line))
        self.assertEqual(len(lines[sessions + 1:-1]), 1, result.stdout)
        self.assertRegex(lines[sessions + 1], r"^capture mode: resets from pins: hold slack -\d+\.\d ps at FF, "
                                              r"rst_n -> u_grid\.banks\[0\]\.u_bank\.u_macro/(ce|we)_in$")
        self.assertEqual(lines[-1], "FAIL path_classes")

    def test_read_synchronizer_in_capture_fails(self):
        result = run_check(self.folder, macro(read_synchronizer=True), *TEST_MODES)
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("\ncapture mode: a reset synchronizer is read at u_drain.synchronized/D at SS\n", result.stdout)
        self.assertEqual(result.stdout.splitlines()[-1], "FAIL path_classes")

    def test_capture_class_without_endpoint_fails(self):
        result = run_check(self.folder, macro(without_gate=True), *TEST_MODES)
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("\ncapture mode: clock-gate enables: no timed endpoint\n", result.stdout)
        self.assertEqual(result.stdout.splitlines()[-1], "FAIL path_classes")

    def test_negative_setup_slack_fails(self):
        result = run_check(self.folder, macro(long_sorter=True))
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertRegex(result.stdout, r"\nsorter: setup slack -\d+\.\d ps at SS, u_select\.power0/QN -> "
                                        r"u_select\.u_sorter\.key0/D\n")
        self.assertEqual(result.stdout.splitlines()[-1], "FAIL path_classes")

    def test_class_without_endpoint_fails(self):
        result = run_check(self.folder, macro(without_sorter=True))
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("\nsorter: no timed endpoint\n", result.stdout)
        self.assertEqual(result.stdout.splitlines()[-1], "FAIL path_classes")

    def test_untimed_scan_input_fails(self):
        result = run_check(self.folder, macro(tied_scan_input=True))
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("\nshift mode: 1 of 15 scan inputs (SI) not timed at SS\n", result.stdout)
        self.assertEqual(result.stdout.splitlines()[-1], "FAIL path_classes")

    def test_net_without_parasitics_fails(self):
        result = run_check(self.folder, macro(), left_out={"q_u_predict_w0"})
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        failed = re.search(r"can't run: sta exited with 1 \(log (.*\.log)\)", result.stdout)
        self.assertIsNotNone(failed, result.stdout)
        with open(failed.group(1)) as handle:
            self.assertIn("u_predict.w0/QN drives 2 loads without parasitics", handle.read())
        self.assertEqual(result.stdout.splitlines()[-1], "FAIL path_classes")

    def test_unpaired_shift_variables_fail(self):
        result = run_check(self.folder, macro(), "--shift-vars", "scan_en_timed")
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("can't run: --shift-vars 'scan_en_timed': not pairs of name and value", result.stdout)
        self.assertEqual(result.stdout.splitlines()[-1], "FAIL path_classes")

    def test_missing_spef_fails(self):
        missing = os.path.join(self.folder, "none.spef")
        result = run_check(self.folder, macro(), "--spef-ff", missing)
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn(f"can't run: {missing}: missing", result.stdout)
        self.assertEqual(result.stdout.splitlines()[-1], "FAIL path_classes")


if __name__ == "__main__":
    unittest.main()
