"""Bit-exact transaction-level model of Foshan-ADP.

    model = AdpModel(k_max=16)
    beats = model.process_user(samples, user, carrier, k, step)

samples[antenna][subcarrier] is the user's 32 x 64 grid of (I, Q) ints. The call
returns the user's 1,024 result beats (data64, side20) in drain order, which is
the order they take on the prediction chain, and updates the state kept between
users: state memories, index memory, valid flags and the previous carrier.
model.last holds the user's intermediate values (UserResult). reset_core() does
what a core reset does to that state.

estimate_beats() packs a grid as its 1,024 estimate beats in chain order, and
result_samples() unpacks result beats into a grid. For every user the grid check
replays the passes at each depth in check_depths (an empty tuple turns it off).
A hazard raises GridError, or with strict=False is kept in model.last.grid_error.
"""

from dataclasses import dataclass, field

from .engine import bitrev, saturate
from .grid import ANTENNAS, SUBCARRIERS, PIPELINE_DEPTH, Grid, GridError, check_grid, p4_subcarrier, word_location

SLOTS = 16
USERS = 32
INDEX_BITS = 11


# Samples and beats

def pack_sample(real, imag):
    if not (-32768 <= real <= 32767 and -32768 <= imag <= 32767):
        raise ValueError(f"sample ({real}, {imag}) is not 16-bit")
    return (real & 0xFFFF) | ((imag & 0xFFFF) << 16)


def unpack_sample(word):
    real = word & 0xFFFF
    imag = (word >> 16) & 0xFFFF
    return real - ((real & 0x8000) << 1), imag - ((imag & 0x8000) << 1)


def estimate_beats(samples, user, carrier):
    """The user's 1,024 estimate beats (data, side) in chain order n = 32 p + a."""
    beats = []
    for pair in range(SUBCARRIERS // 2):
        for antenna in range(ANTENNAS):
            data = pack_sample(*samples[antenna][2 * pair]) | (pack_sample(*samples[antenna][2 * pair + 1]) << 32)
            side = antenna | (pair << 5) | (user << 10) | (carrier << 15)
            beats.append((data, side))
    return beats


def result_samples(beats):
    """Grid [antenna][subcarrier] of (I, Q) from a user's 1,024 result beats."""
    samples = [[None] * SUBCARRIERS for _ in range(ANTENNAS)]
    for data, side in beats:
        antenna = side & 15
        subcarrier = (side >> 4) & 63
        samples[antenna][subcarrier] = unpack_sample(data & 0xFFFFFFFF)
        samples[antenna + 16][subcarrier] = unpack_sample(data >> 32)
    return samples


def tap(grid, beats):
    """Write estimate beats into the grid: antenna 2j is held, word 16 p + j is written with antenna 2j+1."""
    held = None
    for data, side in beats:
        antenna = side & 31
        pair = (side >> 5) & 31
        if antenna & 1 == 0:
            held = data
            continue
        bank, address = word_location(16 * pair + (antenna >> 1))
        word = held | (data << 64)
        for lane in range(4):
            grid.memory[bank, address, lane] = unpack_sample((word >> (32 * lane)) & 0xFFFFFFFF)


# Bin selector

def bin_power(real, imag):
    return (real * real + imag * imag) >> 8


def sort_key(index, real, imag):
    """Power above the inverted index, so ties go to the lower index."""
    return (bin_power(real, imag) << INDEX_BITS) | (~index & 0x7FF)


class Sorter:
    """K_MAX-entry insertion sorter, descending keys."""

    def __init__(self, size):
        self.size = size
        self.entries = []

    def push(self, index, value):
        key = sort_key(index, *value)
        position = len(self.entries)
        for place, entry in enumerate(self.entries):
            if entry[0] < key:
                position = place
                break
        if position < self.size:
            self.entries.insert(position, (key, index, value))
            del self.entries[self.size:]

    def kept(self, count):
        return [(index, value) for _, index, value in self.entries[:count]]


# Predictor

def to_q15(value):
    """rnd: a product sum back to Q1.15."""
    return (value + (1 << 14)) >> 15


def shift_round(value, amount):
    if amount > 0:
        return (value + (1 << (amount - 1))) >> amount
    return value << -amount


def nearest_power(norm):
    """n with 2^n the power of two nearest norm (norm > 0)."""
    top = norm.bit_length() - 1
    if top >= 1 and (norm >> (top - 1)) & 1:
        return top + 1
    return top


def filter_output(coefficients, history):
    """sat16(rnd(sum conj(w_i) x_i))."""
    real = sum(wr * xr + wi * xi for (wr, wi), (xr, xi) in zip(coefficients, history))
    imag = sum(wr * xi - wi * xr for (wr, wi), (xr, xi) in zip(coefficients, history))
    return saturate(to_q15(real)), saturate(to_q15(imag))


@dataclass
class PredictorStep:
    prediction: tuple
    error: tuple
    norm: int
    shift: int
    history: list
    coefficients: list
    output: tuple


def predictor_step(history, coefficients, value, step):
    """One NLMS update of a bin. history and coefficients are 4 (I, Q) each, x1 and w1 first."""
    prediction = filter_output(coefficients, history)
    error = tuple(saturate(part - guess) for part, guess in zip(value, prediction))
    norm = sum(xr * xr + xi * xi for xr, xi in history)
    shift = None
    updated = list(coefficients)
    if norm:
        shift = nearest_power(norm) + step - 15
        er, ei = error
        updated = []
        for (wr, wi), (xr, xi) in zip(coefficients, history):
            update_real = xr * er + xi * ei
            update_imag = xi * er - xr * ei
            updated.append((saturate(wr + shift_round(update_real, shift)),
                            saturate(wi + shift_round(update_imag, shift))))
    history = [tuple(value)] + list(history[:3])
    output = filter_output(updated, history)
    return PredictorStep(prediction, error, norm, shift, history, updated, output)


def pack_state(history, coefficients):
    word = 0
    for place, sample in enumerate(list(history) + list(coefficients)):
        word |= pack_sample(*sample) << (32 * place)
    return word


def unpack_state(word):
    samples = [unpack_sample((word >> (32 * place)) & 0xFFFFFFFF) for place in range(8)]
    return samples[:4], samples[4:]


# Top level

@dataclass
class UserResult:
    user: int
    carrier: int
    k: int
    step: int
    bins: list = field(default_factory=list)         # P2 outputs in stream order: (index, (I, Q))
    kept: list = field(default_factory=list)         # sorter entries 0 to K-1: (index, (I, Q))
    slots: list = field(default_factory=list)        # slot of each kept bin
    new: list = field(default_factory=list)          # kept bin started cleared
    steps: list = field(default_factory=list)        # PredictorStep of each kept bin
    predictions: list = field(default_factory=list)  # (index, y) of each kept bin
    stored_rows: list = field(default_factory=list)  # P3 slot i holds row stored_rows[i]
    row_mask: int = 0
    grid_error: str = None                           # first hazard the grid check found
    beats: list = field(default_factory=list)


class AdpModel:
    def __init__(self, k_max=16, check_depths=(PIPELINE_DEPTH,), strict=True):
        if not 12 <= k_max <= 16:
            raise ValueError(f"K_MAX {k_max} is not 12 to 16")
        self.k_max = k_max
        self.check_depths = tuple(check_depths)
        self.strict = strict
        self.state_memories = [[0] * 256, [0] * 256]  # S0 even slots, S1 odd slots
        self.index_memory = [0] * 256
        self.reset_core()

    def reset_core(self):
        """Memories keep their contents; every user's stored bins become stale."""
        self.valid_flags = 0
        self.previous_carrier = None
        self.last = None

    # memories

    def state(self, user, slot):
        return unpack_state(self.state_memories[slot & 1][8 * user + (slot >> 1)])

    def set_state(self, user, slot, history, coefficients):
        self.state_memories[slot & 1][8 * user + (slot >> 1)] = pack_state(history, coefficients)

    def stored_bins(self, user):
        """Index of each of the user's 16 slots, None where the slot is invalid or the user stale."""
        result = []
        for slot in range(SLOTS):
            field_bits = (self.index_memory[8 * user + (slot >> 1)] >> (12 * (slot & 1))) & 0xFFF
            valid = (field_bits >> INDEX_BITS) & 1 and (self.valid_flags >> user) & 1
            result.append(field_bits & 0x7FF if valid else None)
        return result

    def write_indices(self, user, slot_bins):
        for row in range(SLOTS // 2):
            word = 0
            for half in range(2):
                index = slot_bins[2 * row + half]
                if index is not None:
                    word |= (index | (1 << INDEX_BITS)) << (12 * half)
            self.index_memory[8 * user + row] = word
        self.valid_flags |= 1 << user

    # steps of a user

    def match(self, result):
        if self.previous_carrier is not None and result.carrier != self.previous_carrier:
            self.valid_flags = 0
        self.previous_carrier = result.carrier

        stored = self.stored_bins(result.user)
        slots = []
        for index, _ in result.kept:
            slots.append(stored.index(index) if index in stored else None)
        free = [slot for slot in range(SLOTS) if slot not in slots]
        result.new = [slot is None for slot in slots]
        result.slots = [slot if slot is not None else free.pop(0) for slot in slots]

    def predict(self, result):
        for (index, value), slot, new in zip(result.kept, result.slots, result.new):
            if new:
                history, coefficients = [(0, 0)] * 4, [(0, 0)] * 4
            else:
                history, coefficients = self.state(result.user, slot)
            update = predictor_step(history, coefficients, value, result.step)
            self.set_state(result.user, slot, update.history, update.coefficients)
            result.steps.append(update)
            result.predictions.append((index, update.output))

        slot_bins = [None] * SLOTS
        for (index, _), slot in zip(result.kept, result.slots):
            slot_bins[slot] = index
        self.write_indices(result.user, slot_bins)

    def process_user(self, samples, user, carrier, k, step):
        """Run one user through all four passes; returns its 1,024 result beats in drain order."""
        if not (0 <= user < USERS and 0 <= carrier < 8 and 1 <= k <= self.k_max and 0 <= step < 16):
            raise ValueError(f"user {user}, carrier {carrier}, K {k} or STEP {step} out of range")
        result = UserResult(user, carrier, k, step)
        self.last = result
        grid = Grid()
        tap(grid, estimate_beats(samples, user, carrier))

        # transform and select
        grid.pass1()
        sorter = Sorter(self.k_max)
        for index, real, imag in grid.pass2():
            result.bins.append((index, (real, imag)))
            sorter.push(index, (real, imag))
        result.kept = sorter.kept(k)
        result.stored_rows = sorted({index >> 6 for index, _ in result.kept})
        result.row_mask = sum(1 << row for row in result.stored_rows)

        # the check goes first, so that a hazard leaves the stored state as it was
        if self.check_depths:
            try:
                check_grid(result.stored_rows, self.check_depths, grid.maps)
            except GridError as error:
                result.grid_error = str(error)
                if self.strict:
                    raise

        self.match(result)
        self.predict(result)
        reconstruct(grid, result.predictions)
        result.beats = drain_beats(grid, user, carrier)
        return result.beats


def reconstruct(grid, predictions):
    """P3 and P4 from the predicted-bin table [(index, (I, Q))]. Returns the stored rows, P3 slot order."""
    rows = sorted({index >> 6 for index, _ in predictions})
    inputs = [[(0, 0)] * SUBCARRIERS for _ in rows]
    for index, value in predictions:
        inputs[rows.index(index >> 6)][index & 63] = value
    grid.pass3(inputs)
    grid.pass4(rows)
    return rows


def drain_beats(grid, user, carrier):
    beats = []
    for group, lanes in grid.drain():
        subcarrier = p4_subcarrier(group >> 3)
        antenna = bitrev(group & 7, 3)
        for first, second, pair_antenna in ((0, 1, antenna), (2, 3, antenna + 8)):
            data = pack_sample(*lanes[first]) | (pack_sample(*lanes[second]) << 32)
            side = pair_antenna | (subcarrier << 4) | (user << 10) | (carrier << 15)
            beats.append((data, side))
    return beats
