import numpy as np

from stb_model import (COEFFICIENTS, FIELDS, STRESS_TERMS, VELOCITY_TERMS, taps)


def fp32_values(bits):
    return bits.astype(np.uint32).view(np.float32).astype(np.float64)


def coefficient_values(coefs, regs):
    return {name: coefs[name].astype(np.float64) * 2.0 ** regs.exp_of_coefficient(name)
            for name in COEFFICIENTS}


def derivative(volume, name, axis, regs):
    a, b, c, d = taps(volume[name], axis, regs.backward(name, axis), regs.tile_depth)
    return 9 / 8 * (c - b) - 1 / 24 * (d - a)


def sums(sources, terms, regs):
    return [(sum(derivative(sources, source, axis, regs) for source, axis in derivatives), coef)
            for derivatives, coef in terms]


def step(values, coefs, regs, keep_sums=None):
    # The same leapfrog step in double precision, with no rounding anywhere.
    new = {}
    for name, terms in VELOCITY_TERMS.items():
        totals = sums(values, terms, regs)
        new[name] = values[name] + sum(total * coefs[coef] for total, coef in totals)
        if keep_sums is not None:
            keep_sums[name] = [total for total, _ in totals]
    for name, terms in STRESS_TERMS.items():
        totals = sums(new, terms, regs)
        new[name] = values[name] + sum(total * coefs[coef] for total, coef in totals)
        if keep_sums is not None:
            keep_sums[name] = [total for total, _ in totals]
    return new


def run(regs, bits, coefs, keep_sums=None):
    values = {name: fp32_values(bits[name]) for name in FIELDS}
    return step(values, coefficient_values(coefs, regs), regs, keep_sums)
