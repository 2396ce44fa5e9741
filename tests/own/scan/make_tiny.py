#!/usr/bin/env python3
import argparse
from pathlib import Path

# CHAINS
# Each entry is one element on the way from scan_in to scan_out: a scan
# flop on a named clock, a buffer, an inverter or a lockup latch. Chain 1
# crosses onto a gated clock, chain 2 onto a buffered one, as the stitching
# of a level does. Chain 0 runs onto a branch of a clock tree (tclk, two
# buffers deeper) with no latch, as it does once the tree is built.
CHAINS = [
    ["flop clk", "flop clk", "buf", "flop clk", "inv", "flop tclk", "flop tclk", "flop clk"],
    ["flop clk", "flop clk", "flop clk", "flop clk", "latch clk", "flop gclk", "flop gclk", "flop gclk"],
    ["flop clk", "flop clk", "flop clk", "latch clk", "flop bclk", "flop bclk", "buf", "flop bclk"],
]

BREAKS = {
    "good": "",
    "cut": "the fourth flop of chain 0 takes its SI from a tie cell",
    "enable": "the second flop of chain 2 has SE tied low",
    "orphan": "chain 1 skips its third flop, which is left on no chain",
}


def netlist(broken):
    lines = []
    cells = []
    wires = set()
    count = {"flop": 0, "buf": 0, "inv": 0, "latch": 0}

    def name(kind):
        count[kind] += 1
        return f"{kind}_{count[kind]}"

    def wire(net):
        if not net.startswith(("scan_in", "scan_out", "func_in", "func_out")) and net not in ("clk", "scan_en"):
            wires.add(net)
        return net

    # Clocks: clk as it comes, a gated copy and a buffered copy
    cells.append(f" ICGx1_ASAP7_75t_L clock_gate (.CLK(clk), .ENA(func_in[0]), .SE(scan_en), .GCLK({wire('gclk')}));")
    cells.append(f" BUFx2_ASAP7_75t_L clock_buffer_1 (.A(clk), .Y({wire('bclk_1')}));")
    cells.append(f" BUFx4_ASAP7_75t_SL clock_buffer_2 (.A(bclk_1), .Y({wire('bclk')}));")
    cells.append(f" BUFx2_ASAP7_75t_L tree_buffer_1 (.A(clk), .Y({wire('tclk_1')}));")
    cells.append(f" BUFx2_ASAP7_75t_L tree_buffer_2 (.A(tclk_1), .Y({wire('tclk')}));")
    cells.append(f" TIELOx1_ASAP7_75t_L tie (.L({wire('tie_low')}));")

    for chain, elements in enumerate(CHAINS):
        previous = f"scan_in[{chain}]"
        flop_index = 0
        for element in elements:
            kind, *clock = element.split()
            instance = name(kind)
            output = wire(f"{instance}_out")
            if kind == "flop":
                flop_index += 1
                skipped = broken == "orphan" and chain == 1 and flop_index == 3
                vt = "SL" if flop_index % 2 else "L"
                data = wire(f"{instance}_d")
                scan_in = previous
                if skipped or (broken == "cut" and chain == 0 and flop_index == 4):
                    scan_in = "tie_low"
                enable = "scan_en"
                if broken == "enable" and chain == 2 and flop_index == 2:
                    enable = "tie_low"
                cells.append(f" NAND2xp5_ASAP7_75t_L {instance}_logic (.A(func_in[{flop_index % 4}]), "
                             f".B(func_in[{(flop_index + chain) % 4}]), .Y({data}));")
                cells.append(f" SDFHx{1 + flop_index % 2}_ASAP7_75t_{vt} {instance} (.CLK({clock[0]}), .D({data}), "
                             f".SE({enable}), .SI({scan_in}), .QN({output}));")
                if skipped:
                    continue
            elif kind == "buf":
                cells.append(f" BUFx2_ASAP7_75t_L {instance} (.A({previous}), .Y({output}));")
            elif kind == "inv":
                cells.append(f" INVx1_ASAP7_75t_SL {instance} (.A({previous}), .Y({output}));")
            else:
                cells.append(f" DLLx1_ASAP7_75t_L {instance} (.CLK({clock[0]}), .D({previous}), .Q({output}));")
            previous = output
        lines.append(f" assign scan_out[{chain}] = {previous};")

    # A macro with bus pins, which the check leaves as a black box
    cells.append(" fakeram_256x64 ram (.clk(clk), .ce_in(tie_low), .we_in(tie_low), "
                 ".addr_in({func_in[3], func_in[2], func_in[1], func_in[0], func_in[3], func_in[2], func_in[1], "
                 "func_in[0]}), .wd_in({64{tie_low}}), .rd_out({ram_data[63:1], func_out}));")

    header = [
        "module tiny_scan (clk,",
        "    test_mode,",
        "    scan_en,",
        "    scan_in,",
        "    scan_out,",
        "    func_in,",
        "    func_out);",
        " input clk;",
        " input test_mode;",
        " input scan_en;",
        " input [2:0] scan_in;",
        " output [2:0] scan_out;",
        " input [3:0] func_in;",
        " output func_out;",
        "",
        " wire [63:1] ram_data;",
    ]
    header += [f" wire {net};" for net in sorted(wires)]
    return "\n".join(header + [""] + cells + [""] + lines + ["endmodule", ""])


def main():
    parser = argparse.ArgumentParser(
        description="Write a small scan-stitched netlist, and broken copies, to try the shift check on")
    parser.add_argument("folder")
    args = parser.parse_args()
    folder = Path(args.folder)
    folder.mkdir(parents=True, exist_ok=True)
    for broken, reason in BREAKS.items():
        text = netlist(broken)
        if reason:
            text = f"// broken on purpose: {reason}\n" + text
        (folder / f"tiny_scan.{broken}.v").write_text(text)


if __name__ == "__main__":
    main()
