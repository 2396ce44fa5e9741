#!/usr/bin/env python3
import argparse
import sys
from fractions import Fraction
from pathlib import Path

import numpy as np

import stb_model as model
from stb_model import (COEFFICIENTS, COLUMNS, FIELDS, ROWS, STRESS_TERMS, VELOCITY,
                       VELOCITY_TERMS, Registers)

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
failures = []


def expect(condition, text):
    print(("ok    " if condition else "FAIL  ") + text)
    if not condition:
        failures.append(text)


# CONVERSIONS
def reference_to_sample(bits, field_exp):
    value = np.array([bits], dtype=np.uint32).view(np.float32)[0]
    if np.isnan(value):
        return 0, True
    if np.isinf(value):
        return (-(1 << 19), True) if value < 0 else ((1 << 19) - 1, True)
    scaled = Fraction(float(value)) / Fraction(2) ** field_exp
    rounded = round(scaled)  # Fraction rounds half to even
    clamped = min(max(rounded, -(1 << 19)), (1 << 19) - 1)
    return clamped, clamped != rounded


def check_conversions(rng):
    mismatches = 0
    for _ in range(20000):
        bits = int(rng.integers(0, 1 << 32))
        field_exp = int(rng.integers(-128, 128))
        if rng.random() < 0.5:
            # exponents near the value, where rounding and saturation happen
            exponent = bits >> 23 & 0xFF
            field_exp = max(-128, min(127, exponent - 127 - int(rng.integers(-2, 24))))
        sticky = model.Sticky()
        got = model.fp32_to_sample(bits, field_exp, sticky)
        want, saturated = reference_to_sample(bits, field_exp)
        mismatches += got != want or sticky.value != saturated
    expect(mismatches == 0, f"FP32 to sample against exact rationals, 20000 draws, {mismatches} differ")

    mismatches = 0
    for _ in range(20000):
        sample = int(rng.integers(-(1 << 19), 1 << 19))
        field_exp = int(rng.integers(-128, 128))
        got = model.sample_to_fp32(sample, field_exp)
        with np.errstate(over="ignore"):
            value = np.float32(np.float64(sample) * 2.0 ** field_exp)
        if np.isinf(value):
            value = np.float32(np.copysign(np.finfo(np.float32).max, sample))
        want = int(np.array([value], dtype=np.float32).view(np.uint32)[0])
        if sample == 0:
            want = 0
        mismatches += got != want
        if not np.isinf(np.float64(sample) * 2.0 ** field_exp) and abs(sample) * 2.0 ** field_exp < 2.0 ** 127:
            mismatches += model.fp32_to_sample(got, field_exp) != sample
    expect(mismatches == 0, f"sample to FP32 against numpy and back, 20000 draws, {mismatches} differ")

    expect(model.sample_to_fp32(-3, -128) == 0x80600000, "sample -3 at 2^-128 gives a subnormal")
    expect(model.fp32_to_sample(0x80000000, 0) == 0, "negative zero gives 0")


# RUNS
def random_run(rng, regs, amplitude=1 << 17):
    shape = (regs.planes, ROWS, COLUMNS)
    samples = {name: rng.integers(-amplitude, amplitude, shape) for name in FIELDS}
    coefs = {name: rng.integers(-(1 << 14), 1 << 14, shape) for name in COEFFICIENTS}
    return samples, coefs


def step(samples, coefs, regs):
    sticky = model.Sticky()
    return model.step(samples, coefs, regs, sticky), sticky.value


def check_zero():
    regs = Registers(tile_depth=4, tile_count=2, field_exp=[-20] * 9, sum_exp=[-20] * 9,
                     coef_exp=[-10, 5, 5])
    shape = (regs.planes, ROWS, COLUMNS)
    bits = {name: np.zeros(shape, dtype=np.uint32) for name in FIELDS}
    coefs = {name: np.zeros(shape, dtype=np.int64) for name in COEFFICIENTS}
    spare_bits = {name: np.zeros((2, ROWS, COLUMNS), dtype=np.uint32) for name in FIELDS}
    spare_coefs = {name: np.zeros((2, ROWS, COLUMNS), dtype=np.int64) for name in COEFFICIENTS}
    outputs, status = model.run(regs, model.pack_input(regs, bits, coefs, spare_bits, spare_coefs))
    nonzero = sum(data != 0 for _, data in outputs)
    tlasts = [i for i, (tlast, _) in enumerate(outputs) if tlast]
    expect(nonzero == 0 and status.word() == 0, "zero input gives zero output and no status")
    expect(tlasts == [512 * s + 511 for s in range(regs.planes + 2)], "tlast on the last beat of every output sweep")


def check_uniform(rng):
    regs = Registers(tile_depth=8, tile_count=1, field_exp=[-20] * 9, sum_exp=[-20] * 9,
                     coef_exp=[-10, -10, -10])
    shape = (regs.planes, ROWS, COLUMNS)
    samples = {name: np.full(shape, int(rng.integers(-(1 << 18), 1 << 18))) for name in FIELDS}
    coefs = {name: rng.integers(-(1 << 15), 1 << 15, shape) for name in COEFFICIENTS}
    for name, terms in VELOCITY_TERMS.items():
        for derivatives, _ in terms:
            for source, axis in derivatives:
                deriv = model.field_derivative(samples, source, axis, regs)
                inner = deriv[2:-2, 2:-2, 2:-2]
                edge = np.count_nonzero(deriv)
                expect(not inner.any() and edge > 0,
                       f"uniform {source}: D{axis} zero inside the tile, {edge} nonzero at its faces")
    new, _ = step(samples, coefs, regs)
    inside = (slice(2, -2), slice(2, -2), slice(2, -2))
    expect(all((new[n][inside] == samples[n][inside]).all() for n in VELOCITY),
           "uniform stress leaves velocity unchanged inside the tile")


def check_stagger(rng):
    regs = Registers(tile_depth=4, tile_count=1, field_exp=[-20] * 9, sum_exp=[-14] * 9,
                     coef_exp=[-14, -14, -14])
    samples, coefs = random_run(rng, regs)
    base, _ = step(samples, coefs, regs)
    for name, bit in model.X_STAGGER_BIT.items():
        flipped = Registers(**{**regs.__dict__, "stagger": regs.stagger ^ 1 << bit})
        forward = model.field_derivative(samples, name, "x", regs)
        backward = model.field_derivative(samples, name, "x", flipped)
        if regs.backward(name, "x"):
            forward, backward = backward, forward
        shifted = (backward[:, :, 1:] == forward[:, :, :-1]).all()
        new, _ = step(samples, coefs, flipped)
        users = {u for u, t in {**VELOCITY_TERMS, **STRESS_TERMS}.items()
                 if any((name, "x") in d for d, _ in t)}
        changed = {u for u in FIELDS if (new[u] != base[u]).any()}
        if name in VELOCITY:
            alone = changed == users
        else:
            # a stress stagger reaches the stress step only through the new velocity
            alone = users <= changed and changed - users <= set(model.STRESS)
        expect(shifted and alone, f"x stagger of {name}: taps move by one column, "
               f"changes {' '.join(sorted(changed))}")
    for name, bit in model.Y_STAGGER_BIT.items():
        flipped = Registers(**{**regs.__dict__, "stagger": regs.stagger ^ 1 << bit})
        forward = model.field_derivative(samples, name, "y", regs)
        backward = model.field_derivative(samples, name, "y", flipped)
        if regs.backward(name, "y"):
            forward, backward = backward, forward
        expect((backward[:, 1:, :] == forward[:, :-1, :]).all(),
               f"y stagger of {name}: taps move by one row")


# SCALAR CROSS-CHECK
def tap(volume, plane, row, column, tile, tile_depth):
    same_tile = 0 <= plane < volume.shape[0] and plane // tile_depth == tile
    if same_tile and 0 <= row < ROWS and 0 <= column < COLUMNS:
        return int(volume[plane, row, column])
    return 0


def scalar_update(name, terms, old, sources, coefs, regs, cell):
    plane, row, column = cell
    tile = plane // regs.tile_depth
    products = []
    for derivatives, coef in terms:
        aligned = []
        for source, axis in derivatives:
            offsets = model.BACKWARD_TAPS if regs.backward(source, axis) else model.FORWARD_TAPS
            step_of = {"z": (1, 0, 0), "y": (0, 1, 0), "x": (0, 0, 1)}[axis]
            values = [tap(sources[source], plane + o * step_of[0], row + o * step_of[1],
                          column + o * step_of[2], tile, regs.tile_depth) for o in offsets]
            deriv = model.derivative(*values)
            aligned.append(model.align(deriv, regs.exp_of_sum(name), regs.exp_of_field(source), None))
        total = model.add(aligned, None)
        products.append(model.product(total, int(coefs[coef][cell]), regs.exp_of_field(name),
                                      regs.exp_of_sum(name), regs.exp_of_coefficient(coef), None))
    return int(model.update(int(old[name][cell]), products, None))


def check_scalar(rng):
    regs = Registers(tile_depth=4, tile_count=2, stagger=int(rng.integers(0, 1 << 12)),
                     field_exp=[int(e) for e in rng.integers(-4, 4, 9)],
                     sum_exp=[int(e) for e in rng.integers(-6, 0, 9)],
                     coef_exp=[int(e) for e in rng.integers(-16, -12, 3)])
    samples, coefs = random_run(rng, regs)
    new, _ = step(samples, coefs, regs)
    mismatches = 0
    cells = [(int(rng.integers(0, regs.planes)), int(rng.integers(0, ROWS)), int(rng.integers(0, COLUMNS)))
             for _ in range(300)]
    cells += [(3, 0, 31), (4, 31, 0), (0, 1, 1), (7, 30, 30)]
    for cell in cells:
        for name, terms in VELOCITY_TERMS.items():
            mismatches += scalar_update(name, terms, samples, samples, coefs, regs, cell) != new[name][cell]
        for name, terms in STRESS_TERMS.items():
            mismatches += scalar_update(name, terms, samples, new, coefs, regs, cell) != new[name][cell]
    expect(mismatches == 0, f"array step against a cell-by-cell step, {len(cells)} cells, "
           f"STAGGER 0x{regs.stagger:03x}, {mismatches} differ")


def check_packing(rng):
    regs = Registers(tile_depth=4, tile_count=1)
    shape = (regs.planes, ROWS, COLUMNS)
    bits = {name: rng.integers(0, 1 << 32, shape).astype(np.uint32) for name in FIELDS}
    coefs = {name: rng.integers(-32768, 32768, shape) for name in COEFFICIENTS}
    spare_bits = {name: rng.integers(0, 1 << 32, (2, ROWS, COLUMNS)).astype(np.uint32) for name in FIELDS}
    spare_coefs = {name: rng.integers(-32768, 32768, (2, ROWS, COLUMNS)) for name in COEFFICIENTS}
    beats = model.pack_input(regs, bits, coefs, spare_bits, spare_coefs)
    back_bits, back_coefs = model.unpack_input(regs, beats)
    same = all((back_bits[n] == bits[n]).all() for n in FIELDS)
    same &= all((back_coefs[n] == coefs[n]).all() for n in COEFFICIENTS)
    expect(same and max(d.bit_length() for _, d in beats) <= 832, "input beats pack and unpack")
    first = beats[2 * 512 + 3][1]
    expect(first & 0xFFFFFFFF == bits["vx"][0, 0, 6] and (first >> 416) & 0xFFFFFFFF == bits["vx"][0, 0, 7],
           "beat 3 of sweep 0 carries columns 6 and 7 of row 0")


def check_cases(deriv_ops):
    folders = sorted(p for p in CASES.iterdir() if (p / "in.hex").exists())
    results = [model.check_case(folder, deriv_ops) for folder in folders]
    expect(all(results), f"{len(folders)} case folders rerun from their files")


def check_cycles():
    regs = Registers(tile_depth=4, tile_count=2)
    for deriv_ops in range(3, 10):
        cycles = model.expected_cycles(regs, deriv_ops)
        slots = (regs.planes + 4) * model.SLOTS_PER_SWEEP
        rate = model.BANKS * slots / cycles
        expect(abs(rate - model.updates_per_cycle(deriv_ops)) < 1e-2,
               f"DERIV_OPS {deriv_ops}: {cycles} issue cycles for D 4 T 2, "
               f"{rate:.3f} cells per cycle")


def main():
    parser = argparse.ArgumentParser(description="Self-consistency checks of the model.")
    parser.add_argument("--deriv-ops", type=int, default=9, choices=range(3, 10))
    args = parser.parse_args()
    rng = np.random.default_rng(2001)
    check_conversions(rng)
    check_packing(rng)
    check_zero()
    check_uniform(rng)
    check_stagger(rng)
    check_scalar(rng)
    check_cycles()
    check_cases(args.deriv_ops)
    print(f"{len(failures)} checks failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
