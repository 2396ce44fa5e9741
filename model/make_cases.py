#!/usr/bin/env python3
import argparse
import math
import sys
from pathlib import Path

import numpy as np

import double_model
import stb_model as model
from stb_model import (COEFFICIENTS, COEFFICIENT_KIND, COLUMNS, FIELDS, ROWS, STRESS,
                       STRESS_TERMS, VELOCITY, VELOCITY_TERMS, Registers)

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

# PHYSICAL SETTING
DT_OVER_DX = 1e-4  # 1 ms step on a 10 m grid
ROCK = (2500.0, 3000.0, 1730.0)  # density, vp, vs
VELOCITY_AMPLITUDE = 1e-3
STRESS_AMPLITUDE = 7.5e3


# VOLUMES
def grid(planes):
    return np.meshgrid(np.arange(planes), np.arange(ROWS), np.arange(COLUMNS), indexing="ij")


def smooth_volume(rng, planes, amplitude, modes=3, noise=0.02):
    z, y, x = grid(planes)
    total = np.zeros((planes, ROWS, COLUMNS))
    for _ in range(modes):
        kx, ky, kz = rng.uniform(-1.0, 1.0, 3) * math.pi / 4
        weight = rng.uniform(0.3, 1.0)
        total += weight * np.sin(kx * x + ky * y + kz * z + rng.uniform(0.0, 2 * math.pi))
    total *= amplitude / np.abs(total).max()
    return total + noise * amplitude * rng.standard_normal(total.shape)


def wavefield(rng, planes, modes=3, noise=0.02):
    values = {}
    for name in FIELDS:
        amplitude = VELOCITY_AMPLITUDE if name in VELOCITY else STRESS_AMPLITUDE
        amplitude *= rng.uniform(0.5, 1.5)
        values[name] = smooth_volume(rng, planes, amplitude, modes, noise)
    return values


def fp32_bits(values):
    return np.asarray(values, dtype=np.float32).view(np.uint32).copy()


# MATERIALS
def neighbour(volume, axis, tile_depth):
    # the next cell along axis, the cell itself at the tile's far edge
    tiles = volume.reshape(-1, tile_depth, ROWS, COLUMNS)
    dim = {"z": 1, "y": 2, "x": 3}[axis]
    index = np.minimum(np.arange(tiles.shape[dim]) + 1, tiles.shape[dim] - 1)
    return np.take(tiles, index, axis=dim).reshape(volume.shape)


def harmonic(*values):
    return len(values) / sum(1.0 / v for v in values)


def material_coefficients(density, vp, vs, tile_depth):
    # The host's averages: buoyancy at the velocity points, shear moduli at
    # the shear stress points, both moduli at the cell centre.
    def next_(volume, *axes):
        for axis in axes:
            volume = neighbour(volume, axis, tile_depth)
        return volume

    buoyancy = 1.0 / density
    mu = density * vs ** 2
    lam2mu = density * vp ** 2
    real = {
        "b_x": 0.5 * (buoyancy + next_(buoyancy, "x")),
        "b_y": 0.5 * (buoyancy + next_(buoyancy, "y")),
        "b_z": 0.5 * (buoyancy + next_(buoyancy, "z")),
        "lam2mu": lam2mu,
        "lam": lam2mu - 2.0 * mu,
        "mu_xy": harmonic(mu, next_(mu, "x"), next_(mu, "y"), next_(mu, "x", "y")),
        "mu_xz": harmonic(mu, next_(mu, "x"), next_(mu, "z"), next_(mu, "x", "z")),
        "mu_yz": harmonic(mu, next_(mu, "y"), next_(mu, "z"), next_(mu, "y", "z")),
    }
    return {name: value * DT_OVER_DX for name, value in real.items()}


def uniform_rock(rng, planes, variation):
    shape = (planes, ROWS, COLUMNS)
    return [value * (1.0 + variation * smooth_volume(rng, planes, 1.0, 2, 0.0))
            for value in ROCK] if variation else [np.full(shape, value) for value in ROCK]


# EXPONENTS
def exponent_for(maximum, headroom=1):
    # largest magnitude below 2^(19 - headroom) samples
    return math.frexp(maximum)[1] - 19 + headroom


def field_exponents(values, headroom=1):
    return [exponent_for(np.nanmax(np.abs(values[name])), headroom) for name in FIELDS]


def quantize_coefficients(real, coarser=(0, 0, 0)):
    exps = []
    for kind in range(3):
        names = [n for n, k in zip(COEFFICIENTS, COEFFICIENT_KIND) if k == kind]
        maximum = max(np.abs(real[n]).max() for n in names)
        exps.append(math.frexp(maximum)[1] - 15 + coarser[kind])
    coefs = {}
    for name, kind in zip(COEFFICIENTS, COEFFICIENT_KIND):
        scaled = np.rint(real[name] / 2.0 ** exps[kind])
        coefs[name] = np.clip(scaled, -32768, 32767).astype(np.int64)
    return coefs, exps


def sum_exponents(regs, bits, coefs, headroom=1):
    sums = {}
    double_model.run(regs, bits, coefs, keep_sums=sums)
    exps = []
    for name in FIELDS:
        maximum = max(np.nanmax(np.abs(total)) for total in sums[name])
        exps.append(exponent_for(maximum, headroom))
    return exps


def shift_ranges(regs):
    # align and product shifts before clamping, as a record of what a case covers
    aligns, products = [], []
    for name, terms in {**VELOCITY_TERMS, **STRESS_TERMS}.items():
        for derivatives, coef in terms:
            for source, _ in derivatives:
                aligns.append(regs.exp_of_sum(name) - regs.exp_of_field(source) + 8)
            products.append(regs.exp_of_field(name) - regs.exp_of_sum(name)
                            - regs.exp_of_coefficient(coef))
    return (min(aligns), max(aligns)), (min(products), max(products))


# IGNORED POSITIONS
def spares(rng, regs):
    # In-range values for the positions that the run must ignore, so that a
    # design which uses them fails the case.
    shape = (2, ROWS, COLUMNS)
    bits = {}
    for name in FIELDS:
        scale = 2.0 ** min(regs.exp_of_field(name) + 17, 126)
        bits[name] = fp32_bits(rng.uniform(-1.0, 1.0, shape) * scale)
    coefs = {name: rng.integers(-32768, 32768, shape) for name in COEFFICIENTS}
    return bits, coefs


# OUTPUT
def write(name, regs, bits, coefs, rng):
    spare_bits, spare_coefs = spares(rng, regs)
    inputs = model.pack_input(regs, bits, coefs, spare_bits, spare_coefs)
    outputs, status = model.run(regs, inputs)
    folder = CASES / name
    model.write_case(folder, regs.writes(), inputs, outputs, status.word())
    (folder / "README").write_text(f"Written by python3 model/make_cases.py {name}\n")
    aligns, products = shift_ranges(regs)
    size = sum(path.stat().st_size for path in folder.iterdir())
    print(f"{name}: D {regs.tile_depth} T {regs.tile_count} STAGGER 0x{regs.stagger:03x} "
          f"status 0x{status.word():08x} align shifts {aligns} product shifts {products} "
          f"{len(inputs)} beats in {len(outputs)} out {size / 1e6:.2f} MB")
    return status


def realistic(rng, regs, values, rock, headroom=1):
    regs.field_exp = field_exponents(values, headroom)
    coefs, regs.coef_exp = quantize_coefficients(material_coefficients(*rock, regs.tile_depth))
    bits = {name: fp32_bits(values[name]) for name in FIELDS}
    regs.sum_exp = sum_exponents(regs, bits, coefs)
    return bits, coefs


def expect_clean(status, name):
    if status.word():
        raise SystemExit(f"{name}: expected no saturation")


# CASES
def case_smoke():
    rng = np.random.default_rng(1001)
    regs = Registers(tile_depth=4, tile_count=1)
    values = wavefield(rng, regs.planes)
    bits, coefs = realistic(rng, regs, values, uniform_rock(rng, regs.planes, 0.05))
    expect_clean(write("smoke", regs, bits, coefs, rng), "smoke")


def case_exponents():
    rng = np.random.default_rng(1002)
    regs = Registers(tile_depth=4, tile_count=1)
    values = wavefield(rng, regs.planes)
    base = field_exponents(values)
    velocity_base = max(base[:3])
    stress_base = max(base[3:])

    # sxx four steps coarser than sxy, both rising 16 sxy samples per cell,
    # and syy so coarse that the vy sum aligns it with a negative shift
    offsets = {"vx": 0, "vy": 2, "vz": 5, "sxx": 4, "syy": 12, "szz": 2, "sxy": 0, "sxz": 3,
               "syz": 1}
    regs.field_exp = [(velocity_base if n in VELOCITY else stress_base) + offsets[n]
                      for n in FIELDS]
    z, y, x = grid(regs.planes)
    rise = 16 * 2.0 ** regs.exp_of_field("sxy")
    values["sxx"] += rise * x
    values["sxy"] += rise * y

    # moduli and buoyancy of either sign, to cover the signed multiply
    real = material_coefficients(*uniform_rock(rng, regs.planes, 0.0), regs.tile_depth)
    real = {n: v * rng.uniform(-1.0, 1.0, v.shape) for n, v in real.items()}

    # Shear moduli nine steps coarse and the syz sum twelve, so the syz
    # product shifts left.
    coefs, regs.coef_exp = quantize_coefficients(real, coarser=(0, 0, 9))
    bits = {name: fp32_bits(values[name]) for name in FIELDS}
    regs.sum_exp = [e + o for e, o in zip(sum_exponents(regs, bits, coefs, headroom=2),
                                          (0, 1, 3, 0, 2, 4, 1, 5, 12))]
    expect_clean(write("exponents", regs, bits, coefs, rng), "exponents")


def stagger_case(name, seed, stagger):
    rng = np.random.default_rng(seed)
    regs = Registers(tile_depth=4, tile_count=1, stagger=stagger)
    values = wavefield(rng, regs.planes, modes=4, noise=0.2)
    bits, coefs = realistic(rng, regs, values, uniform_rock(rng, regs.planes, 0.1))
    expect_clean(write(name, regs, bits, coefs, rng), name)


def case_stagger_forward():
    stagger_case("stagger_forward", 1003, 0x000)


def case_stagger_backward():
    stagger_case("stagger_backward", 1004, 0xFFF)


def case_stagger_mixed():
    stagger = int(np.random.default_rng(1005).integers(0, 1 << 12))
    stagger_case("stagger_mixed", 1006, stagger)


def case_materials():
    rng = np.random.default_rng(1007)
    regs = Registers(tile_depth=4, tile_count=1)
    z, y, x = grid(regs.planes)
    east = x >= 16
    north = y >= 20
    lower = z >= 2
    density = 2000.0 * (1 + 0.25 * east) * (1 + 0.1 * north) * (1 + 0.2 * lower)
    vp = 2000.0 * (1 + 0.5 * east) * (1 + 0.2 * north) * (1 + 0.3 * lower)
    vs = 800.0 * (1 + 0.9 * east) * (1 + 0.3 * north) * (1 + 0.6 * lower)
    values = wavefield(rng, regs.planes)
    bits, coefs = realistic(rng, regs, values, (density, vp, vs))
    expect_clean(write("materials", regs, bits, coefs, rng), "materials")


def case_saturation():
    rng = np.random.default_rng(1008)
    regs = Registers(tile_depth=4, tile_count=1)
    values = wavefield(rng, regs.planes)
    bits, coefs = realistic(rng, regs, values, uniform_rock(rng, regs.planes, 0.05))
    index = {name: i for i, name in enumerate(FIELDS)}

    # vx and sxz: NaN, infinities, negative zero and values beyond the sample range
    specials = [0x7FC00000, 0xFFC00000, 0x7F800001, 0x7F800000, 0xFF800000, 0x80000000]
    for n, pattern in enumerate(specials):
        bits["vx"][n % regs.planes, 3 + n, 5 + 3 * n] = pattern
        bits["sxz"][(n + 1) % regs.planes, 20 + n, 2 + 4 * n] = pattern
    big = 2.0 ** (regs.exp_of_field("vx") + 21)
    bits["vx"][1, 10, 4:8] = fp32_bits([big, -big, 2.0 ** 127, -(2.0 ** 127)])

    # sxy: exact ties for round half even, both parities, both signs
    unit = 2.0 ** regs.exp_of_field("sxy")
    ties = np.array([0.5, 1.5, 2.5, -0.5, -1.5, -2.5, 1000.5, -1001.5]) * unit
    bits["sxy"][2, 7, 8:16] = fp32_bits(ties)

    # vz at the smallest exponent, with subnormal inputs in rows 0 to 3; its
    # product shift clamps at -16, so b_z is zero there to pass the subnormals
    # through to the output
    regs.field_exp[index["vz"]] = -128
    scaled = values["vz"] / np.abs(values["vz"]).max() * 2.0 ** -111
    scaled[:, :4, :] = rng.uniform(-8.0, 8.0, (regs.planes, 4, COLUMNS)) * 2.0 ** -128
    bits["vz"] = fp32_bits(scaled)
    coefs["b_z"][:, :4, :] = 0

    # syz at a large exponent: infinities saturate to the largest sample,
    # which overflows FP32 on the way out
    regs.field_exp[index["syz"]] = 110
    bits["syz"] = fp32_bits(values["syz"] / np.abs(values["syz"]).max() * 2.0 ** 127)
    bits["syz"][1, 12, 0:4] = [0x7F800000, 0xFF800000, 0x7F800000, 0xFF800000]

    # normal moduli 256 times too large, so the sxx and syy updates saturate
    regs.coef_exp[1] += 8

    # szz sums far coarser than their sources: the align shift clamps at 40
    regs.sum_exp[index["szz"]] = 100

    # vy sums too fine, so aligned terms and sums saturate
    regs.sum_exp[index["vy"]] -= 6

    # extreme coefficients
    for name in COEFFICIENTS:
        coefs[name][1, 0, :16] = 32767
        coefs[name][1, 0, 16:] = -32768
    status = write("saturation", regs, bits, coefs, rng)
    if status.word() != model.STATUS_INPUT_SATURATED | model.STATUS_UPDATE_SATURATED:
        raise SystemExit("saturation: expected both sticky bits")


# CONVERTER EDGES
# With every coefficient zero each update adds nothing, so an output field is
# its own input converted to a sample and back, and a bad bit in either
# converter shows in the output beat.
def fp32_pattern(sign, exponent, fraction):
    return sign << 31 | exponent << 23 | fraction


def edge_patterns(rng, field_exp):
    # Input values around every range limit and rounding case of one field,
    # by the right shift s = 150 + field_exp - biased exponent.
    values = []
    for shift in range(-4, 46):
        exponent = 150 + field_exp - shift
        if not 1 <= exponent <= 254:
            continue
        fractions = [0, 0x7FFFFF] + [int(f) for f in rng.integers(0, 1 << 23, 4)]
        if 1 <= shift <= 23:
            guard = 1 << (shift - 1)
            lowest = 1 << shift if shift < 23 else 0
            fractions += [guard, guard | lowest, guard | 1, guard - 1 if shift > 1 else 0]
        values += [fp32_pattern(sign, exponent, f & 0x7FFFFF) for sign in (0, 1) for f in fractions]

    # every low bit pattern next to the overflow limit at shifts 4 and 5
    for shift, low_bits in ((4, 5), (5, 6)):
        exponent = 150 + field_exp - shift
        if not 1 <= exponent <= 254:
            continue
        for high in (0, 0x7FFFFF >> low_bits << low_bits):
            values += [fp32_pattern(sign, exponent, high | low)
                       for sign in (0, 1) for low in range(1 << low_bits)]

    # subnormals, zeros, infinities and NaNs
    subnormal = [k << 21 | extra for k in range(4) for extra in (1, 1 << 20, (1 << 20) + 1, (1 << 21) - 1)]
    subnormal += [int(f) for f in rng.integers(1, 1 << 23, 8)]
    values += [fp32_pattern(sign, 0, f) for sign in (0, 1) for f in subnormal]
    values += [0x00000000, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00000,
               0x7F800001, 0xFFFFFFFF, 0x7F7FFFFF, 0xFF7FFFFF]
    return values


def edge_volume(rng, planes, field_exp):
    # Each value twice, in an even and an odd column, so that both cells of a
    # beat convert it; the rest random within the sample range.
    values = edge_patterns(rng, field_exp)
    cells = planes * ROWS * COLUMNS
    if 2 * len(values) > cells:
        raise SystemExit(f"{len(values)} edge values do not fit {cells} cells twice")
    filler = rng.uniform(-1.0, 1.0, cells) * 2.0 ** min(field_exp + 18, 127)
    volume = fp32_bits(filler)
    volume[:2 * len(values):2] = values
    volume[1:2 * len(values):2] = values
    return volume.reshape(planes, ROWS, COLUMNS)


def conversion_case(name, seed, field_exp):
    rng = np.random.default_rng(seed)
    regs = Registers(tile_depth=4, tile_count=1, field_exp=list(field_exp),
                     sum_exp=list(field_exp))
    bits = {field: edge_volume(rng, regs.planes, regs.exp_of_field(field)) for field in FIELDS}
    shape = (regs.planes, ROWS, COLUMNS)
    coefs = {coef: np.zeros(shape, dtype=np.int64) for coef in COEFFICIENTS}
    return write(name, regs, bits, coefs, rng)


def case_convert_edges():
    conversion_case("convert_edges", 1011, (-9, 5, -30, 17, 0, -77, 42, -1, 90))


def case_convert_subnormal():
    # exponent -128: outputs of 1 to 3 samples are subnormal
    conversion_case("convert_subnormal", 1012, (-128,) * 9)


def case_convert_overflow():
    # large exponents: outputs above the largest finite FP32 value saturate
    conversion_case("convert_overflow", 1013, (109, 110, 112, 115, 118, 120, 122, 125, 127))


def case_full_sums():
    # Sum exponents two steps too fine, and three for vz. The largest sums
    # saturate, and in every bank each aligned term reaches the top of the
    # 20-bit range in some sum that does not.
    rng = np.random.default_rng(1014)
    regs = Registers(tile_depth=4, tile_count=1)
    values = wavefield(rng, regs.planes)
    regs.field_exp = field_exponents(values)
    coefs, regs.coef_exp = quantize_coefficients(material_coefficients(
        *uniform_rock(rng, regs.planes, 0.05), regs.tile_depth))
    bits = {name: fp32_bits(values[name]) for name in FIELDS}
    regs.sum_exp = sum_exponents(regs, bits, coefs, headroom=-2)
    regs.sum_exp[FIELDS.index("vz")] -= 1
    write("full_sums", regs, bits, coefs, rng)


def case_fine_sums():
    # Velocity samples of a few bits and stress sums sixteen steps finer, so
    # that the stress phase aligns every term with a left shift of eight or
    # more, where the range check decides. The largest terms saturate.
    rng = np.random.default_rng(1015)
    regs = Registers(tile_depth=4, tile_count=1)
    values = wavefield(rng, regs.planes)
    regs.field_exp = field_exponents(values)
    coarse = field_exponents(values, headroom=15)
    for name in VELOCITY:
        regs.field_exp[FIELDS.index(name)] = coarse[FIELDS.index(name)]
    coefs, regs.coef_exp = quantize_coefficients(material_coefficients(
        *uniform_rock(rng, regs.planes, 0.05), regs.tile_depth))
    bits = {name: fp32_bits(values[name]) for name in FIELDS}
    regs.sum_exp = sum_exponents(regs, bits, coefs)
    finest = min(regs.exp_of_field(name) for name in VELOCITY)
    for name in STRESS:
        regs.sum_exp[FIELDS.index(name)] = finest - 16
    write("fine_sums", regs, bits, coefs, rng)


def case_workload():
    rng = np.random.default_rng(1009)
    regs = Registers(tile_depth=4, tile_count=2)
    values = wavefield(rng, regs.planes)
    bits, coefs = realistic(rng, regs, values, uniform_rock(rng, regs.planes, 0.05))
    expect_clean(write("workload", regs, bits, coefs, rng), "workload")


def case_deep():
    rng = np.random.default_rng(1010)
    regs = Registers(tile_depth=6, tile_count=1)
    values = wavefield(rng, regs.planes, modes=5, noise=0.05)
    bits, coefs = realistic(rng, regs, values, uniform_rock(rng, regs.planes, 0.15))
    expect_clean(write("deep", regs, bits, coefs, rng), "deep")


def case_coarse_sums():
    # Sums sixteen steps coarser than they need, so that every product is
    # scaled by a shift near zero and its lowest bits reach the result.
    rng = np.random.default_rng(1017)
    regs = Registers(tile_depth=4, tile_count=1)
    values = wavefield(rng, regs.planes)
    bits, coefs = realistic(rng, regs, values, uniform_rock(rng, regs.planes, 0.05))
    regs.sum_exp = [exponent + 16 for exponent in regs.sum_exp]
    write("coarse_sums", regs, bits, coefs, rng)


def case_deep_tile():
    # Planes 32 and 33 set the sixth bit of every plane counter.
    rng = np.random.default_rng(1016)
    regs = Registers(tile_depth=34, tile_count=1)
    values = wavefield(rng, regs.planes)
    bits, coefs = realistic(rng, regs, values, uniform_rock(rng, regs.planes, 0.05))
    expect_clean(write("deep_tile", regs, bits, coefs, rng), "deep_tile")


def case_round_corner():
    # One aligned term of vx rounds up to exactly -2^21, the bottom of its
    # 22-bit range, from below it, which is in range and sets no flag. sxx
    # steps down to zero past the tile's east edge in row 10 of plane 1, and
    # an sxy step along y at column 31 brings the sum back into 20 bits.
    # Every coefficient is zero, so each output field equals its input.
    rng = np.random.default_rng(1017)
    regs = Registers(tile_depth=4, tile_count=1)
    regs.stagger = 0x54E & ~(1 << 6)
    regs.sum_exp = [100] * 9
    regs.sum_exp[FIELDS.index("vx")] = -2
    values = {name: np.zeros((regs.planes, ROWS, COLUMNS)) for name in FIELDS}
    values["sxx"][1, 10, :] = 483920.0
    values["sxx"][1, 10, 31] = 483959.0
    values["sxy"][1, :11, 31] = -423460.0
    bits = {name: fp32_bits(values[name]) for name in FIELDS}
    coefs = {name: np.zeros((regs.planes, ROWS, COLUMNS), dtype=np.int64) for name in COEFFICIENTS}
    samples = {name: model.to_samples(bits[name], 0, model.Sticky()) for name in FIELDS}
    derivative = model.field_derivative(samples, "sxx", "x", regs)[1, 10, 31]
    shift = regs.exp_of_sum("vx") - regs.exp_of_field("sxx") + 8
    if model.shr(int(derivative), shift) != -(1 << 21) or int(derivative) >> shift >= -(1 << 21):
        raise SystemExit(f"round_corner: derivative {derivative} misses the corner")
    expect_clean(write("round_corner", regs, bits, coefs, rng), "round_corner")


def case_sum_limits():
    # Two aligned terms of each velocity sum saturate, one at each end of the
    # 22-bit range, and the third is zero, so the sum lands near zero in 20
    # bits. A saturated term must drop its round bit, or the sum moves by one
    # and the buoyancy of 2^14 shows it in the new velocity. Rows 0 to 15
    # carry sxx, sxy and syy, rows 16 to 31 sxz and syz, and szz is zero.
    rng = np.random.default_rng(1018)
    regs = Registers(tile_depth=4, tile_count=1)
    regs.sum_exp = [100] * 9
    for name in VELOCITY:
        regs.sum_exp[FIELDS.index(name)] = -7
    regs.coef_exp = [7, 0, 0]
    shape = (regs.planes, ROWS, COLUMNS)
    values = {name: np.zeros(shape) for name in FIELDS}
    top = (1 << 19) - 1
    for name in ("sxx", "sxy", "syy"):
        values[name][:, :16, :] = rng.integers(-top, top + 1, (regs.planes, 16, COLUMNS))
    for name in ("sxz", "syz"):
        values[name][:, 16:, :] = rng.integers(-top, top + 1, (regs.planes, 16, COLUMNS))
    bits = {name: fp32_bits(values[name]) for name in FIELDS}
    coefs = {name: np.zeros(shape, dtype=np.int64) for name in COEFFICIENTS}
    for name in ("b_x", "b_y", "b_z"):
        coefs[name][:] = 1 << 14

    # cells per bank whose sum changes if a saturated term keeps its round bit
    samples = {name: model.to_samples(bits[name], 0, model.Sticky()) for name in FIELDS}
    changed = np.zeros(shape, dtype=bool)
    for name, terms in model.VELOCITY_TERMS.items():
        shift = regs.exp_of_sum(name) + 8
        right = np.zeros(shape, dtype=np.int64)
        wrong = np.zeros(shape, dtype=np.int64)
        for source, axis in terms[0][0]:
            deriv = model.field_derivative(samples, source, axis, regs).astype(np.int64)
            aligned = model.shr(deriv, shift)
            clamped = model.sat(aligned, 22)
            right += clamped
            wrong += clamped + np.where(clamped != aligned, (deriv >> (shift - 1)) & 1, 0)
        changed |= model.sat(right, 20) != model.sat(wrong, 20)
    per_bank = [int(changed[:, :, bank::4].sum()) for bank in range(4)]
    if min(per_bank) < 16:
        raise SystemExit(f"sum_limits: too few cells at a saturation limit with a round bit, {per_bank}")
    print(f"sum_limits: cells whose sum needs the round bit dropped, per bank {per_bank}")
    write("sum_limits", regs, bits, coefs, rng)


BUILDERS = {
    "smoke": case_smoke,
    "exponents": case_exponents,
    "stagger_forward": case_stagger_forward,
    "stagger_backward": case_stagger_backward,
    "stagger_mixed": case_stagger_mixed,
    "materials": case_materials,
    "saturation": case_saturation,
    "workload": case_workload,
    "deep": case_deep,
    "convert_edges": case_convert_edges,
    "convert_subnormal": case_convert_subnormal,
    "convert_overflow": case_convert_overflow,
    "full_sums": case_full_sums,
    "fine_sums": case_fine_sums,
    "coarse_sums": case_coarse_sums,
    "deep_tile": case_deep_tile,
    "round_corner": case_round_corner,
    "sum_limits": case_sum_limits,
}


def main():
    parser = argparse.ArgumentParser(description="Write the test cases under tests/cases.")
    parser.add_argument("names", nargs="*", help="cases to write, all by default")
    args = parser.parse_args()
    unknown = set(args.names) - set(BUILDERS)
    if unknown:
        parser.error(f"unknown cases: {', '.join(sorted(unknown))}")
    for name in args.names or BUILDERS:
        BUILDERS[name]()
    return 0


if __name__ == "__main__":
    sys.exit(main())
