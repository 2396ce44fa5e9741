#!/usr/bin/env python3
"""Writes runs for the stream-unit testbench, which loops results back through an echo bank."""

import argparse
import random
from pathlib import Path

import golden

FIELDS = 9
COEFS = 8
SLOTS_PER_SWEEP = 256
NAN = 0x7FC00000
INF = 0x7F800000


def random_field(rng, field_exp):
    sign = rng.getrandbits(1) << 31
    roll = rng.random()
    if roll < 0.02:
        return sign
    # biased exponent for a value near 2^(field_exp + above)
    above = rng.randint(-6, 18)
    exponent = min(max(127 + field_exp + above, 1), 254)
    fraction = rng.getrandbits(23)
    if roll < 0.06:
        # exactly on a rounding tie, where the shift leaves a fraction
        shift = 150 + field_exp - exponent
        if 1 <= shift <= 23:
            fraction = (fraction >> shift << shift) | 1 << (shift - 1)
    return sign | exponent << 23 | fraction


def make_run(rng, depth, tiles, field_exps, bad_used):
    """Input beats, cell words and output beats of one run."""
    planes = depth * tiles
    sweeps = planes + 2
    beats_in, words, beats_out = [], [], []
    saturated = False
    for sweep_index in range(sweeps):
        sweep = sweep_index - 2
        velocity_used = sweep >= 0
        stress_used = sweep + 2 < planes
        for slot in range(SLOTS_PER_SWEEP):
            cells = []
            for bank in range(4):
                fields = [random_field(rng, field_exps[field]) for field in range(FIELDS)]
                # specials where the run ignores them, and in one used place if asked
                if not velocity_used and rng.random() < 0.05:
                    fields[rng.randrange(3)] = rng.choice((NAN, INF, 0xFF800000))
                if not stress_used and rng.random() < 0.05:
                    fields[3 + rng.randrange(6)] = rng.choice((NAN, INF, 0x7F7FFFFF))
                if bad_used and sweep == 1 and slot == 77 and bank == 2:
                    fields[4] = NAN
                coefs = [rng.getrandbits(16) for _ in range(COEFS)]
                cells.append((fields, coefs))

            word_bits = 0
            outputs = []
            for bank, (fields, coefs) in enumerate(cells):
                samples = []
                for field in range(FIELDS):
                    sample, flag = golden.to_sample(fields[field], field_exps[field])
                    used = velocity_used if field < 3 else stress_used
                    saturated |= flag and used
                    samples.append(sample)
                word = 0
                for field in range(3, FIELDS):
                    word |= (samples[field] & 0xFFFFF) << (20 * (field - 3))
                for field in range(3):
                    word |= (samples[field] & 0xFFFFF) << (120 + 20 * field)
                for index, coef in enumerate(coefs):
                    word |= coef << (180 + 16 * index)
                word_bits |= word << (308 * bank)

                cell_out = 0
                for field in range(FIELDS):
                    cell_out |= golden.to_fp32(samples[field], field_exps[field]) << (32 * field)
                outputs.append(cell_out)
            words.append(word_bits)

            for half in range(2):
                data = 0
                for position in range(2):
                    fields, coefs = cells[2 * half + position]
                    cell = 0
                    for field in range(FIELDS):
                        cell |= fields[field] << (32 * field)
                    for index, coef in enumerate(coefs):
                        cell |= coef << (288 + 16 * index)
                    data |= cell << (416 * position)
                data |= rng.getrandbits(192) << 832
                last = int(slot == SLOTS_PER_SWEEP - 1 and half == 1)
                beats_in.append((last, data))
                out = outputs[2 * half] | outputs[2 * half + 1] << 288
                beats_out.append((last, out))
    return beats_in, words, beats_out, saturated


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    args.folder.mkdir(parents=True, exist_ok=True)

    runs = [
        (4, 1, [0, -3, 5, -20, 7, 1, -128, 127, 2], False),
        (5, 2, [-10, -10, -10, 12, 12, 12, -1, -1, -1], False),
        (4, 1, [3, 2, 1, 0, -1, -2, -3, -4, -5], True),
    ]
    with open(args.folder / "runs.hex", "w") as meta, \
         open(args.folder / "in.hex", "w") as beats_file, \
         open(args.folder / "cw.hex", "w") as words_file, \
         open(args.folder / "out.hex", "w") as out_file:
        for depth, tiles, field_exps, bad_used in runs:
            beats_in, words, beats_out, saturated = make_run(rng, depth, tiles, field_exps, bad_used)
            exps = 0
            for field, value in enumerate(field_exps):
                exps |= (value & 0xFF) << (8 * field)
            meta.write(f"{int(saturated):x}{depth:03x}{tiles:03x}{exps:018x}\n")
            for last, data in beats_in:
                beats_file.write(f"{last:x}{data:0256x}\n")
            for word in words:
                words_file.write(f"{word:0308x}\n")
            for last, data in beats_out:
                out_file.write(f"{last:x}{data:0256x}\n")
            print(f"run D {depth} T {tiles}: {len(beats_in)} beats, input_saturated {saturated}")


if __name__ == "__main__":
    main()
