import argparse
import os
import random

from math_golden import Flags, job_set

SAMPLE_MAX = (1 << 19) - 1
SAMPLE_MIN = -(1 << 19)
COEF_MAX = (1 << 15) - 1
COEF_MIN = -(1 << 15)


def to_bits(value, width):
    return value & ((1 << width) - 1)


# CONFIGURATIONS
def make_config(kind, rng):
    if kind == 'zero':
        return [0] * 9, [0] * 9, [0] * 3
    if kind == 'small':
        return ([rng.randint(-6, 6) for _ in range(9)],
                [rng.randint(-6, 6) for _ in range(9)],
                [rng.randint(-6, 6) for _ in range(3)])
    if kind == 'typical':
        # sums a few bits above their fields and products scaled well down,
        # so that most results stay in range
        base = rng.randint(-20, 20)
        field = [base + rng.randint(-1, 1) for _ in range(9)]
        total = [base + rng.randint(3, 5) for _ in range(9)]
        coef = [-4 - rng.randint(12, 20) for _ in range(3)]
        return field, total, coef
    if kind == 'near':
        # as typical, with shifts close to where saturation starts
        base = rng.randint(-20, 20)
        field = [base + rng.randint(-2, 2) for _ in range(9)]
        total = [base + rng.randint(0, 4) for _ in range(9)]
        coef = [-rng.randint(8, 16) for _ in range(3)]
        return field, total, coef
    if kind == 'product':
        # products too large for 22 bits while the sums stay in range
        base = rng.randint(-20, 20)
        field = [base for _ in range(9)]
        total = [base + rng.randint(4, 6) for _ in range(9)]
        coef = [-4 - rng.randint(2, 8) for _ in range(3)]
        return field, total, coef
    if kind == 'left':
        # negative shifts everywhere: saturation likely
        field = [rng.randint(0, 30) for _ in range(9)]
        total = [rng.randint(-30, 0) for _ in range(9)]
        coef = [rng.randint(-10, 10) for _ in range(3)]
        return field, total, coef
    if kind == 'edges':
        # shifts around the clamp limits and zero
        values = [-128, -127, -40, -24, -17, -16, -15, -8, -1, 0, 1, 8, 15, 16, 17, 24, 32, 40, 41, 127]
        return ([rng.choice(values) for _ in range(9)],
                [rng.choice(values) for _ in range(9)],
                [rng.choice(values) for _ in range(3)])
    return ([rng.randint(-128, 127) for _ in range(9)],
            [rng.randint(-128, 127) for _ in range(9)],
            [rng.randint(-128, 127) for _ in range(3)])


# JOB SETS
def sample(rng, style):
    if style == 'extreme':
        return rng.choice([SAMPLE_MAX, SAMPLE_MIN, SAMPLE_MAX - 1, SAMPLE_MIN + 1, 0, -1, 1])
    if style == 'small':
        return rng.randint(-300, 300)
    if style == 'zero':
        return rng.choice([0, 0, 0, rng.randint(-2, 2)])
    return rng.randint(SAMPLE_MIN, SAMPLE_MAX)


def coefficient(rng, style):
    if style == 'extreme':
        return rng.choice([COEF_MAX, COEF_MIN, 0, 1, -1])
    return rng.randint(COEF_MIN, COEF_MAX)


def make_set(phase, rng):
    if phase and rng.random() < 0.2:
        return cancelling_set(rng)
    style = rng.choice(['random', 'random', 'extreme', 'small', 'zero'])
    taps = []
    for _ in range(9):
        if style == 'extreme' and rng.random() < 0.5:
            # largest differences: c - b and a - d at full swing
            high = rng.choice([True, False])
            taps.append((SAMPLE_MIN if high else SAMPLE_MAX, SAMPLE_MIN if high else SAMPLE_MAX,
                         SAMPLE_MAX if high else SAMPLE_MIN, SAMPLE_MIN if high else SAMPLE_MAX))
        else:
            taps.append(tuple(sample(rng, style) for _ in range(4)))
    old = [sample(rng, rng.choice(['random', 'extreme', 'small'])) for _ in range(6)]
    if not phase:
        old[3:] = [rng.randint(SAMPLE_MIN, SAMPLE_MAX) for _ in range(3)]
    coef = [coefficient(rng, rng.choice(['random', 'extreme'])) for _ in range(8)]
    return taps, old, coef


def cancelling_set(rng):
    """Stress set whose normal products cancel: Dy(vy) = -Dx(vx), Dz(vz) = 0
    and lambda = lambda + 2 mu, so a saturated product need not saturate the
    update."""
    four = tuple(rng.randint(-3000, 3000) for _ in range(4))
    taps = [four, tuple(-value for value in four)] + [(0, 0, 0, 0)] * 7
    old = [rng.randint(-1000, 1000) for _ in range(6)]
    coef = [coefficient(rng, 'random') for _ in range(8)]
    coef[4] = coef[3]
    return taps, old, coef


# ISSUE SCHEDULE
def slot_pattern(ops, frames, rng):
    """Issued flags for every run slot, OPS or fewer in each frame of nine."""
    issued = []
    for frame in range(frames):
        mode = rng.choice(['random', 'random', 'burst', 'fixed', 'fewer'])
        if ops == 9:
            chosen = set(range(9))
            if mode == 'fewer':
                chosen -= set(rng.sample(range(9), rng.randint(1, 4)))
        elif mode == 'burst':
            chosen = set(range(9 - ops, 9)) if frame % 2 == 0 else set(range(ops))
        elif mode == 'fixed':
            chosen = set(range(0, 9, 9 // ops + (1 if 9 % ops else 0)))
            while len(chosen) < ops:
                chosen.add(rng.randrange(9))
            chosen = set(sorted(chosen)[:ops])
        elif mode == 'fewer':
            chosen = set(rng.sample(range(9), rng.randint(0, ops)))
        else:
            chosen = set(rng.sample(range(9), ops))
        issued += [slot in chosen for slot in range(9)]
    return issued


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--ops', type=int, default=9)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--sets', type=int, default=400, help='job sets per configuration')
    parser.add_argument('--hold', type=float, default=0.15, help='share of held slots')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    kinds = ['zero', 'small', 'typical', 'typical', 'typical', 'typical', 'near', 'near', 'product', 'left', 'edges', 'edges', 'full', 'full']
    configs = [make_config(kind, rng) for kind in kinds]

    schedule = []   # (reset, run, phase, valid, config)
    coverage = {}
    sets = []
    expected = []

    for _ in range(6):
        schedule.append((1, rng.randint(0, 1), 0, 0, 0))

    phase = 0
    for index, (field_exp, sum_exp, coef_exp) in enumerate(configs):
        pattern = slot_pattern(args.ops, (args.sets + 17) // 18 * 9 // max(args.ops, 1) + 2, rng)
        made = 0
        slot = 0
        while made < args.sets:
            if rng.random() < args.hold:
                for _ in range(2):
                    schedule.append((0, 0, phase, 0, index))
                continue
            issue = pattern[slot % len(pattern)]
            slot += 1
            for half in range(2):
                valid = issue and made < args.sets
                schedule.append((0, 1, phase, int(valid), index))
                if valid:
                    taps, old, coef = make_set(phase, rng)
                    tag = rng.randrange(1 << 16)
                    flags = Flags()
                    data, saturated = job_set(phase, taps, old, coef, field_exp, sum_exp, coef_exp, flags)
                    for kind in flags.kinds:
                        coverage[kind] = coverage.get(kind, 0) + 1
                    if len(flags.kinds) == 1:
                        coverage['only ' + next(iter(flags.kinds))] = coverage.get('only ' + next(iter(flags.kinds)), 0) + 1
                    sets.append((phase, tag, taps, old, coef))
                    expected.append((phase, tag, saturated, data))
                    made += 1
                phase ^= 1
        # drain before the configuration changes
        for _ in range(80):
            schedule.append((0, 1, phase, 0, index))
            phase ^= 1

    with open(os.path.join(args.out, 'configs.hex'), 'w') as handle:
        for field_exp, sum_exp, coef_exp in configs:
            word = 0
            for i, value in enumerate(field_exp):
                word |= to_bits(value, 8) << (8 * i)
            for i, value in enumerate(sum_exp):
                word |= to_bits(value, 8) << (72 + 8 * i)
            for i, value in enumerate(coef_exp):
                word |= to_bits(value, 8) << (144 + 8 * i)
            handle.write('%042x\n' % word)

    with open(os.path.join(args.out, 'schedule.hex'), 'w') as handle:
        for reset, run, phase_bit, valid, config in schedule:
            handle.write('%04x\n' % (valid | phase_bit << 1 | run << 2 | reset << 3 | config << 8))

    with open(os.path.join(args.out, 'sets.hex'), 'w') as handle:
        for phase_bit, tag, taps, old, coef in sets:
            word = 0
            for job, four in enumerate(taps):
                for k, value in enumerate(four):
                    word |= to_bits(value, 20) << (20 * (4 * job + k))
            for i, value in enumerate(old):
                word |= to_bits(value, 20) << (720 + 20 * i)
            for i, value in enumerate(coef):
                word |= to_bits(value, 16) << (840 + 16 * i)
            word |= tag << 968 | phase_bit << 984
            handle.write('%0247x\n' % word)

    saturated_count = 0
    with open(os.path.join(args.out, 'expected.hex'), 'w') as handle:
        for phase_bit, tag, saturated, data in expected:
            word = 0
            for i, value in enumerate(data):
                word |= to_bits(value, 20) << (20 * i)
            word |= tag << 120 | phase_bit << 136 | int(saturated) << 137
            saturated_count += saturated
            handle.write('%035x\n' % word)

    with open(os.path.join(args.out, 'counts.hex'), 'w') as handle:
        handle.write('%08x\n%08x\n' % (len(schedule), len(sets)))
    print('cycles %d sets %d saturated %d' % (len(schedule), len(sets), saturated_count),
          ' '.join('%s:%d' % item for item in sorted(coverage.items())))


if __name__ == '__main__':
    main()
