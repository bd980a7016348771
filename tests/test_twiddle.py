"""The transform's twiddle ROM and the reference model use one table."""
import importlib.util
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model.engine import twiddle_table  # noqa: E402


def load_generator():
    spec = importlib.util.spec_from_file_location("gen_twiddle", ROOT / "scripts" / "gen_twiddle.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def test_rom_matches_model():
    generator = load_generator()
    for n, expected in enumerate(twiddle_table(64)):
        if n:
            assert generator.twiddle(n) == expected


def test_rom_file_is_current():
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "gen_twiddle.py"), "--check"])
    assert result.returncode == 0
