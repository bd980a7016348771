#!/usr/bin/env python3
"""The project's own layout checks fail on bad inputs and pass on good ones."""
import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
PORTS = [("input", "clk", 1), ("input", "rst_n", 1), ("input", "apb_pclk", 1), ("input", "apb_presetn", 1),
         ("input", "apb_paddr", 8), ("input", "apb_psel", 1), ("input", "apb_penable", 1), ("input", "apb_pwrite", 1),
         ("input", "apb_pwdata", 32), ("output", "apb_prdata", 32), ("output", "apb_pready", 1),
         ("output", "apb_pslverr", 1), ("input", "est_in_valid", 1), ("input", "est_in_data", 64),
         ("input", "est_in_side", 20), ("output", "est_out_valid", 1), ("output", "est_out_data", 64),
         ("output", "est_out_side", 20), ("input", "pred_in_valid", 1), ("input", "pred_in_data", 64),
         ("input", "pred_in_side", 20), ("output", "pred_out_valid", 1), ("output", "pred_out_data", 64),
         ("output", "pred_out_side", 20), ("input", "scan_en", 1), ("input", "scan_mode", 1),
         ("input", "scan_in", 8), ("output", "scan_out", 8)]


def tcl(script):
    return subprocess.run(["tclsh"], input=f"cd {ROOT}; source flow/settings.tcl; {script}",
                          capture_output=True, text=True, check=True).stdout.strip()


def run(command, **options):
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, **options)


def clocked_netlist(buffers, east_clock, memory_clock=None):
    """adp's ports, a row of buffers on clk ending in clock_last, the west chain register on clk and the
    east one on east_clock. A register file (small enough for the die of tests/place_case.tcl) is clocked
    by memory_clock if given."""
    lines = ["module adp (" + ", ".join(name for _, name, _ in PORTS) + ");"]
    lines += [f"  {kind} {'[%d:0] ' % (width - 1) if width > 1 else ''}{name};" for kind, name, width in PORTS]
    lines += ["  wire west_q, apb_q, clock_last;"] + [f"  wire clock_{n};" for n in range(buffers)]
    row = ["clk"] + [f"clock_{n}" for n in range(buffers)] + ["clock_last"]
    lines += [f"  BUFx2_ASAP7_75t_L clock_buffer_{n} (.A({net}), .Y({row[n + 1]}));" for n, net in enumerate(row[:-1])]
    lines += ["  DFFHQNx1_ASAP7_75t_L west (.CLK(clk), .D(est_in_valid), .QN(west_q));",
              f"  DFFHQNx1_ASAP7_75t_L east (.CLK({east_clock}), .D(west_q), .QN(est_out_valid));",
              "  DFFHQNx1_ASAP7_75t_L apb (.CLK(apb_pclk), .D(apb_psel), .QN(apb_q));",
              "  assign apb_pready = apb_q;"]
    if memory_clock:
        lines.append(f"  fakeregfile_32x46 memory (.wclk({memory_clock}), .rclk({memory_clock}), .wen_in(west_q), "
                     ".ren_in(west_q));")
    lines += ["endmodule", ""]
    return "\n".join(lines)


def gate_netlist(fault):
    """adp's ports, a register on each clock that drives every output, and two memories; a fault takes a
    port off or a clock away."""
    ports = [port for port in PORTS if not (fault == "unmatched" and port[1] == "scan_mode")]
    clock = "est_in_side[0]" if fault == "unclocked" else "clk"
    lines = ["module adp (" + ", ".join(name for _, name, _ in ports) + ");"]
    lines += [f"  {kind} {'[%d:0] ' % (width - 1) if width > 1 else ''}{name};" for kind, name, width in ports]
    lines += ["  wire west_q, apb_q;",
              f"  DFFHQNx1_ASAP7_75t_L west (.CLK({clock}), .D(est_in_valid), .QN(west_q));",
              "  DFFHQNx1_ASAP7_75t_L apb (.CLK(apb_pclk), .D(apb_psel), .QN(apb_q));"]
    for name in ("memory", "second_memory"):
        lines.append(f"  fakeram7_256x32 {name} (.clk(clk), .ce_in(west_q), .we_in(west_q), "
                     f".addr_in({{{', '.join(['west_q'] * 8)}}}), .wd_in({{{', '.join(['west_q'] * 32)}}}));")
    count = 0
    for kind, name, width in ports:
        if kind != "output":
            continue
        for bit in range(width):
            source = "apb_q" if name.startswith("apb_") or (name == "scan_out" and bit == 7) else "west_q"
            port = f"{name}[{bit}]" if width > 1 else name
            lines.append(f"  BUFx2_ASAP7_75t_L out_{count} (.A({source}), .Y({port}));")
            count += 1
    lines += ["endmodule", ""]
    return "\n".join(lines)


class PlacedGates(unittest.TestCase):
    """The gates at the end of placement fail once for each kind of fault, and pass a clean block."""

    def gate(self, fault):
        with tempfile.TemporaryDirectory() as folder:
            netlist, layout = os.path.join(folder, "case.v"), os.path.join(folder, "case.odb")
            with open(netlist, "w") as handle:
                handle.write(gate_netlist(fault))
            built = run(["openroad", "-threads", "1", "-no_init", "-exit", "tests/gate_case.tcl"],
                        env=dict(os.environ, CASE_NETLIST=netlist, CASE_DB=layout, CASE_FAULT=fault))
            self.assertEqual(built.returncode, 0, built.stdout + built.stderr)
            environment = {key: value for key, value in os.environ.items() if key != "LAYOUT_HOOKS"}
            return run(["openroad", "-threads", "1", "-no_init", "-exit", "flow/check_placed.tcl"],
                       env=dict(environment, CHECK_DB=layout, FLOW_OUT=folder))

    def assertFails(self, fault, text):
        result = self.gate(fault)
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn(text, result.stdout)

    def test_clean_block_passes(self):
        result = self.gate("none")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("check_placed: clean", result.stdout)

    def test_unclocked_register_fails(self):
        self.assertFails("unclocked", "check_setup: unconstrained endpoints: west/D")

    def test_constraint_matching_nothing_fails(self):
        self.assertFails("unmatched", "get_ports scan_mode matches nothing")

    def test_illegal_macros_fail(self):
        for fault, text in [("macro_turned", "macro memory is turned R180"),
                            ("macro_off_grid", "is off the 5-unit manufacturing grid"),
                            ("macro_outside", "macro memory lies outside the die"),
                            ("macro_overlap", "macros memory and second_memory overlap")]:
            with self.subTest(fault=fault):
                self.assertFails(fault, text)

    def test_unconnected_supplies_fail(self):
        self.assertFails("supply_pin", "supply pin west/VDD (POWER) is on no net")
        self.assertFails("supply_rail", "check_power_grid rejects VDD")


class FloorplanCheck(unittest.TestCase):
    def check(self, case):
        return run([sys.executable, "scripts/check_floorplan.py", "--settings", "flow/settings.tcl",
                    "--lef", tcl("puts [kit_lefs]"), "--placed", os.path.join(CASES, case), "--only", "macros"])

    def test_macro_turned_r180_fails(self):
        result = self.check("macro_r180.def")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("is turned S: only R0 (N) or MY (FN)", result.stdout)

    def test_chain_ending_on_a_synchronizer_fails(self):
        result = run([sys.executable, "scripts/check_floorplan.py", "--settings", "flow/settings.tcl",
                      "--lef", tcl("puts [kit_lefs]"), "--placed", os.path.join(CASES, "chain_ends_on_sync.def"),
                      "--only", "chains"])
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("chain 0 ends on sync_first, the first stage of a synchronizer", result.stdout)

    def test_synchronizer_feeding_a_lockup_latch_fails(self):
        result = run([sys.executable, "scripts/check_floorplan.py", "--settings", "flow/settings.tcl",
                      "--lef", tcl("puts [kit_lefs]"), "--placed", os.path.join(CASES, "sync_feeds_lockup.def"),
                      "--only", "chains"])
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("chain 0 feeds lockup latch lockup from sync_first, the first stage of a synchronizer",
                      result.stdout)

    def test_macro_mirrored_passes(self):
        result = self.check("macro_my.def")
        self.assertEqual(result.returncode, 0, result.stdout)

    def outline_at(self, share, *settings):
        """The derivative's die with its eight memories and enough cells for the given share of the core."""
        die, margin = (138.24, 207.36), 1.08
        core = (die[0] - 2 * margin) * (die[1] - 2 * margin)
        memories = [("fakeram_256x128", 16.72 * 84)] * 4 + [("fakeram7_256x256", 33.25 * 84)] * 2 + \
                   [("fakeram7_256x32", 8.36 * 42), ("fakeregfile_32x46", 6.08 * 16.8)]
        cell_area = 0.054 * 0.270 * 3
        cells = round((share * core - sum(area for _, area in memories)) / cell_area)
        lines = ["VERSION 5.8 ;", "DESIGN adp ;", "UNITS DISTANCE MICRONS 1000 ;",
                 f"DIEAREA ( 0 0 ) ( {round(die[0] * 1000)} {round(die[1] * 1000)} ) ;",
                 f"COMPONENTS {len(memories) + cells} ;"]
        lines += [f"    - memory_{n} {master} ;" for n, (master, _) in enumerate(memories)]
        lines += [f"    - cell_{n} INVx1_ASAP7_75t_L ;" for n in range(cells)]
        lines += ["END COMPONENTS", "END DESIGN"]
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "floorplan.def")
            with open(path, "w") as handle:
                handle.write("\n".join(lines) + "\n")
            options = [item for setting in settings for item in ("--settings", setting)]
            return run([sys.executable, "scripts/check_floorplan.py", *options, "--lef", tcl("puts [kit_lefs]"),
                        "--floorplan", path, "--only", "outline,utilization"])

    def test_derivative_outline_passes_with_its_settings(self):
        result = self.outline_at(0.695, "flow/settings.tcl", "flow/variant_dense.tcl")
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("utilization: 69.5% of the core", result.stdout)

    def test_derivative_outline_fails_the_released_target(self):
        result = self.outline_at(0.695, "flow/settings.tcl")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("FAIL utilization: 69.5% of the core, for a target of 53%", result.stdout)

    def test_derivative_settings_fail_a_sparse_outline(self):
        result = self.outline_at(0.60, "flow/settings.tcl", "flow/variant_dense.tcl")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("FAIL utilization: 60.0% of the core, for a target of 70%", result.stdout)


class ClockReport(unittest.TestCase):
    def report(self, text):
        with tempfile.TemporaryDirectory() as folder:
            netlist, layout = os.path.join(folder, "case.v"), os.path.join(folder, "case.def")
            with open(netlist, "w") as handle:
                handle.write(text)
            placed = run(["openroad", "-no_init", "-exit", "tests/place_case.tcl"],
                         env=dict(os.environ, CASE_NETLIST=netlist, CASE_DEF=layout))
            self.assertEqual(placed.returncode, 0, placed.stdout + placed.stderr)
            return run(["openroad", "-no_init", "-exit", "scripts/clock_report.tcl"],
                       env=dict(os.environ, CLOCK_DEF=layout))

    def test_skewed_tree_fails(self):
        report = self.report(clocked_netlist(10, "clock_last"))
        self.assertEqual(report.returncode, 1, report.stdout)
        self.assertRegex(report.stdout, r"spread of the west and east chain-port registers .* FAIL")
        self.assertIn("clock_report: FAIL", report.stdout)

    def test_memory_on_the_register_tree_passes(self):
        report = self.report(clocked_netlist(0, "clk", memory_clock="clk"))
        self.assertEqual(report.returncode, 0, report.stdout)
        self.assertRegex(report.stdout, r"memory clock memory/wclk .* within the registers")
        self.assertIn("clk: 2 registers and 2 memory clock pins", report.stdout)
        self.assertEqual(report.stdout.splitlines()[-1], "clock_report: pass")

    def test_memory_behind_a_row_of_buffers_fails(self):
        # Five buffers put the memory about 240 ps after the registers, past the skew limit and short of the
        # insertion limit
        report = self.report(clocked_netlist(4, "clk", memory_clock="clock_last"))
        self.assertEqual(report.returncode, 1, report.stdout)
        self.assertRegex(report.stdout, r"clk skew \(spread of register latencies\) .* ok")
        self.assertRegex(report.stdout, r"memory clock memory/rclk .* ps past the latest register")
        self.assertRegex(report.stdout, r"clk skew \(registers and memory clock pins\) .* FAIL")
        self.assertEqual(report.stdout.splitlines()[-1], "clock_report: FAIL")

    def test_memory_without_a_clock_fails(self):
        report = self.report(clocked_netlist(0, "clk", memory_clock="est_in_side[0]"))
        self.assertEqual(report.returncode, 1, report.stdout)
        self.assertIn("FAIL: memory clock pin memory/wclk has no clock arrival", report.stdout)
        self.assertEqual(report.stdout.splitlines()[-1], "clock_report: FAIL")


class UnitCells(unittest.TestCase):
    def test_slvt_share_over_limit_fails(self):
        with tempfile.NamedTemporaryFile("w", suffix=".v") as handle:
            handle.write("module adp (a, y);\n  input a;\n  output y;\n  wire n;\n"
                         "  INVx1_ASAP7_75t_SL u_tap.one (\n    .A(a),\n    .Y(n)\n  );\n"
                         "  INVx1_ASAP7_75t_L u_tap.two (\n    .A(n),\n    .Y(y)\n  );\nendmodule\n")
            handle.flush()
            result = run([sys.executable, "scripts/unit_cells.py", handle.name, "--slvt-max", "35"])
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("SLVT cells are 50.0% of all, over 35%", result.stdout)


if __name__ == "__main__":
    unittest.main(verbosity=2)
