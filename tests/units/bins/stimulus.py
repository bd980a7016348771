#!/usr/bin/env python3
"""P2 streams for the bins testbench and the model's answers to them."""

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))
from model.adp_model import AdpModel, Sorter, UserResult  # noqa: E402
from model.engine import bitrev  # noqa: E402

# user, carrier, K, STEP, kind of grid, core reset before it
PLAN = [
    (4, 3, 16, 2, 'walk', False),
    (9, 3, 16, 2, 'loud', False),
    (4, 3, 16, 4, 'walk', False),
    (4, 3, 16, 2, 'zero', False),
    (4, 3, 12, 0, 'walk', False),
    (9, 3, 12, 8, 'ties', False),
    (4, 3, 16, 3, 'walk', False),
    (4, 5, 16, 1, 'walk', False),
    (4, 5, 1, 15, 'walk', False),
    (9, 5, 13, 2, 'loud', True),
    (9, 5, 16, 0, 'small', False),
    (9, 5, 16, 4, 'small', False),
]


def saturate(value):
    return max(-32768, min(32767, value))


def grid(rng, kind, paths):
    """Values of the 2,048 bins by index. paths holds each persistent bin's value and scale."""
    values = [(0, 0)] * 2048
    if kind == 'zero':
        return values
    if kind == 'ties':
        for index in range(2048):
            values[index] = rng.choice([(0, 0), (16, 0), (0, 16), (-16, 0)])
        for index in rng.sample(range(2048), 40):
            values[index] = rng.choice([(300, 0), (0, 300), (-300, 0), (212, 212)])
        return values
    noise = {'walk': 200, 'loud': 400, 'small': 0}[kind]
    for index in range(2048):
        amplitude = rng.choice([0, 1, noise // 10, noise])
        values[index] = (rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude))
    for index, (value, scale) in paths.items():
        if kind == 'small':
            scale = min(scale, 40)
        step = max(scale // 4, 1)
        value = (saturate(value[0] + rng.randint(-step, step)), saturate(value[1] + rng.randint(-step, step)))
        if abs(value[0]) + abs(value[1]) < scale // 2:
            value = (saturate(rng.choice([-1, 1]) * scale), value[1])
        paths[index] = (value, scale)
        values[index] = value
    return values


def main():
    out = Path(sys.argv[1])
    k_max = int(sys.argv[2])
    rng = random.Random(int(sys.argv[3]))
    model = AdpModel(k_max=k_max, check_depths=())
    order = [64 * row + bitrev(output, 6) for row in range(32) for output in range(64)]
    paths = {user: {rng.randrange(2048): ((0, 0), rng.choice([40, 2000, 30000])) for _ in range(k_max + 2)}
             for user in (4, 9)}

    with open(out / 'stim.txt', 'w') as stim, open(out / 'expect.txt', 'w') as expect:
        stim.write(f'{len(PLAN)}\n')
        for number, (user, carrier, k, step, kind, reset) in enumerate(PLAN):
            k = min(k, k_max)
            if reset:
                model.reset_core()
            for _ in range(rng.randint(0, 2)):
                del paths[user][rng.choice(list(paths[user]))]
                paths[user][rng.randrange(2048)] = ((0, 0), rng.choice([40, 2000, 30000]))
            values = grid(rng, kind, paths[user])
            stim.write(f'{user} {carrier} {k} {step} {int(reset)} {number % 3 == 1:d}\n')
            sorter = Sorter(k_max)
            for index in order:
                stim.write(f'{index:x} {values[index][0] & 0xffff:x} {values[index][1] & 0xffff:x}\n')
                sorter.push(index, values[index])
            result = UserResult(user, carrier, k, step)
            result.kept = sorter.kept(k)
            model.match(result)
            model.predict(result)

            expect.write(f'user {number} {user} {k}\n')
            for _, index, value in sorter.entries:
                expect.write(f'entry {index} {(value[0] & 0xffff) | ((value[1] & 0xffff) << 16):x}\n')
            for entry, (index, y) in enumerate(result.predictions):
                slot = result.slots[entry]
                expect.write(f'pred {index} {(y[0] & 0xffff) | ((y[1] & 0xffff) << 16):x} {slot & 1} '
                             f'{8 * user + (slot >> 1)}\n')
            mask = 0
            for index, _ in result.kept:
                mask |= 1 << (index >> 6)
            expect.write(f'mask {mask:x}\n')
        for address in range(256):
            expect.write(f'index {address} {model.index_memory[address]:x}\n')
        for bank in range(2):
            for address in range(256):
                expect.write(f'state {bank} {address} {model.state_memories[bank][address]:x}\n')
        expect.write(f'flags {model.valid_flags:x}\n')


if __name__ == '__main__':
    main()
