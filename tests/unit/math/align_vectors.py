import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
from stb_model import SHIFT_MAX, SHIFT_MIN, Sticky, sat, shr  # noqa: E402

AMOUNTS = range(SHIFT_MAX - SHIFT_MIN + 1)
RESULT_BITS = 22
WORD_VALUE_BITS = 36


def expected(value, amount):
    sticky = Sticky()
    result = int(sat(shr(value, amount + SHIFT_MIN), RESULT_BITS, sticky))
    return result, sticky.value


# VALUES
# Results around both ends of the range, each reached from every rounding
# position, and the inputs at which the 24-bit shift result stops fitting.
def corner_values(amount, bits):
    shift = amount + SHIFT_MIN
    top = 1 << (RESULT_BITS - 1)
    targets = [0, 1, -1, top - 2, top - 1, top, top + 1, -top - 2, -top - 1, -top, -top + 1,
               2 * top - 1, 2 * top, -2 * top - 1, -2 * top, 4 * top - 1, 4 * top, -4 * top - 1, -4 * top]
    if shift > 0:
        half = 1 << (shift - 1)
        offsets = {-half - 1, -half, -half + 1, -1, 0, 1, half - 2, half - 1, half}
        values = {target * (1 << shift) + offset for target in targets for offset in offsets}
    else:
        values = {target >> -shift for target in targets}
        values |= {value + step for value in list(values) for step in (-1, 1)}
    edge = 1 << min(amount + 6, bits - 1)
    values |= {edge - 1, edge, -edge - 1, -edge}
    values |= {(1 << (bits - 1)) - 1, -(1 << (bits - 1))}
    return {value for value in values if -(1 << (bits - 1)) <= value < (1 << (bits - 1))}


def random_value(rng, bits):
    length = rng.randint(1, bits - 1)
    return rng.randint(-(1 << length), (1 << length) - 1)


def main():
    parser = argparse.ArgumentParser(description="Vectors of stb_align_shift from the reference model.")
    parser.add_argument("--bits", type=int, required=True, help="input width of the instance")
    parser.add_argument("--random", type=int, default=20000, help="random vectors after the corners")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    vectors = []
    for amount in AMOUNTS:
        vectors += [(value, amount) for value in sorted(corner_values(amount, args.bits))]
    for _ in range(args.random):
        vectors.append((random_value(rng, args.bits), rng.choice(AMOUNTS)))

    saturated = 0
    with open(args.out, "w") as out:
        for value, amount in vectors:
            result, flag = expected(value, amount)
            saturated += flag
            word = (int(flag) << 64) | ((result & ((1 << RESULT_BITS) - 1)) << 42) \
                | (amount << WORD_VALUE_BITS) | (value & ((1 << WORD_VALUE_BITS) - 1))
            out.write(f"{word:017x}\n")
    print(f"{len(vectors)} vectors, {saturated} saturated")


if __name__ == "__main__":
    main()
