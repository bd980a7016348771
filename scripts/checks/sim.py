"""Run-time cell models of the kit and a simulator run for the gate-level checks."""
import glob
import os
import re
import shlex
import subprocess

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
MACRO_MODELS = [os.path.join(KIT, "verilog", name) for name in
                ("fakeram_256x128.v", "fakeram7_256x256.v", "fakeram7_256x32.v")]
MACRO_MODELS.append(os.path.join(ROOT, "rtl", "models", "fakeregfile_32x46.v"))


class SimulationError(Exception):
    pass


def write_cell_models(path):
    """The kit's RVT models and its empty taps, fillers and decaps, copied under the LVT and SLVT names
    as well.

    Registers and latches get 20 ps from clock to output: in a zero-delay run a register behind a
    deeper branch of the clock tree would otherwise take the new value of the register before it.
    """
    folder = os.path.join(KIT, "verilog", "stdcell")
    sources = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_RVT_*.v"))) + [os.path.join(folder, "empty.v")]
    if len(sources) != 6:
        raise SimulationError(f"found {len(sources) - 1} cell model files in {folder}, not 5")
    models = []
    for source in sources:
        with open(source) as handle:
            text = handle.read()
        parts = re.split(r"(?=\bmodule\s)", text)
        for index, part in enumerate(parts):
            if re.match(r"module\s+(DFF|SDF|DLL|DHL)", part):
                parts[index] = re.sub(r"\bbuf\s*\((QN?),", r"buf #(0.02) (\1,", part, count=1)
        text = "".join(parts)
        for vt in ("R", "L", "SL"):
            models.append(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + vt, text))
    with open(path, "w") as handle:
        handle.write("\n".join(models))


def simulate(command, files, top, plusargs, log_path, time_out_s):
    """Runs the simulator's command, in which {files} and {top} stand for the sources and the bench.

    Any exit but 0 and a time-out are errors.
    """
    words = []
    for word in shlex.split(command):
        words += list(files) if word == "{files}" else [word.replace("{top}", top)]
    words += list(plusargs)
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(words, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=time_out_s)
        except subprocess.TimeoutExpired:
            raise SimulationError(f"the simulation took over {time_out_s} s (log {log_path})")
        except OSError as error:
            raise SimulationError(f"can't start the simulator: {error}")
    if result.returncode != 0:
        raise SimulationError(f"the simulator exited with {result.returncode} (log {log_path})")
