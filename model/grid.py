"""Grid word maps, the four passes over one grid, and the replay check of in-place safety."""

import numpy as np

from .engine import bitrev, transform

BANKS = 2
WORDS = 256
LANES = 4
ANTENNAS = 32
SUBCARRIERS = 64
PASS_CYCLES = 2048
WAIT_P1_P2 = 16
WAIT_P3_P4 = 40
PIPELINE_DEPTH = 19


class GridError(Exception):
    """A pass reads a sample before it is written, or writes over one not yet read."""


def word_location(word):
    return (word >> 3) & 1, 8 * (word >> 4) + (word & 7)


def p4_subcarrier(position):
    return 16 * (position & 3) + (position >> 2)


class GridMaps:
    """Where each pass reads and writes. Locations are (bank, address) or (bank, address, lane)."""

    def tap(self, antenna, subcarrier):
        bank, address = word_location(16 * (subcarrier >> 1) + (antenna >> 1))
        return bank, address, 2 * (antenna & 1) + (subcarrier & 1)

    def p1_read(self, antenna, column):
        bank, address = word_location(16 * (column >> 1) + (antenna >> 1))
        return bank, address, 2 * (antenna & 1) + (column & 1)

    def p1_write(self, group):
        return word_location(group)

    def p2_read(self, row, subcarrier):
        word = 16 * (subcarrier >> 1) + 8 * (subcarrier & 1) + bitrev(row & 7, 3)
        bank, address = word_location(word)
        return bank, address, bitrev(row >> 3, 2)

    def p3_write(self, slot, group):
        return slot & 1, 16 * (slot >> 1) + group

    def p4_read(self, slot, subcarrier):
        return slot & 1, 16 * (slot >> 1) + bitrev(subcarrier & 15, 4), bitrev(subcarrier >> 4, 2)

    def p4_write(self, group, stored=16):
        # Rotating the slots by the stored-row count gives the words of used slots, whose rows are read last,
        # to the last groups of each quad.
        if group < 256:
            return group & 1, 128 + (group >> 1)
        offset = group - 256
        slot = ((offset & 15) + stored) & 15
        return slot & 1, 16 * (slot >> 1) + bitrev(offset >> 4, 4)

    def drain_group(self, word, stored=16):
        bank, address = word_location(word)
        if address >= 128:
            return 2 * (address - 128) + bank
        slot = 2 * (address >> 4) + bank
        return 256 + 16 * bitrev(address & 15, 4) + ((slot - stored) & 15)


# Lane contents of the groups that each pass writes

def p1_lane_row(group, lane):
    return bitrev(group & 7, 3) + 8 * bitrev(lane, 2)


def p3_lane_subcarrier(group, lane):
    return bitrev(group, 4) + 16 * bitrev(lane, 2)


def p4_lane_antenna(group, lane):
    return bitrev(group & 7, 3) + 8 * bitrev(lane, 2)


class Grid:
    """One grid: 2 banks x 256 words x 4 lanes of (I, Q)."""

    def __init__(self, maps=None):
        self.maps = maps or GridMaps()
        self.memory = np.zeros((BANKS, WORDS, LANES, 2), dtype=np.int64)
        self.stored = 16

    def _gather(self, locations):
        banks, addresses, lanes = (np.array(part) for part in zip(*locations))
        values = self.memory[banks, addresses, lanes]
        return values[..., 0], values[..., 1]

    def _scatter(self, locations, real, imag):
        for (bank, address), group_real, group_imag in zip(locations, real, imag):
            self.memory[bank, address, :, 0] = group_real
            self.memory[bank, address, :, 1] = group_imag

    def tap(self, samples):
        """samples[antenna][subcarrier] = (I, Q)."""
        for antenna in range(ANTENNAS):
            for subcarrier in range(SUBCARRIERS):
                bank, address, lane = self.maps.tap(antenna, subcarrier)
                self.memory[bank, address, lane] = samples[antenna][subcarrier]

    def pass1(self):
        locations = [self.maps.p1_read(antenna, column)
                     for column in range(SUBCARRIERS) for antenna in range(ANTENNAS)]
        real, imag = self._gather(locations)
        real, imag = transform(real.reshape(SUBCARRIERS, ANTENNAS), imag.reshape(SUBCARRIERS, ANTENNAS))
        groups = [self.maps.p1_write(group) for group in range(512)]
        self._scatter(groups, real.reshape(-1, LANES), imag.reshape(-1, LANES))

    def pass2(self):
        """Returns the outputs in stream order as (bin index, I, Q)."""
        locations = [self.maps.p2_read(row, subcarrier)
                     for row in range(ANTENNAS) for subcarrier in range(SUBCARRIERS)]
        real, imag = self._gather(locations)
        real, imag = transform(real.reshape(ANTENNAS, SUBCARRIERS), imag.reshape(ANTENNAS, SUBCARRIERS))
        outputs = []
        for row in range(ANTENNAS):
            for output in range(SUBCARRIERS):
                index = 64 * row + bitrev(output, 6)
                outputs.append((index, int(real[row, output]), int(imag[row, output])))
        return outputs

    def pass3(self, row_inputs):
        """row_inputs: list of 64 (I, Q) per stored row, slot order. Empty rows give zeros and are not written."""
        if not row_inputs:
            return
        values = np.array(row_inputs, dtype=np.int64)
        real, imag = transform(values[..., 0], values[..., 1], inverse=True)
        groups = [self.maps.p3_write(slot, group)
                  for slot in range(len(row_inputs)) for group in range(16)]
        self._scatter(groups, real.reshape(-1, LANES), imag.reshape(-1, LANES))

    def pass4(self, stored_rows):
        """stored_rows: rows held by P3 slots 0, 1, ... in ascending order."""
        real = np.zeros((SUBCARRIERS, ANTENNAS), dtype=np.int64)
        imag = np.zeros((SUBCARRIERS, ANTENNAS), dtype=np.int64)
        if stored_rows:
            locations = [self.maps.p4_read(slot, p4_subcarrier(position))
                         for position in range(SUBCARRIERS) for slot in range(len(stored_rows))]
            stored_real, stored_imag = self._gather(locations)
            real[:, stored_rows] = stored_real.reshape(SUBCARRIERS, len(stored_rows))
            imag[:, stored_rows] = stored_imag.reshape(SUBCARRIERS, len(stored_rows))
        real, imag = transform(real, imag, inverse=True)
        self.stored = len(stored_rows)
        groups = [self.maps.p4_write(group, self.stored) for group in range(512)]
        self._scatter(groups, real.reshape(-1, LANES), imag.reshape(-1, LANES))

    def drain(self):
        """Words 0 to 511 as (group, lanes[4] of (I, Q))."""
        words = []
        for word in range(512):
            bank, address = word_location(word)
            lanes = [tuple(int(part) for part in self.memory[bank, address, lane]) for lane in range(LANES)]
            words.append((self.maps.drain_group(word, self.stored), lanes))
        return words


# Replay check

def pass_starts():
    start_p2 = PASS_CYCLES + WAIT_P1_P2
    start_p3 = start_p2 + PASS_CYCLES
    start_p4 = start_p3 + PASS_CYCLES + WAIT_P3_P4
    return 0, start_p2, start_p3, start_p4, start_p4 + PASS_CYCLES


def replay(stored_rows, depth=PIPELINE_DEPTH, wait=0, maps=None):
    """Replay one user's passes cycle by cycle against the grid maps.

    stored_rows are the rows in the row mask. A transform's output o appears at
    first read + N - 1 + depth + o, and a group is written in the cycle its last
    output appears plus `wait` (0 to 2), or, with wait None, in the first cycle
    from then on in which its bank is free (flagged if over two cycles late). The
    drain is taken at its fastest, one word every two cycles from P4's last write.
    Raises GridError on a hazard. Returns the largest bank wait seen.
    """
    maps = maps or GridMaps()
    stored_rows = sorted(stored_rows)
    start_p1, start_p2, start_p3, start_p4, start_drain = pass_starts()
    reads = {}
    writes = []

    def read(cycle, name, location, tag):
        bank, address, lane = location
        reads.setdefault((cycle, bank, address), (name, {}))[1][lane] = tag

    def write(ready, name, location, tags):
        writes.append((ready, name, location, tags))

    # P1: antennas a and a+1 share one read
    for column in range(SUBCARRIERS):
        for antenna in range(ANTENNAS):
            cycle = start_p1 + 32 * column + (antenna & ~1)
            read(cycle, "P1", maps.p1_read(antenna, column), ("tap", antenna, column))
        for group in range(8 * column, 8 * column + 8):
            ready = start_p1 + 4 * group + 34 + depth
            tags = [("P1", p1_lane_row(group, lane), column) for lane in range(LANES)]
            write(ready, "P1", maps.p1_write(group), tags)

    # P2
    for row in range(ANTENNAS):
        for subcarrier in range(SUBCARRIERS):
            cycle = start_p2 + 64 * row + subcarrier
            read(cycle, "P2", maps.p2_read(row, subcarrier), ("P1", row, subcarrier))

    # P3: stored rows run last
    for slot, row in enumerate(stored_rows):
        position = ANTENNAS - len(stored_rows) + slot
        for group in range(16):
            ready = start_p3 + 64 * position + 63 + depth + 4 * group + 3
            tags = [("P3", row, p3_lane_subcarrier(group, lane)) for lane in range(LANES)]
            write(ready, "P3", maps.p3_write(slot, group), tags)

    # P4
    for position in range(SUBCARRIERS):
        subcarrier = p4_subcarrier(position)
        for slot, row in enumerate(stored_rows):
            cycle = start_p4 + 32 * position + row
            read(cycle, "P4", maps.p4_read(slot, subcarrier), ("P3", row, subcarrier))
        for group in range(8 * position, 8 * position + 8):
            ready = start_p4 + 4 * group + 34 + depth
            tags = [("P4", p4_lane_antenna(group, lane), subcarrier) for lane in range(LANES)]
            write(ready, "P4", maps.p4_write(group, len(stored_rows)), tags)

    # drain, once P4's last group is written
    start_drain = start_p4 + 4 * 511 + 34 + depth + 3
    for word in range(512):
        group = maps.drain_group(word, len(stored_rows))
        bank, address = word_location(word)
        subcarrier = p4_subcarrier(group >> 3)
        for lane in range(LANES):
            read(start_drain + 2 * word, "drain", (bank, address, lane),
                 ("P4", p4_lane_antenna(group, lane), subcarrier))

    # bank use
    busy = {}
    for cycle, bank, address in reads:
        if (cycle, bank) in busy:
            raise GridError(f"two reads of bank {bank} in cycle {cycle}")
        busy[(cycle, bank)] = "read"
    events = [(cycle, 0, name, (bank, address), lanes)
              for (cycle, bank, address), (name, lanes) in reads.items()]
    largest_wait = 0
    for ready, name, (bank, address), tags in sorted(writes, key=lambda item: item[0]):
        if wait is None:
            cycle = ready
            while (cycle, bank) in busy:
                cycle += 1
            if cycle - ready > 2:
                raise GridError(f"{name} write to bank {bank} address {address} waits {cycle - ready} cycles")
            busy[(cycle, bank)] = "write"
            largest_wait = max(largest_wait, cycle - ready)
        else:
            cycle = ready + wait
        events.append((cycle, 1, name, (bank, address), tags))

    # replay, reads before writes within a cycle
    contents = {}
    for antenna in range(ANTENNAS):
        for subcarrier in range(SUBCARRIERS):
            bank, address, lane = maps.tap(antenna, subcarrier)
            contents.setdefault((bank, address), [None] * LANES)[lane] = [("tap", antenna, subcarrier), False]
    read_now = set()
    for cycle, kind, name, word, payload in sorted(events, key=lambda item: (item[0], item[1])):
        lanes = contents.setdefault(word, [None] * LANES)
        if kind == 0:
            read_now.add((cycle, word))
            for lane, tag in payload.items():
                held = lanes[lane]
                if held is None or held[0] != tag:
                    found = held[0] if held else None
                    raise GridError(f"{name} reads {tag} from bank {word[0]} address {word[1]} lane {lane} "
                                    f"in cycle {cycle}, which holds {found}")
                held[1] = True
            continue
        if (cycle, word) in read_now:
            raise GridError(f"{name} writes bank {word[0]} address {word[1]} in cycle {cycle} while it is read")
        for lane, held in enumerate(lanes):
            if held is not None and not held[1]:
                raise GridError(f"{name} writes bank {word[0]} address {word[1]} in cycle {cycle} "
                                f"over unread {held[0]} in lane {lane}")
        contents[word] = [[tag, False] for tag in payload]
    return largest_wait


def check_grid(stored_rows, depths=(PIPELINE_DEPTH,), maps=None):
    """Replay with each depth, fixed waits of 0, 1 and 2 cycles, and bank arbitration."""
    for depth in depths:
        for wait in (0, 1, 2, None):
            replay(stored_rows, depth, wait, maps)
