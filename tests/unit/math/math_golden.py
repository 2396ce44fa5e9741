VX, VY, VZ, SXX, SYY, SZZ, SXY, SXZ, SYZ = range(9)
BUOYANCY, NORMAL, SHEAR = range(3)
BX, BY, BZ, LAM2MU, LAM, MUXY, MUXZ, MUYZ = range(8)

# Derivatives of each set in job order, as (field differentiated, axis).
VELOCITY_JOBS = [(SXX, 'x'), (SXY, 'y'), (SXZ, 'z'), (SXY, 'x'), (SYY, 'y'),
                 (SYZ, 'z'), (SXZ, 'x'), (SYZ, 'y'), (SZZ, 'z')]
STRESS_JOBS = [(VX, 'x'), (VY, 'y'), (VZ, 'z'), (VX, 'y'), (VY, 'x'),
               (VX, 'z'), (VZ, 'x'), (VY, 'z'), (VZ, 'y')]

# Update tables: field, then a list of (derivative list, coefficient).
VELOCITY_UPDATES = [
    (VX, [([(SXX, 'x'), (SXY, 'y'), (SXZ, 'z')], BX)]),
    (VY, [([(SXY, 'x'), (SYY, 'y'), (SYZ, 'z')], BY)]),
    (VZ, [([(SXZ, 'x'), (SYZ, 'y'), (SZZ, 'z')], BZ)]),
]
STRESS_UPDATES = [
    (SXX, [([(VX, 'x')], LAM2MU), ([(VY, 'y'), (VZ, 'z')], LAM)]),
    (SYY, [([(VY, 'y')], LAM2MU), ([(VX, 'x'), (VZ, 'z')], LAM)]),
    (SZZ, [([(VZ, 'z')], LAM2MU), ([(VX, 'x'), (VY, 'y')], LAM)]),
    (SXY, [([(VX, 'y'), (VY, 'x')], MUXY)]),
    (SXZ, [([(VX, 'z'), (VZ, 'x')], MUXZ)]),
    (SYZ, [([(VY, 'z'), (VZ, 'y')], MUYZ)]),
]
COEF_KIND = {BX: BUOYANCY, BY: BUOYANCY, BZ: BUOYANCY, LAM2MU: NORMAL,
             LAM: NORMAL, MUXY: SHEAR, MUXZ: SHEAR, MUYZ: SHEAR}


class Flags:
    def __init__(self):
        self.saturated = False
        self.kinds = set()


def clamp_shift(s):
    return max(-16, min(40, s))


def shr(x, s):
    s = clamp_shift(s)
    if s >= 1:
        return (x + (1 << (s - 1))) >> s
    if s == 0:
        return x
    return x << -s


def sat(x, n, flags, kind=''):
    low = -(1 << (n - 1))
    high = (1 << (n - 1)) - 1
    if x < low or x > high:
        flags.saturated = True
        flags.kinds.add(kind)
    return max(low, min(high, x))


def derivative(a, b, c, d):
    return shr(73728 * (c - b) - 2731 * (d - a), 8)


def job_set(phase, taps, old, coef, field_exp, sum_exp, coef_exp, flags=None):
    """Returns the six new samples (velocity: three and zeros) and the saturation flag."""
    flags = flags or Flags()
    jobs = STRESS_JOBS if phase else VELOCITY_JOBS
    updates = STRESS_UPDATES if phase else VELOCITY_UPDATES
    values = {}
    for job, key in enumerate(jobs):
        values[key] = derivative(*taps[job])
    result = [0] * 6
    for index, (field, terms) in enumerate(updates):
        total = old[index]
        for keys, coefficient in terms:
            sum_exponent = sum_exp[field]
            aligned = [sat(shr(values[key], sum_exponent - field_exp[key[0]] + 8), 22, flags, 'align')
                       for key in keys]
            partial = sat(sum(aligned), 20, flags, 'sum')
            shift = field_exp[field] - sum_exponent - coef_exp[COEF_KIND[coefficient]]
            total += sat(shr(partial * coef[coefficient], shift), 22, flags, 'product')
        result[index] = sat(total, 20, flags, 'update')
    return result, flags.saturated
