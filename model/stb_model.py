#!/usr/bin/env python3
import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

# GEOMETRY
COLUMNS = 32
ROWS = 32
BANKS = 4
GROUPS = COLUMNS // BANKS
SLOTS_PER_SWEEP = GROUPS * ROWS
BEATS_PER_SWEEP = 2 * SLOTS_PER_SWEEP
LEAD_SWEEPS = 2

FIELDS = ("vx", "vy", "vz", "sxx", "syy", "szz", "sxy", "sxz", "syz")
VELOCITY = FIELDS[:3]
STRESS = FIELDS[3:]
COEFFICIENTS = ("b_x", "b_y", "b_z", "lam2mu", "lam", "mu_xy", "mu_xz", "mu_yz")
COEFFICIENT_KIND = (0, 0, 0, 1, 1, 2, 2, 2)  # buoyancy, normal moduli, shear moduli

# STAGGER
X_STAGGER_BIT = {"sxx": 0, "sxy": 1, "sxz": 2, "vx": 3, "vy": 4, "vz": 5}
Y_STAGGER_BIT = {"sxy": 6, "syy": 7, "syz": 8, "vx": 9, "vy": 10, "vz": 11}
Z_BACKWARD = {"szz": False, "vx": False, "vy": False, "sxz": True, "syz": True, "vz": True}
FORWARD_TAPS = (-1, 0, 1, 2)
BACKWARD_TAPS = (-2, -1, 0, 1)

# UPDATE TABLES
# Each term is a list of (differentiated field, axis) that forms one sum,
# and the coefficient that multiplies that sum.
VELOCITY_TERMS = {
    "vx": [([("sxx", "x"), ("sxy", "y"), ("sxz", "z")], "b_x")],
    "vy": [([("sxy", "x"), ("syy", "y"), ("syz", "z")], "b_y")],
    "vz": [([("sxz", "x"), ("syz", "y"), ("szz", "z")], "b_z")],
}
STRESS_TERMS = {
    "sxx": [([("vx", "x")], "lam2mu"), ([("vy", "y"), ("vz", "z")], "lam")],
    "syy": [([("vy", "y")], "lam2mu"), ([("vx", "x"), ("vz", "z")], "lam")],
    "szz": [([("vz", "z")], "lam2mu"), ([("vx", "x"), ("vy", "y")], "lam")],
    "sxy": [([("vx", "y"), ("vy", "x")], "mu_xy")],
    "sxz": [([("vx", "z"), ("vz", "x")], "mu_xz")],
    "syz": [([("vy", "z"), ("vz", "y")], "mu_yz")],
}

# REGISTER MAP
ADDR_ID = 0x000
ADDR_BUILD = 0x004
ADDR_CONTROL = 0x008
ADDR_STATUS = 0x00C
ADDR_TILE_DEPTH = 0x010
ADDR_TILE_COUNT = 0x014
ADDR_STAGGER = 0x018
ADDR_FIELD_EXP = 0x020
ADDR_SUM_EXP = 0x060
ADDR_COEF_EXP = 0x0A0
STATUS_INPUT_SATURATED = 1 << 12
STATUS_UPDATE_SATURATED = 1 << 13


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


@dataclass
class Registers:
    tile_depth: int = 32
    tile_count: int = 1
    stagger: int = 0x54E
    field_exp: list = field(default_factory=lambda: [0] * 9)
    sum_exp: list = field(default_factory=lambda: [0] * 9)
    coef_exp: list = field(default_factory=lambda: [0] * 3)

    @property
    def planes(self):
        return self.tile_depth * self.tile_count

    def writes(self):
        writes = [
            (ADDR_TILE_DEPTH, self.tile_depth),
            (ADDR_TILE_COUNT, self.tile_count),
            (ADDR_STAGGER, self.stagger),
        ]
        writes += [(ADDR_FIELD_EXP + 4 * i, e & 0xFF) for i, e in enumerate(self.field_exp)]
        writes += [(ADDR_SUM_EXP + 4 * i, e & 0xFF) for i, e in enumerate(self.sum_exp)]
        writes += [(ADDR_COEF_EXP + 4 * k, e & 0xFF) for k, e in enumerate(self.coef_exp)]
        return writes

    @classmethod
    def from_writes(cls, writes):
        regs = cls()
        for address, data in writes:
            if address == ADDR_TILE_DEPTH:
                regs.tile_depth = data & 0x3FF
            elif address == ADDR_TILE_COUNT:
                regs.tile_count = data & 0x3FF
            elif address == ADDR_STAGGER:
                regs.stagger = data & 0xFFF
            elif ADDR_FIELD_EXP <= address < ADDR_FIELD_EXP + 36:
                regs.field_exp[(address - ADDR_FIELD_EXP) // 4] = signed(data, 8)
            elif ADDR_SUM_EXP <= address < ADDR_SUM_EXP + 36:
                regs.sum_exp[(address - ADDR_SUM_EXP) // 4] = signed(data, 8)
            elif ADDR_COEF_EXP <= address < ADDR_COEF_EXP + 12:
                regs.coef_exp[(address - ADDR_COEF_EXP) // 4] = signed(data, 8)
            else:
                raise ValueError(f"no configuration register at 0x{address:03x}")
        return regs

    def backward(self, name, axis):
        if axis == "x":
            return bool(self.stagger >> X_STAGGER_BIT[name] & 1)
        if axis == "y":
            return bool(self.stagger >> Y_STAGGER_BIT[name] & 1)
        return Z_BACKWARD[name]

    def exp_of_field(self, name):
        return self.field_exp[FIELDS.index(name)]

    def exp_of_sum(self, name):
        return self.sum_exp[FIELDS.index(name)]

    def exp_of_coefficient(self, name):
        return self.coef_exp[COEFFICIENT_KIND[COEFFICIENTS.index(name)]]


class Sticky:
    def __init__(self):
        self.value = False

    def set(self):
        self.value = True


@dataclass
class Status:
    input_saturated: Sticky = field(default_factory=Sticky)
    update_saturated: Sticky = field(default_factory=Sticky)

    def word(self):
        word = 0
        if self.input_saturated.value:
            word |= STATUS_INPUT_SATURATED
        if self.update_saturated.value:
            word |= STATUS_UPDATE_SATURATED
        return word


# INTEGER PRIMITIVES
# Both work on Python integers and on int64 arrays alike.
SHIFT_MIN = -16
SHIFT_MAX = 40


def shr(x, shift):
    shift = min(max(shift, SHIFT_MIN), SHIFT_MAX)
    if shift > 0:
        return (x + (1 << (shift - 1))) >> shift
    return x * (1 << -shift)


def sat(x, bits, sticky=None):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if isinstance(x, int):
        clamped = min(max(x, low), high)
    else:
        clamped = np.clip(x, low, high)
    if sticky is not None and np.any(clamped != x):
        sticky.set()
    return clamped


def round_half_even(numerator, shift):
    # numerator / 2^shift for an integer numerator and shift >= 0
    if shift <= 0:
        return numerator << -shift
    quotient = numerator >> shift
    remainder = numerator - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


# CONVERSIONS
FP32_MAX = 0x7F7FFFFF


def fp32_to_sample(bits, field_exp, sticky=None):
    sign = bits >> 31
    exponent = bits >> 23 & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0xFF:
        if sticky is not None:
            sticky.set()
        if fraction:
            return 0
        return -(1 << 19) if sign else (1 << 19) - 1
    if exponent == 0:
        mantissa, power = fraction, -149
    else:
        mantissa, power = fraction | 1 << 23, exponent - 150
    magnitude = round_half_even(mantissa, field_exp - power)
    return int(sat(-magnitude if sign else magnitude, 20, sticky))


def sample_to_fp32(sample, field_exp):
    sample = int(sample)
    if sample == 0:
        return 0
    sign = 1 << 31 if sample < 0 else 0
    magnitude = abs(sample)
    top = field_exp + magnitude.bit_length() - 1
    if top > 127:
        return sign | FP32_MAX
    if top >= -126:
        mantissa = magnitude << (23 - magnitude.bit_length() + 1)
        return sign | (top + 127) << 23 | mantissa & 0x7FFFFF
    if top < -149:
        return 0
    # Subnormal: a fraction of 2^-149 units, which may round up into the
    # smallest normal; the bit pattern carries that over by itself.
    return sign | round_half_even(magnitude, -149 - field_exp)


def to_samples(bits, field_exp, sticky):
    flat = [fp32_to_sample(int(b), field_exp, sticky) for b in bits.ravel()]
    return np.array(flat, dtype=np.int64).reshape(bits.shape)


def to_fp32(samples, field_exp):
    flat = [sample_to_fp32(s, field_exp) for s in samples.ravel()]
    return np.array(flat, dtype=np.uint32).reshape(samples.shape)


# ARITHMETIC STEPS
def derivative(a, b, c, d):
    t = 73728 * (c - b) - 2731 * (d - a)
    return shr(t, 8)


def align(deriv, sum_exp, field_exp, sticky):
    return sat(shr(deriv, sum_exp - field_exp + 8), 22, sticky)


def add(aligned, sticky):
    return sat(sum(aligned), 20, sticky)


def product(total, coef, field_exp, sum_exp, coef_exp, sticky):
    return sat(shr(total * coef, field_exp - sum_exp - coef_exp), 22, sticky)


def update(old, products, sticky):
    return sat(old + sum(products), 20, sticky)


# TAPS
def shifted(volume, axis, offset, tile_depth):
    # volume[plane, y, x] read at index + offset along axis, zero outside the tile
    tiles = volume.reshape(-1, tile_depth, ROWS, COLUMNS)
    dim = {"z": 1, "y": 2, "x": 3}[axis]
    size = tiles.shape[dim]
    source = [slice(None)] * 4
    target = [slice(None)] * 4
    if offset >= 0:
        source[dim] = slice(offset, size)
        target[dim] = slice(0, size - offset)
    else:
        source[dim] = slice(0, size + offset)
        target[dim] = slice(-offset, size)
    result = np.zeros_like(tiles)
    result[tuple(target)] = tiles[tuple(source)]
    return result.reshape(volume.shape)


def taps(volume, axis, backward, tile_depth):
    offsets = BACKWARD_TAPS if backward else FORWARD_TAPS
    return [shifted(volume, axis, offset, tile_depth) for offset in offsets]


def field_derivative(samples, name, axis, regs):
    return derivative(*taps(samples[name], axis, regs.backward(name, axis), regs.tile_depth))


# LEAPFROG STEP
def update_field(name, terms, old, sources, coefs, regs, sticky):
    field_exp = regs.exp_of_field(name)
    sum_exp = regs.exp_of_sum(name)
    products = []
    for derivatives, coef_name in terms:
        aligned = []
        for source, axis in derivatives:
            deriv = field_derivative(sources, source, axis, regs)
            aligned.append(align(deriv, sum_exp, regs.exp_of_field(source), sticky))
        total = add(aligned, sticky)
        coef_exp = regs.exp_of_coefficient(coef_name)
        products.append(product(total, coefs[coef_name], field_exp, sum_exp, coef_exp, sticky))
    return update(old[name], products, sticky)


def step(samples, coefs, regs, sticky):
    new = {}
    for name, terms in VELOCITY_TERMS.items():
        new[name] = update_field(name, terms, samples, samples, coefs, regs, sticky)
    for name, terms in STRESS_TERMS.items():
        new[name] = update_field(name, terms, samples, new, coefs, regs, sticky)
    return new


# STREAM FORMAT
def cell_columns(beat_in_sweep):
    slot = beat_in_sweep // 2
    row = slot // GROUPS
    group = slot % GROUPS
    first = BANKS * group + 2 * (beat_in_sweep % 2)
    return row, (first, first + 1)


def input_sweep_planes(sweep, planes):
    # stress plane and velocity plane carried by input sweep s, None where ignored
    stress = sweep + 2 if sweep + 2 < planes else None
    velocity = sweep if sweep >= 0 else None
    return stress, velocity


def unpack_input(regs, beats):
    planes = regs.planes
    expected = (planes + LEAD_SWEEPS) * BEATS_PER_SWEEP
    if len(beats) != expected:
        raise ValueError(f"{len(beats)} input beats, the run takes {expected}")
    shape = (planes, ROWS, COLUMNS)
    bits = {name: np.zeros(shape, dtype=np.uint32) for name in FIELDS}
    coefs = {name: np.zeros(shape, dtype=np.int64) for name in COEFFICIENTS}
    for index, (tlast, data) in enumerate(beats):
        sweep, beat = divmod(index, BEATS_PER_SWEEP)
        sweep -= LEAD_SWEEPS
        if tlast != (beat == BEATS_PER_SWEEP - 1):
            raise ValueError(f"input beat {index}: tlast {tlast} out of place")
        stress_plane, velocity_plane = input_sweep_planes(sweep, planes)
        row, columns = cell_columns(beat)
        for half, column in enumerate(columns):
            cell = data >> (416 * half)
            for i, name in enumerate(FIELDS):
                plane = velocity_plane if name in VELOCITY else stress_plane
                if plane is not None:
                    bits[name][plane, row, column] = cell >> (32 * i) & 0xFFFFFFFF
            if velocity_plane is not None:
                for j, name in enumerate(COEFFICIENTS):
                    coefs[name][velocity_plane, row, column] = signed(cell >> (288 + 16 * j), 16)
    return bits, coefs


def pack_output(regs, results):
    planes = regs.planes
    beats = []
    for sweep in range(planes + LEAD_SWEEPS):
        velocity_plane = sweep if sweep < planes else None
        stress_plane = sweep - 2 if sweep >= 2 else None
        for beat in range(BEATS_PER_SWEEP):
            row, columns = cell_columns(beat)
            data = 0
            for half, column in enumerate(columns):
                for i, name in enumerate(FIELDS):
                    plane = velocity_plane if name in VELOCITY else stress_plane
                    if plane is not None:
                        value = int(results[name][plane, row, column])
                        data |= value << (288 * half + 32 * i)
            beats.append((int(beat == BEATS_PER_SWEEP - 1), data))
    return beats


def unpack_output(regs, beats):
    planes = regs.planes
    shape = (planes, ROWS, COLUMNS)
    bits = {name: np.zeros(shape, dtype=np.uint32) for name in FIELDS}
    for index, (_, data) in enumerate(beats):
        sweep, beat = divmod(index, BEATS_PER_SWEEP)
        velocity_plane = sweep if sweep < planes else None
        stress_plane = sweep - 2 if sweep >= 2 else None
        row, columns = cell_columns(beat)
        for half, column in enumerate(columns):
            for i, name in enumerate(FIELDS):
                plane = velocity_plane if name in VELOCITY else stress_plane
                if plane is not None:
                    bits[name][plane, row, column] = data >> (288 * half + 32 * i) & 0xFFFFFFFF
    return bits


def pack_input(regs, bits, coefs, spare_bits, spare_coefs):
    # spare_* fill the ignored positions: velocity and coefficients of
    # sweeps -2 and -1 (index 0, 1) and stress of the two planes past the run
    planes = regs.planes
    beats = []
    for index in range(planes + LEAD_SWEEPS):
        sweep = index - LEAD_SWEEPS
        stress_plane, velocity_plane = input_sweep_planes(sweep, planes)
        for beat in range(BEATS_PER_SWEEP):
            row, columns = cell_columns(beat)
            data = 0
            for half, column in enumerate(columns):
                cell = 0
                for i, name in enumerate(FIELDS):
                    if name in VELOCITY:
                        if velocity_plane is None:
                            value = spare_bits[name][index, row, column]
                        else:
                            value = bits[name][velocity_plane, row, column]
                    elif stress_plane is None:
                        value = spare_bits[name][sweep + 2 - planes, row, column]
                    else:
                        value = bits[name][stress_plane, row, column]
                    cell |= int(value) << (32 * i)
                for j, name in enumerate(COEFFICIENTS):
                    if velocity_plane is None:
                        value = spare_coefs[name][index, row, column]
                    else:
                        value = coefs[name][velocity_plane, row, column]
                    cell |= (int(value) & 0xFFFF) << (288 + 16 * j)
                data |= cell << (416 * half)
            beats.append((int(beat == BEATS_PER_SWEEP - 1), data))
    return beats


# RUN
def run(regs, beats):
    status = Status()
    bits, coefs = unpack_input(regs, beats)
    samples = {name: to_samples(bits[name], regs.exp_of_field(name), status.input_saturated)
               for name in FIELDS}
    new = step(samples, coefs, regs, status.update_saturated)
    results = {name: to_fp32(new[name], regs.exp_of_field(name)) for name in FIELDS}
    return pack_output(regs, results), status


def expected_cycles(regs, deriv_ops=9):
    # Issued slots of one run, N of them in every nine slot times.
    slots = (regs.planes + 2 * LEAD_SWEEPS) * SLOTS_PER_SWEEP
    groups, rest = divmod(slots, deriv_ops)
    return 2 * (9 * groups + rest)


def updates_per_cycle(deriv_ops):
    return 2 * deriv_ops / 9


# CASE FILES
def read_hex(path):
    return [int(line, 16) for line in Path(path).read_text().split()]


def read_case(folder):
    folder = Path(folder)
    writes = [(word >> 32, word & 0xFFFFFFFF) for word in read_hex(folder / "regs.hex")]
    inputs = [(word >> 832 & 1, word & ((1 << 832) - 1)) for word in read_hex(folder / "in.hex")]
    outputs = [(word >> 576 & 1, word & ((1 << 576) - 1)) for word in read_hex(folder / "out.hex")]
    status = read_hex(folder / "status.hex")[0]
    return writes, inputs, outputs, status


def write_case(folder, writes, inputs, outputs, status):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    lines = [f"{len(writes):08x}", f"{len(inputs):08x}", f"{len(outputs):08x}"]
    (folder / "meta.hex").write_text("\n".join(lines) + "\n")
    (folder / "regs.hex").write_text("".join(f"{a:03x}{d:08x}\n" for a, d in writes))
    (folder / "in.hex").write_text("".join(f"{t << 832 | d:0209x}\n" for t, d in inputs))
    (folder / "out.hex").write_text("".join(f"{t << 576 | d:0145x}\n" for t, d in outputs))
    (folder / "status.hex").write_text(f"{status:08x}\n")


def check_case(folder, deriv_ops):
    writes, inputs, expected, expected_status = read_case(folder)
    regs = Registers.from_writes(writes)
    outputs, status = run(regs, inputs)
    mismatches = [i for i, (got, want) in enumerate(zip(outputs, expected)) if got != want]
    if len(outputs) != len(expected):
        mismatches.append(min(len(outputs), len(expected)))
    print(f"{folder}: {len(inputs)} beats in, {len(outputs)} out, "
          f"status 0x{status.word():08x}, {expected_cycles(regs, deriv_ops)} issue cycles "
          f"at DERIV_OPS {deriv_ops}")
    if mismatches or status.word() != expected_status:
        print(f"  MISMATCH: {len(mismatches)} beats differ, first {mismatches[:1]}, "
              f"status expected 0x{expected_status:08x}")
        return False
    return True


def main():
    parser = argparse.ArgumentParser(description="Rerun case folders through the model.")
    parser.add_argument("cases", nargs="+")
    parser.add_argument("--deriv-ops", type=int, default=9, choices=range(3, 10))
    args = parser.parse_args()
    results = [check_case(folder, args.deriv_ops) for folder in args.cases]
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
