#!/usr/bin/env python3
"""Writes the conversion vectors for the converter testbench."""

import argparse
import random
from pathlib import Path

import golden

EXPONENTS = (-128, -127, -126, -100, -40, -20, -19, -5, -1, 0, 1, 7, 20, 100, 106, 107, 108, 126, 127)


def fp32_cases(rng, field_exp):
    cases = [0x00000000, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00001,
             0x7F800001, 0x00000001, 0x80000001, 0x007FFFFF, 0x807FFFFF, 0x00800000,
             0x7F7FFFFF, 0xFF7FFFFF, 0x3F800000, 0xBF800000]
    scale = 2.0 ** field_exp
    # ties, both parities, and the edges of the sample range
    for units in (0.5, 1.5, 2.5, 3.5, 0.25, 0.75, 1.0, 524286.5, 524287.0, 524287.25,
                  524287.5, 524288.0, 524288.5, 524289.0, 1048576.0):
        for sign in (1.0, -1.0):
            number = sign * units * scale
            if 1e-45 < abs(number) < 3.4e38:
                cases.append(golden.float_bits(number))
    # every biased exponent around the shift window of this field
    for exponent in range(max(0, field_exp + 120), min(255, field_exp + 180)):
        fraction = rng.getrandbits(23)
        cases.append(exponent << 23 | fraction)
        cases.append(1 << 31 | exponent << 23 | fraction)
        cases.append(exponent << 23 | (fraction & ~0x3FF) | 0x200)
    for _ in range(200):
        cases.append(rng.getrandbits(32))
    return cases


def sample_cases(rng):
    cases = [0, 1, -1, 2, -2, 3, -3, 4, -4, 5, golden.SAMPLE_MAX, golden.SAMPLE_MIN,
             golden.SAMPLE_MAX - 1, golden.SAMPLE_MIN + 1]
    cases += [1 << bit for bit in range(19)] + [-(1 << bit) for bit in range(20)]
    cases += [rng.randint(golden.SAMPLE_MIN, golden.SAMPLE_MAX) for _ in range(40)]
    return cases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    args.folder.mkdir(parents=True, exist_ok=True)

    exponents = list(EXPONENTS) + [rng.randint(-128, 127) for _ in range(12)]
    with open(args.folder / "to_sample.hex", "w") as file:
        count = 0
        for field_exp in exponents:
            for bits in fp32_cases(rng, field_exp):
                sample, saturated = golden.to_sample(bits, field_exp)
                file.write(f"{bits:08x}{field_exp & 0xFF:02x}{sample & 0xFFFFF:06x}{int(saturated):x}\n")
                count += 1
    with open(args.folder / "to_fp32.hex", "w") as file:
        for field_exp in range(-128, 128):
            for sample in sample_cases(rng):
                value = golden.to_fp32(sample, field_exp)
                file.write(f"{sample & 0xFFFFF:06x}{field_exp & 0xFF:02x}{value:08x}\n")
    print(f"{count} FP32 inputs, {256 * len(sample_cases(rng))} samples")


if __name__ == "__main__":
    main()
