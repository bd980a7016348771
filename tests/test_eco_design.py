"""scripts/eco_design.py moves a patched copy's paths and sets a speed grade's clock, and fails on a bad --clock."""
import json
import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "eco_design.py")


class EcoDesign(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.copy = self.folder.name
        for name in ("rtl/top.sv", "model/top.py", "tb/top_tb.sv", "tb/vectors/a.hex"):
            path = os.path.join(self.copy, name)
            os.makedirs(os.path.dirname(path), exist_ok=True)
            open(path, "w").close()
        design = {"top": "top", "files": ["rtl/top.sv"], "inc": [], "model": "model/top.py",
                  "clocks": [{"port": "clk", "period_ns": 0.941, "target_ns": 0.941},
                             {"port": "apb_pclk", "period_ns": 5.0, "target_ns": 5.0}],
                  "bench": {"top": "top_tb", "files": ["tb/top_tb.sv"], "inc": [], "data": ["tb/vectors"]}}
        with open(os.path.join(self.copy, "design.json"), "w") as handle:
            json.dump(design, handle)

    def tearDown(self):
        self.folder.cleanup()

    def run_script(self, *words):
        return subprocess.run([sys.executable, SCRIPT, self.copy, *words], capture_output=True, text=True)

    def test_paths_move_and_clocks_stay(self):
        result = self.run_script()
        self.assertEqual(result.returncode, 0, result.stderr)
        design = json.loads(result.stdout)
        self.assertEqual(design["files"], [os.path.join(self.copy, "rtl/top.sv")])
        self.assertEqual(design["clocks"][0]["period_ns"], 0.941)

    def test_clock_sets_period_and_target(self):
        result = self.run_script("--clock", "clk=0.833")
        self.assertEqual(result.returncode, 0, result.stderr)
        clocks = {clock["port"]: clock for clock in json.loads(result.stdout)["clocks"]}
        self.assertEqual((clocks["clk"]["period_ns"], clocks["clk"]["target_ns"]), (0.833, 0.833))
        self.assertEqual(clocks["apb_pclk"]["period_ns"], 5.0)

    def test_unknown_clock_fails(self):
        result = self.run_script("--clock", "core=0.833")
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("no such clock", result.stderr)

    def test_bad_period_fails(self):
        for word in ("clk=fast", "clk=0", "clk"):
            result = self.run_script("--clock", word)
            self.assertNotEqual(result.returncode, 0, word)

    def test_missing_file_fails(self):
        os.remove(os.path.join(self.copy, "model/top.py"))
        result = self.run_script()
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("does not exist", result.stderr)


if __name__ == "__main__":
    unittest.main()
