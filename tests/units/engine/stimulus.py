"""Users for the engine's unit test, with what the model expects of them.

Usage: stimulus.py OUTDIR SEED

Writes users.hex (user, carrier, K, STEP, row mask, prediction count), words.hex (the tap's 512 words of each
user), bins.hex (P2's outputs), predictions.hex (16 table entries a user) and beats.hex (the result beats).
"""

import pathlib
import random
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model.adp_model import AdpModel, estimate_beats  # noqa: E402

# The engine's pipeline depth beyond its delay lines
DEPTH = 19


def plane_waves(paths, noise, rng):
    """Grid of on-grid plane waves (amplitude, angle bin, delay bin) with Gaussian noise."""
    grid = []
    for antenna in range(32):
        row = []
        for subcarrier in range(64):
            value = sum(amplitude * np.exp(2j * np.pi * (antenna * angle / 32 + subcarrier * delay / 64))
                        for amplitude, angle, delay in paths)
            if noise:
                value += complex(rng.gauss(0, noise), rng.gauss(0, noise))
            row.append((int(max(-32768, min(32767, round(value.real)))),
                        int(max(-32768, min(32767, round(value.imag))))))
        grid.append(row)
    return grid


def users(rng):
    """(user, K, STEP, grid) of each user in turn. A user's first run predicts zeros, so most come twice."""
    three = [(9000, 0, 3), (8000, 31, 10), (7000, 5, 20)]
    sixteen = [(6000 - 200 * row, 2 * row + (row & 1), 5 * row % 64) for row in range(16)]
    noise = [[(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(64)] for _ in range(32)]
    # rows 0, 5 and 31 kept, so that P4 reads rows 31 and 0 back to back with an odd row count
    yield 9, 3, 2, plane_waves(three, 20, rng)
    # one kept row, at angle 31
    yield 11, 1, 0, plane_waves([(12000, 31, 40)], 20, rng)
    yield 9, 3, 2, plane_waves(three, 20, rng)
    yield 11, 1, 0, plane_waves([(12000, 31, 40)], 20, rng)
    # every power ties
    yield 4, 12, 3, plane_waves([], 0, rng)
    # sixteen rows
    yield 12, 16, 1, plane_waves(sixteen, 50, rng)
    yield 12, 16, 1, plane_waves(sixteen, 50, rng)
    # full-scale noise
    yield 21, 16, 5, noise
    yield 21, 16, 5, noise


def main():
    out = pathlib.Path(sys.argv[1])
    rng = random.Random(int(sys.argv[2]))
    model = AdpModel(k_max=16, check_depths=(DEPTH,))
    carrier = 5
    files = {name: open(out / f"{name}.hex", "w") for name in ("users", "words", "bins", "predictions", "beats")}
    for user, k, step, grid in users(rng):
        beats = model.process_user(grid, user, carrier, k, step)
        result = model.last
        predictions = result.predictions + [(0x7FF, (0, 0))] * (16 - len(result.predictions))
        files["users"].write(f"{user:02x}{carrier:x}{k:02x}{step:x}{result.row_mask:08x}"
                             f"{len(result.predictions):02x}\n")
        estimates = estimate_beats(grid, user, carrier)
        for pair in range(32):
            for j in range(16):
                low = estimates[32 * pair + 2 * j][0]
                high = estimates[32 * pair + 2 * j + 1][0]
                files["words"].write(f"{low | (high << 64):032x}\n")
        for index, (real, imag) in result.bins:
            files["bins"].write(f"{index:03x}{(real & 0xFFFF) | ((imag & 0xFFFF) << 16):08x}\n")
        for index, (real, imag) in predictions:
            files["predictions"].write(f"{index:03x}{(real & 0xFFFF) | ((imag & 0xFFFF) << 16):08x}\n")
        for data, side in beats:
            files["beats"].write(f"{side:05x}{data:016x}\n")
    for handle in files.values():
        handle.close()


if __name__ == "__main__":
    main()
