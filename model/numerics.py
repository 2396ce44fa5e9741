#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import numpy as np

import double_model
import stb_model as model
from stb_model import FIELDS, Registers


def errors(folder):
    writes, inputs, outputs, _ = model.read_case(folder)
    regs = Registers.from_writes(writes)
    bits, coefs = model.unpack_input(regs, inputs)
    got = {name: double_model.fp32_values(b) for name, b in model.unpack_output(regs, outputs).items()}

    # exact step from the FP32 inputs, and from the inputs as the engine holds them
    exact = double_model.run(regs, bits, coefs)
    status = model.Status()
    held = {}
    for name in FIELDS:
        samples = model.to_samples(bits[name], regs.exp_of_field(name), status.input_saturated)
        held[name] = samples.astype(np.float64) * 2.0 ** regs.exp_of_field(name)
    from_held = double_model.step(held, double_model.coefficient_values(coefs, regs), regs)

    rows = []
    for name in FIELDS:
        lsb = 2.0 ** regs.exp_of_field(name)
        scale = np.abs(exact[name]).max()
        total = np.abs(got[name] - exact[name])
        datapath = np.abs(got[name] - from_held[name])
        rows.append((f"``{name}``", total.max() / lsb, np.sqrt(np.mean(total ** 2)) / lsb,
                     total.max() / scale, np.sqrt(np.mean(total ** 2)) / scale,
                     datapath.max() / lsb, np.sqrt(np.mean(datapath ** 2)) / lsb))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Error of the model against the double-precision step.")
    parser.add_argument("cases", nargs="+")
    args = parser.parse_args()
    header = ("field", "max (LSB)", "RMS (LSB)", "max (relative)", "RMS (relative)",
              "datapath max (LSB)", "datapath RMS (LSB)")
    for folder in args.cases:
        print(f".. list-table:: {Path(folder).name}")
        print("   :header-rows: 1")
        print()
        for row in [header] + errors(folder):
            cells = [row[0]] + [f"{x:.3g}" if isinstance(x, float) else x for x in row[1:]]
            print("   * - " + cells[0])
            for cell in cells[1:]:
                print(f"     - {cell}")
        print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
