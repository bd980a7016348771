#!/usr/bin/env python3
"""Compare the bins testbench's out.txt with the model's expect.txt."""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))
from model.adp_model import Sorter  # noqa: E402

# rows_free sampled at edge T covers the bins sampled up to edge T - 5
ROWS_LATENCY = 5


def signed16(value):
    return value - ((value & 0x8000) << 1)


def read_expect(path):
    users, memory = [], {}
    for line in open(path):
        field = line.split()
        if field[0] == 'user':
            users.append({'user': int(field[2]), 'k': int(field[3]), 'entries': [], 'preds': [], 'mask': None})
        elif field[0] == 'entry':
            users[-1]['entries'].append((int(field[1]), int(field[2], 16)))
        elif field[0] == 'pred':
            users[-1]['preds'].append((int(field[1]), int(field[2], 16), int(field[3]), int(field[4])))
        elif field[0] == 'mask':
            users[-1]['mask'] = int(field[1], 16)
        else:
            memory[tuple(field[:-1])] = int(field[-1], 16)
    return users, memory


def read_out(path):
    users, memory, errors, stalls = [], {}, [], 0
    for line in open(path):
        field = line.split()
        if field[0] == 'error':
            errors.append(line.strip())
        elif field[0] == 'user':
            users.append({'entries': [], 'outs': [], 'p3': [], 'rows': [], 'sends': []})
        elif field[0] == 'entry':
            users[-1]['entries'].append((int(field[1]), int(field[2], 16)))
        elif field[0] == 'out':
            users[-1]['outs'].append((int(field[1]), int(field[2], 16), int(field[3])))
        elif field[0] == 'p3':
            users[-1]['p3'].append((int(field[1]), int(field[2], 16)))
        elif field[0] == 'rows':
            users[-1]['rows'].append((int(field[1]), int(field[2], 16)))
        elif field[0] == 'send':
            users[-1]['sends'].append((int(field[1]), int(field[2])))
        elif field[0] == 'ready':
            users[-1]['ready'] = (int(field[1]), int(field[2]))
        elif field[0] == 'mask':
            users[-1]['mask'] = (int(field[1], 16), int(field[2]))
        elif field[0] == 'stalls':
            stalls = int(field[1])
        else:
            memory[tuple(field[:-1])] = int(field[-1], 16)
    return users, memory, errors, stalls


def read_values(path):
    """Bin values of each user, from the stimulus."""
    lines = open(path).read().split('\n')
    users, place = [], 1
    for _ in range(int(lines[0])):
        values = {}
        for line in lines[place + 1:place + 2049]:
            index, real, imag = (int(word, 16) for word in line.split())
            values[index] = (signed16(real), signed16(imag))
        users.append(values)
        place += 2049
    return users


def check_rows(tag, k_max, k, values, sends, rows):
    """rows_free against the model's sorter, cycle by cycle."""
    sorter = Sorter(k_max)
    reached = 0
    sent = 0
    for cycle, value in rows:
        while sent < len(sends) and sends[sent][0] <= cycle - ROWS_LATENCY:
            index = sends[sent][1]
            sorter.push(index, values[index])
            if index & 63 == 63:
                reached |= 1 << (index >> 6)
            sent += 1
        held = 0
        for _, index, _ in sorter.entries[:k]:
            held |= 1 << (index >> 6)
        if value != reached & ~held:
            return [f'{tag}: rows_free {value:08x} at cycle {cycle}, model {reached & ~held:08x}']
    return []


def main():
    k_max = int(sys.argv[1])
    expected, memory = read_expect('expect.txt')
    got, got_memory, errors, stalls = read_out('out.txt')
    values = read_values('stim.txt')
    if len(got) != len(expected):
        errors.append(f'{len(got)} users in the log, {len(expected)} expected')

    written = set()
    latencies = []
    for number, (want, have) in enumerate(zip(expected, got)):
        tag = f'user #{number} (u{want["user"]}, K {want["k"]})'
        if have['entries'] != want['entries']:
            errors.append(f'{tag}: sorter entries differ from the model')
        outs = [(entry, y, int(entry == want['k'] - 1)) for entry, (_, y, _, _) in enumerate(want['preds'])]
        if have['outs'] != outs:
            errors.append(f'{tag}: predictions differ from the model')
        table = {index: y for index, y, _, _ in want['preds']}
        for index, value in have['p3']:
            if value != table.get(index, 0):
                errors.append(f'{tag}: P3 input {index} is {value:08x}, model {table.get(index, 0):08x}')
                break
        if len(have['p3']) < 2048:
            errors.append(f'{tag}: {len(have["p3"])} P3 answers')
        if have.get('mask') != (want['mask'], 1):
            errors.append(f'{tag}: row mask and bins_final {have.get("mask")}, model mask {want["mask"]:08x}')
        errors += check_rows(tag, k_max, want['k'], values[number], have['sends'], have['rows'])
        latencies.append(have['ready'])
        for _, _, bank, address in want['preds']:
            written.add(('state', str(bank), str(address)))
        for row in range(8):
            written.add(('index', str(8 * want['user'] + row)))

    for key in sorted(written) + [('flags',)]:
        if got_memory.get(key) != memory[key]:
            errors.append(f'{" ".join(key)}: rtl {got_memory.get(key, 0):x}, model {memory[key]:x}')
    if stalls == 0:
        errors.append('no state memory conflict was met')

    for line in errors[:20]:
        print(line)
    print(f'bins: {len(got)} users, {stalls} stalls, bins_final {min(a for a, _ in latencies)} to '
          f'{max(a for a, _ in latencies)} cycles after the last bin, pred_ready '
          f'{min(b for _, b in latencies)} to {max(b for _, b in latencies)} cycles after bins_final')
    return 1 if errors else 0


if __name__ == '__main__':
    sys.exit(main())
