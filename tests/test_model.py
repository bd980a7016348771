import json
import pathlib
import random
import sys

import numpy as np
import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model.adp_model import (AdpModel, Sorter, drain_beats, estimate_beats, nearest_power, pack_state, predictor_step,
                             reconstruct, result_samples, shift_round, sort_key, tap, to_q15, unpack_state)
from model.engine import bitrev, natural_order, round_half_even, saturate, transform, twiddle, twiddle_table
from model.grid import Grid, GridError, GridMaps, check_grid, replay, word_location

CASES = ROOT / "tests" / "cases"


def load(name):
    return json.loads((CASES / name).read_text())


def paths_grid(paths):
    """Grid of on-grid plane waves, each (amplitude, angle bin, delay bin)."""
    samples = []
    for antenna in range(32):
        row = []
        for subcarrier in range(64):
            value = sum(amplitude * np.exp(2j * np.pi * (antenna * angle / 32 + subcarrier * delay / 64))
                        for amplitude, angle, delay in paths)
            row.append((int(round(value.real)), int(round(value.imag))))
        samples.append(row)
    return samples


def as_complex(samples):
    return np.array([[complex(*sample) for sample in row] for row in samples])


# Transform engine

def test_twiddle_spot_values():
    for length, values in load("twiddles.json").items():
        for n, expected in values.items():
            assert twiddle(int(n), int(length)) == tuple(expected), (length, n)
    assert len(twiddle_table(64)) == 32
    for stage in range(6):
        size = 64 >> stage
        for n in range(size // 2):
            assert twiddle(n, size) == twiddle(n << stage, 64)


def test_rounding():
    assert [round_half_even(value, 1) for value in (-3, -1, 1, 3, 5, 65535)] == [-2, 0, 0, 2, 2, 32768]
    assert round_half_even(3 << 15, 16) == 2 and round_half_even(1 << 15, 16) == 0
    assert round_half_even((1 << 15) + 1, 16) == 1
    assert saturate(32768) == 32767 and saturate(-40000) == -32768


@pytest.mark.parametrize("case", load("transforms.json"), ids=lambda case: case["name"])
def test_transform_cases(case):
    real = np.zeros(case["length"], dtype=np.int64)
    imag = np.zeros(case["length"], dtype=np.int64)
    for position, value_real, value_imag in case["input"]:
        real[position], imag[position] = value_real, value_imag
    out_real, out_imag = transform(real, imag, case["inverse"])
    assert [[int(a), int(b)] for a, b in zip(out_real, out_imag)] == case["output"]


def delay_line_pipeline(stream, length, inverse):
    """Sample-by-sample SDF stages with their delay lines, scalar arithmetic."""
    size = length
    while size >= 2:
        half = size // 2
        line = [(0, 0)] * half
        output = []
        for time, (real, imag) in enumerate(stream):
            position = time % size
            held = line.pop(0)
            if position < half:
                output.append(held)
                line.append((real, imag))
                continue
            n = position - half
            output.append((round_half_even(held[0] + real, 1), round_half_even(held[1] + imag, 1)))
            difference_real, difference_imag = held[0] - real, held[1] - imag
            if n == 0:
                line.append((saturate(round_half_even(difference_real, 1)),
                             saturate(round_half_even(difference_imag, 1))))
                continue
            wr, wi = twiddle(n, size)
            if inverse:
                product = (difference_real * wr + difference_imag * wi, difference_imag * wr - difference_real * wi)
            else:
                product = (difference_real * wr - difference_imag * wi, difference_real * wi + difference_imag * wr)
            line.append(tuple(saturate(round_half_even(part, 16)) for part in product))
        stream = output[half:]
        size = half
    return stream


@pytest.mark.parametrize("length", [32, 64])
@pytest.mark.parametrize("inverse", [False, True])
def test_transform_matches_delay_lines(length, inverse):
    generator = np.random.default_rng(7 * length + inverse)
    real = generator.integers(-32768, 32768, (3, length))
    imag = generator.integers(-32768, 32768, (3, length))
    stream = [(int(a), int(b)) for a, b in zip(real.ravel(), imag.ravel())] + [(0, 0)] * length
    output = delay_line_pipeline(stream, length, inverse)[:3 * length]
    out_real, out_imag = transform(real, imag, inverse)
    assert output == [(int(a), int(b)) for a, b in zip(out_real.ravel(), out_imag.ravel())]


@pytest.mark.parametrize("length", [32, 64])
@pytest.mark.parametrize("inverse", [False, True])
def test_transform_against_numpy(length, inverse):
    generator = np.random.default_rng(length + inverse)
    real = generator.integers(-16000, 16000, (200, length))
    imag = generator.integers(-16000, 16000, (200, length))
    out_real, out_imag = natural_order(*transform(real, imag, inverse))
    values = real + 1j * imag
    expected = np.fft.ifft(values, axis=-1) if inverse else np.fft.fft(values, axis=-1) / length
    error = np.abs(out_real + 1j * out_imag - expected)
    assert error.max() < 2.5 and error.mean() < 0.8


# Grid maps and passes

def test_estimate_beats_and_tap():
    generator = random.Random(5)
    samples = [[(generator.randint(-32768, 32767), generator.randint(-32768, 32767)) for _ in range(64)]
               for _ in range(32)]
    beats = estimate_beats(samples, 17, 5)
    assert len(beats) == 1024
    data, side = beats[32 * 3 + 7]
    assert side == 7 | 3 << 5 | 17 << 10 | 5 << 15
    assert data & 0xFFFF == samples[7][6][0] & 0xFFFF and data >> 48 == samples[7][7][1] & 0xFFFF

    grid = Grid()
    tap(grid, beats)
    maps = GridMaps()
    for antenna in range(32):
        for subcarrier in range(64):
            bank, address, lane = maps.tap(antenna, subcarrier)
            assert tuple(grid.memory[bank, address, lane]) == samples[antenna][subcarrier]


def test_drain_order_inverts_p4_writes():
    maps = GridMaps()
    assert sorted(word_location(word) for word in range(512)) == [(b, a) for b in range(2) for a in range(256)]
    for stored in range(1, 17):
        for word in range(512):
            assert maps.p4_write(maps.drain_group(word, stored), stored) == word_location(word)


def test_impulse_grid():
    samples = [[(0, 0)] * 64 for _ in range(32)]
    samples[3][10] = (32000, -16000)
    grid = Grid()
    tap(grid, estimate_beats(samples, 0, 0))
    grid.pass1()
    bins = {index: real + 1j * imag for index, real, imag in grid.pass2()}
    expected = np.fft.fft2(as_complex(samples)) / 2048
    for index, value in bins.items():
        assert abs(value - expected[index >> 6, index & 63]) < 2

    # one bin back: every sample is 2^-11 of it
    grid = Grid()
    rows = reconstruct(grid, [(64 * 7 + 20, (16384, 0))])
    assert rows == [7]
    output = as_complex(result_samples(drain_beats(grid, 0, 0)))
    antenna, subcarrier = np.meshgrid(np.arange(32), np.arange(64), indexing="ij")
    wave = 8 * np.exp(2j * np.pi * (antenna * 7 / 32 + subcarrier * 20 / 64))
    assert np.abs(output - wave).max() < 1.5


def test_single_path_round_trip():
    case = load("users.json")["single path"]
    samples = paths_grid([(case["amplitude"], case["angle"], case["delay"])])
    grid = Grid()
    tap(grid, estimate_beats(samples, case["user"], case["carrier"]))
    grid.pass1()
    bins = {index: (real, imag) for index, real, imag in grid.pass2()}
    value = bins[case["bin"]]
    assert max(abs(a - b) for a, b in zip(value, case["bin value"])) <= case["bin tolerance"]

    # the kept bin itself as the prediction
    grid = Grid()
    reconstruct(grid, [(case["bin"], value)])
    output = as_complex(result_samples(drain_beats(grid, case["user"], case["carrier"])))
    assert np.abs(output - as_complex(samples) / 2048).max() < 1.5


# Top level

def test_single_path_user():
    case = load("users.json")["single path"]
    samples = paths_grid([(case["amplitude"], case["angle"], case["delay"])])
    model = AdpModel()
    beats = model.process_user(samples, case["user"], case["carrier"], case["k"], case["step"])
    result = model.last
    assert [index for index, _ in result.kept] == [case["bin"]] + case["zero indices"]
    assert all(result.new) and result.slots == list(range(16))
    assert result.stored_rows == case["stored rows"]
    assert all(data == 0 for data, _ in beats)

    beats = model.process_user(samples, case["user"], case["carrier"], case["k"], case["step"])
    assert not any(model.last.new)
    output = as_complex(result_samples(beats))
    assert np.abs(np.abs(output).mean() - case["result level"]) < 0.5
    assert np.abs(output - as_complex(samples) / 2048).max() < 1.5


def test_all_zero_user():
    case = load("users.json")["all zero"]
    model = AdpModel(k_max=12)
    samples = [[(0, 0)] * 64 for _ in range(32)]
    beats = model.process_user(samples, case["user"], case["carrier"], case["k"], case["step"])
    result = model.last
    assert [index for index, _ in result.kept] == case["kept"]
    assert result.slots == case["slots"]
    assert result.stored_rows == case["stored rows"] and result.row_mask == case["row mask"]
    assert all(data == 0 for data, _ in beats)
    assert model.valid_flags == 1 << case["user"]
    assert model.index_memory[8 * case["user"]] == (0 | 1 << 11) | (1 | 1 << 11) << 12
    assert model.index_memory[8 * case["user"] + 6] == 0
    with pytest.raises(ValueError):
        model.process_user(samples, case["user"], case["carrier"], 13, case["step"])


def test_drain_sides():
    case = load("users.json")["drain sides"]
    model = AdpModel(check_depths=())
    beats = model.process_user(paths_grid([(9000, 2, 3)]), case["user"], case["carrier"], 4, 0)
    seen = set()
    for data, side in beats:
        assert side >> 10 == case["user"] | case["carrier"] << 5
        seen.add(side & 0x3FF)
    assert len(seen) == 1024
    for number, (antenna, subcarrier) in case["beats"].items():
        assert beats[int(number)][1] & 0x3FF == antenna | subcarrier << 4


def test_sorter_ties():
    sorter = Sorter(16)
    for output in range(64):
        sorter.push(bitrev(output, 6), (0, 0))
    assert [index for index, _ in sorter.kept(16)] == list(range(16))

    # the power drops 8 bits, so 15 and 0 tie
    sorter = Sorter(12)
    for index, value in [(900, (15, 0)), (5, (16, 0)), (700, (0, 0)), (3, (0, 15))]:
        sorter.push(index, value)
    assert [index for index, _ in sorter.kept(12)] == [5, 3, 700, 900]
    assert sort_key(5, (16, 0)[0], 0) == (1 << 11) | (0x7FF ^ 5)


def test_sorter_keeps_top_keys():
    generator = random.Random(9)
    bins = [(index, (generator.randint(-300, 300), generator.randint(-300, 300))) for index in range(2048)]
    sorter = Sorter(14)
    for index, value in bins:
        sorter.push(index, value)
    expected = sorted(bins, key=lambda item: -sort_key(item[0], *item[1]))[:14]
    assert sorter.kept(14) == expected


def test_bins_leave_and_return():
    paths = [(600 + 100 * number, (7 * number) % 32, (5 * number + 1) % 64) for number in range(16)]
    samples = paths_grid(paths)
    model = AdpModel(check_depths=())
    model.process_user(samples, 9, 2, 16, 1)
    first = {index: slot for (index, _), slot in zip(model.last.kept, model.last.slots)}
    assert model.last.slots == list(range(16))

    model.process_user(samples, 9, 2, 12, 1)
    assert not any(model.last.new)
    assert all(first[index] == slot for (index, _), slot in zip(model.last.kept, model.last.slots))
    assert len(model.last.kept) == 12 and sum(1 << slot for slot in model.last.slots) == 0x0FFF

    model.process_user(samples, 9, 2, 16, 1)
    result = model.last
    assert result.new == [False] * 12 + [True] * 4
    assert result.slots[12:] == [12, 13, 14, 15]
    assert all(output == (0, 0) for _, output in result.predictions[12:])
    assert all(output != (0, 0) for _, output in result.predictions[:12])


def test_carrier_change_and_reset():
    samples = paths_grid([(4000, 3, 30), (2000, 20, 7)])
    model = AdpModel(check_depths=())
    model.process_user(samples, 3, 1, 2, 0)
    model.process_user(samples, 4, 1, 2, 0)
    model.process_user(samples, 3, 1, 2, 0)
    assert model.last.new == [False, False]

    model.process_user(samples, 4, 2, 2, 0)
    assert model.last.new == [True, True] and model.valid_flags == 1 << 4
    model.process_user(samples, 3, 2, 2, 0)
    assert model.last.new == [True, True]
    model.process_user(samples, 3, 2, 2, 0)
    assert model.last.new == [False, False]

    state = list(model.state_memories[0])
    model.reset_core()
    assert model.state_memories[0] == state
    model.process_user(samples, 3, 2, 2, 0)
    assert model.last.new == [True, True]


# Predictor

def test_predictor_arithmetic():
    assert [nearest_power(norm) for norm in (1, 2, 3, 4, 5, 6, 7, 12, 13)] == [0, 1, 2, 2, 2, 3, 3, 4, 4]
    assert [shift_round(value, 1) for value in (3, -3, -4)] == [2, -1, -2]
    assert shift_round(-5, 2) == -1 and shift_round(3, 0) == 3 and shift_round(-3, -2) == -12
    assert [to_q15(value) for value in (16383, 16384, -16384, -16385)] == [0, 1, 0, -1]

    # N = 0: coefficients stay
    step = predictor_step([(0, 0)] * 4, [(1000, -3000)] * 4, (300, 40), 3)
    assert step.norm == 0 and step.coefficients == [(1000, -3000)] * 4 and step.prediction == (0, 0)
    assert step.output == (5, 29) and step.history == [(300, 40), (0, 0), (0, 0), (0, 0)]

    # r <= 0: shifted left, then saturated
    step = predictor_step([(1, 0), (0, 0), (0, 0), (0, 0)], [(0, 0)] * 4, (100, 0), 0)
    assert step.norm == 1 and step.shift == -15
    assert step.coefficients == [(32767, 0), (0, 0), (0, 0), (0, 0)] and step.output == (100, 0)

    # r > 0, rounded: x1 = (200, 0), e = (50, -30), N = 40,000, n = 15, r = 2
    step = predictor_step([(200, 0), (0, 0), (0, 0), (0, 0)], [(0, 0)] * 4, (50, -30), 2)
    assert step.shift == 2 and step.error == (50, -30)
    assert step.coefficients[0] == (2500, 1500)

    # error saturates
    step = predictor_step([(32767, 0)] * 4, [(32767, 0)] * 4, (-32768, 0), 0)
    assert step.prediction == (32767, 0) and step.error == (-32768, 0)


def test_state_packing():
    history = [(1, -1), (2, 0), (0, 3), (-32768, 32767)]
    coefficients = [(4, 5), (0, 0), (0, 0), (-1, -1)]
    word = pack_state(history, coefficients)
    assert word & 0xFFFFFFFF == 0xFFFF0001
    assert (word >> 96) & 0xFFFFFFFF == 0x7FFF8000
    assert (word >> 128) & 0xFFFFFFFF == 0x00050004 and word >> 224 == 0xFFFFFFFF
    assert unpack_state(word) == (history, coefficients)


def test_static_channel_converges():
    def outputs(value, users, step=0):
        history, coefficients, result = [(0, 0)] * 4, [(0, 0)] * 4, []
        for _ in range(users):
            update = predictor_step(history, coefficients, value, step)
            history, coefficients = update.history, update.coefficients
            result.append(update.output)
        return result

    # norm rounded down to its power of two: exact from the second user on
    for value in [(1200, 0), (1000, -700), (5000, 3000), (-9000, 8000)]:
        assert outputs(value, 6)[1:] == [value] * 5

    generator = random.Random(4)
    for _ in range(200):
        value = (generator.randint(-20000, 20000), generator.randint(-20000, 20000))
        result = outputs(value, 10)
        assert result[0] == (0, 0)
        assert all(max(abs(a - b) for a, b in zip(output, value)) <= 2 for output in result[8:])


# Grid check

ROW_SETS = [list(range(16, 32)), list(range(16)), list(range(0, 32, 2)), list(range(1, 32, 2)), [0], [0, 17, 25],
            [5, 6, 20, 25, 29, 30, 31], [17]]


@pytest.mark.parametrize("depth", [16, 20, 24])
def test_grid_check_passes(depth):
    for rows in ROW_SETS:
        check_grid(rows, (depth,))
    assert replay(list(range(16, 32)), depth, None) <= 1


class ShiftedP1(GridMaps):
    def __init__(self, shift):
        self.shift = shift

    def p1_write(self, group):
        return word_location((group + self.shift) % 512)


class SwappedP2(GridMaps):
    def p2_read(self, row, subcarrier):
        return super().p2_read(row ^ 8, subcarrier)


def test_grid_check_fires():
    with pytest.raises(GridError, match="P4 writes"):
        replay(list(range(16, 32)), 8, 0)
    with pytest.raises(GridError, match="P2 reads .* which holds"):
        replay([0], 20, 0, ShiftedP1(1))
    with pytest.raises(GridError, match="P1 writes .* over unread"):
        replay([0], 20, 0, ShiftedP1(16))
    with pytest.raises(GridError, match="P2 reads"):
        replay([0], 20, 0, SwappedP2())
    with pytest.raises(GridError, match="P4 reads"):
        replay([0], 40, 0)


class UnrotatedP4(GridMaps):
    """P4's last-quad words taken in slot order, without the rotation by the stored-row count."""

    def p4_write(self, group, stored=16):
        return super().p4_write(group, 16)

    def drain_group(self, word, stored=16):
        return super().drain_group(word, 16)


def test_grid_check_last_quad():
    # Without the rotation, P4 writes slot i's word of the last quad at 2,018 + 4 i + R and reads it last at
    # 2,016 + k_i, so a low slot holding a high row needs R > k_i - 4 i - 2
    replay([21], 20, 0, UnrotatedP4())
    with pytest.raises(GridError, match="P4 writes"):
        replay([22], 20, 0, UnrotatedP4())
    with pytest.raises(GridError, match="P4 writes"):
        replay([31], 24, 0, UnrotatedP4())

    # With the rotation the used slots take the last groups of each quad
    for rows in ([31], [22], [30, 31], [0, 31], list(range(16, 32)), list(range(0, 32, 2))):
        for depth in (16, 20, 24):
            for wait in (0, 1, 2, None):
                replay(rows, depth, wait)

    model = AdpModel()
    model.process_user(paths_grid([(8000, 31, 4)]), 2, 0, 1, 2)
    assert model.last.stored_rows == [31]
