#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).parent.parent))
import simrun  # noqa: E402

CHAIN_PORTS = {
    "stb_bank": [0, 1, 2, 3, 4, 5],
    "stb_stream": [0, 1, 2, 3],
    "tinamou_stb": [28],
    "tiny_scan": [0, 1, 2],
}

KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
VT_SUFFIXES = ["R", "L", "SL"]

PATTERN_BITS = 256

# PARTITION CHAINS
# Top-level scan port bits that pass through a partition: instance, pin bit
PARTITION_PORTS = {
    "tinamou_stb": {6 * bank + bit: (f"u_bank{bank}", bit) for bank in range(4) for bit in range(6)}
    | {24 + bit: ("u_stream", bit) for bit in range(4)},
}

# CHAIN ELEMENTS
# Cell name prefix, input pin, output pin, inverts, adds a shift cycle
ELEMENTS = [
    ("SDFH", "SI", "QN", True, True),
    ("BUF", "A", "Y", False, False),
    ("HB", "A", "Y", False, False),
    ("INV", "A", "Y", True, False),
    ("CKINVDC", "A", "Y", True, False),
    ("DLL", "D", "Q", False, False),
    ("DHL", "D", "Q", False, False),
]


def element_of(cell):
    for prefix, *rest in ELEMENTS:
        if cell.startswith(prefix):
            return rest
    return None


# CELL MODELS
def cell_models(folder):
    """Write the kit's behavioural models once per Vt flavour and return the file and pin directions.

    The kit ships them for RVT only. The LVT and SLVT cells have the same
    function, so the copies differ in the module names alone.
    """
    source_dir = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
    text = "".join((source_dir / name).read_text() for name in KIT_MODELS)
    folder.mkdir(parents=True, exist_ok=True)
    target = folder / "asap7_cells.v"
    copies = [re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text) for vt in VT_SUFFIXES]
    target.write_text("\n".join(copies))

    directions = {}
    for module, body in re.findall(r"^module\s+(\w+)\s*(?:\([^)]*\))?\s*;(.*?)^endmodule", text, re.M | re.S):
        pins = {}
        for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
            for pin in names.split(","):
                pins[pin.strip()] = direction
        for vt in VT_SUFFIXES:
            directions[module.replace("_ASAP7_75t_R", f"_ASAP7_75t_{vt}")] = pins
    return target, directions


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{},;.:=#]")


class Netlist:
    """A flat structural module: its ports, nets, instances and assignments, by bit."""

    def __init__(self, path, top):
        if path.endswith(".gz"):
            text = gzip.decompress(Path(path).read_bytes()).decode(errors="replace")
        else:
            text = Path(path).read_text(errors="replace")
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"^\s*`[^\n]*", "", text, flags=re.M)
        modules = {}
        for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, re.S):
            modules[match.group(1)] = match.group(2)
        if top is None:
            candidates = [name for name, body in modules.items() if re.search(r"\bscan_in\b", body)]
            if len(candidates) != 1:
                raise ValueError(f"give --top: modules with scan_in are {candidates or 'none'}")
            top = candidates[0]
        if top not in modules:
            raise ValueError(f"no module {top} in {path}")
        self.top = top
        self.modules = set(modules)
        self.ports = {}        # name -> (direction, msb, lsb)
        self.widths = {}       # net name -> (msb, lsb)
        self.instances = []    # (cell, name, {pin: tokens})
        self.assigns = []      # (left tokens, right tokens)
        for statement in self.statements(modules[top]):
            self.take(statement)

    @staticmethod
    def statements(body):
        tokens = TOKEN.findall(body)
        statement = []
        for token in tokens:
            if token == ";":
                yield statement
                statement = []
            else:
                statement.append(token)

    def take(self, tokens):
        if not tokens:
            return
        head = tokens[0]
        if head in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            rest = tokens[1:]
            if rest and rest[0] in ("wire", "reg", "logic"):
                rest = rest[1:]
            msb = lsb = None
            if rest and rest[0] == "[":
                msb, lsb = int(rest[1]), int(rest[3])
                rest = rest[5:]
            for name in (token for token in rest if token != ","):
                if msb is not None:
                    self.widths[name] = (msb, lsb)
                if head in ("input", "output", "inout"):
                    self.ports[name] = (head, msb, lsb)
        elif head == "assign":
            split = tokens.index("=")
            self.assigns.append((tokens[1:split], tokens[split + 1:]))
        elif head == "(":
            return
        elif len(tokens) > 2 and tokens[1] != "(" and "(" in tokens:
            # CELL [#(...)] NAME ( .PIN(expr), ... )
            cell = head
            position = 1
            if tokens[position] == "#":
                depth = 0
                while True:
                    position += 1
                    depth += {"(": 1, ")": -1}.get(tokens[position], 0)
                    if depth == 0:
                        break
                position += 1
            name = tokens[position]
            pins = {}
            index = position + 2
            while index < len(tokens) - 1:
                if tokens[index] == ".":
                    pin = tokens[index + 1]
                    depth = 0
                    start = index + 2
                    end = start
                    while True:
                        depth += {"(": 1, ")": -1}.get(tokens[end], 0)
                        if depth == 0:
                            break
                        end += 1
                    pins[pin] = tokens[start + 1:end]
                    index = end + 1
                else:
                    index += 1
            self.instances.append((cell, name, pins))

    def bits(self, tokens):
        """The net bits of an expression, most significant first; constants as '0' and '1'."""
        result = []
        index = 0

        def primary():
            nonlocal index
            token = tokens[index]
            if token == "{":
                index += 1
                if index + 1 < len(tokens) and re.fullmatch(r"\d+", tokens[index]) and tokens[index + 1] == "{":
                    count = int(tokens[index])
                    index += 2
                    inner = []
                    while tokens[index] != "}":
                        if tokens[index] == ",":
                            index += 1
                            continue
                        inner += primary()
                    index += 2
                    return inner * count
                inner = []
                while tokens[index] != "}":
                    if tokens[index] == ",":
                        index += 1
                        continue
                    inner += primary()
                index += 1
                return inner
            if "'" in token:
                size, value = token.split("'")
                base = value[0].lower() if value[0] not in "sS" else value[1].lower()
                digits = value[1:] if value[0] not in "sS" else value[2:]
                digits = digits.replace("_", "")
                width = int(size) if size else 32
                if base == "b":
                    bits = digits
                elif base == "h":
                    bits = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ?" else "x" * 4
                                   for digit in digits)
                else:
                    bits = format(int(digits), "b")
                bits = bits.rjust(width, "0")[-width:]
                index += 1
                return list(bits)
            index += 1
            if index < len(tokens) and tokens[index] == "[":
                high = int(tokens[index + 1])
                if tokens[index + 2] == ":":
                    low = int(tokens[index + 3])
                    index += 5
                    step = -1 if high >= low else 1
                    return [f"{token}[{bit}]" for bit in range(high, low + step, step)]
                index += 3
                return [f"{token}[{high}]"]
            if token in self.widths:
                high, low = self.widths[token]
                step = -1 if high >= low else 1
                return [f"{token}[{bit}]" for bit in range(high, low + step, step)]
            return [token]

        while index < len(tokens):
            if tokens[index] == ",":
                index += 1
                continue
            result += primary()
        return result


# CHAIN TRACING
def trace(netlist, directions, chain_ports):
    """Walk each chain back from its scan_out bit to its scan_in bit.

    Every net has one driver, so the walk back needs no choice where a
    flop output also feeds logic.
    """
    alias = {}

    def find(bit):
        while alias.get(bit, bit) != bit:
            bit = alias[bit]
        return bit

    for left, right in netlist.assigns:
        for a, b in zip(netlist.bits(left), netlist.bits(right)):
            if find(a) != find(b):
                alias[find(a)] = find(b)

    drivers = {}
    unknown_cells = set()
    scan_flops = set()
    for cell, name, pins in netlist.instances:
        pin_directions = directions.get(cell)
        if pin_directions is None:
            unknown_cells.add(cell)
            continue
        if cell.startswith("SDFH"):
            scan_flops.add(name)
        for pin, expression in pins.items():
            if pin_directions.get(pin) == "output":
                for bit in netlist.bits(expression):
                    drivers[find(bit)] = (cell, name, pin)

    instances = {name: (cell, pins) for cell, name, pins in netlist.instances}
    chains = []
    for chain in chain_ports:
        start = find(f"scan_in[{chain}]")
        net = find(f"scan_out[{chain}]")
        flops, inversions, latches, buffers, inverters = [], 0, 0, 0, 0
        problem = None
        seen = set()
        while net != start:
            if net in seen:
                problem = f"loop at net {net}"
                break
            seen.add(net)
            driver = drivers.get(net)
            if driver is None:
                problem = f"net {net} has no cell driver"
                break
            cell, name, pin = driver
            element = element_of(cell)
            if element is None or element[1] != pin:
                problem = f"net {net} is driven by {cell} {name} pin {pin}, which is no chain element"
                break
            input_pin, _, inverts, shifts = element
            if inverts:
                inversions += 1
            if shifts:
                flops.append(name)
            elif cell.startswith(("DLL", "DHL")):
                latches += 1
            elif inverts:
                inverters += 1
            else:
                buffers += 1
            bits = netlist.bits(instances[name][1].get(input_pin, []))
            if len(bits) != 1:
                problem = f"{cell} {name} pin {input_pin} is not connected to one net"
                break
            net = find(bits[0])
        flops.reverse()
        chains.append({"chain": chain, "flops": flops, "inversions": inversions, "latches": latches,
                       "buffers": buffers, "inverters": inverters,
                       "problem": problem})
    on_chains = {name for chain in chains for name in chain["flops"]}
    return chains, sorted(scan_flops - on_chains), unknown_cells


def hookup(netlist, directions, expected):
    """Check that each top scan bit of a partition reaches its pin through buffers alone."""
    alias = {}
    for left, right in netlist.assigns:
        for a, b in zip(netlist.bits(left), netlist.bits(right)):
            alias[a] = b

    def find(bit):
        while alias.get(bit, bit) != bit:
            bit = alias[bit]
        return bit

    drivers = {}
    partition_pins = {}
    for cell, name, pins in netlist.instances:
        pin_directions = directions.get(cell)
        if pin_directions is None:
            for pin in ("scan_in", "scan_out"):
                bits = netlist.bits(pins.get(pin, []))
                for position, bit in enumerate(bits):
                    partition_pins[(name, pin, len(bits) - 1 - position)] = find(bit)
            continue
        for pin, expression in pins.items():
            if pin_directions.get(pin) == "output":
                for bit in netlist.bits(expression):
                    drivers[find(bit)] = (cell, name, pin)
    instances = {name: pins for _, name, pins in netlist.instances}

    def walk_back(net, stop):
        """Follow buffers and inverters back from net until stop(net); give the net and the inversions."""
        inversions = 0
        for _ in range(1000):
            if stop(net):
                return net, inversions, None
            driver = drivers.get(net)
            if driver is None:
                return net, inversions, f"reaches net {net} with no cell driver"
            cell, name, pin = driver
            element = element_of(cell)
            if element is None or element[1] != pin or element[3] or cell.startswith(("DLL", "DHL")):
                return net, inversions, f"reaches {cell} {name} pin {pin}"
            input_pin, _, inverts, _ = element
            inversions += inverts
            net = find(netlist.bits(instances[name][input_pin])[0])
        return net, inversions, "loops"

    results = []
    for port_bit, (instance, pin_bit) in sorted(expected.items()):
        problems = []
        out_net = partition_pins.get((instance, "scan_out", pin_bit))
        in_net = partition_pins.get((instance, "scan_in", pin_bit))
        if out_net is None or in_net is None:
            results.append((port_bit, instance, pin_bit, [f"{instance} has no scan pin bit {pin_bit}"]))
            continue
        top_in = find(f"scan_in[{port_bit}]")
        net, inversions, problem = walk_back(in_net, lambda net: net == top_in)
        if problem:
            problems.append(f"{instance} scan_in[{pin_bit}] {problem}")
        elif inversions % 2:
            problems.append(f"scan_in[{port_bit}] inverted on the way")
        net, inversions, problem = walk_back(find(f"scan_out[{port_bit}]"), lambda net: net == out_net)
        if problem:
            problems.append(f"scan_out[{port_bit}] {problem}")
        elif inversions % 2:
            problems.append(f"scan_out[{port_bit}] inverted on the way")
        results.append((port_bit, instance, pin_bit, problems))
    return results


# BENCH
def stub(name, instances, netlist):
    """A black box for a macro or partition, with every pin an input of its connected width."""
    widths = {}
    for cell, _, pins in instances:
        if cell == name:
            for pin, expression in pins.items():
                widths[pin] = max(widths.get(pin, 1), len(netlist.bits(expression)) or 1)
    lines = [f"module {name} ("]
    lines.append(",\n".join(f"  input [{width - 1}:0] {pin}" for pin, width in sorted(widths.items())))
    lines.append(");\nendmodule\n")
    return "\n".join(lines)


def bench(netlist, chains, total_cycles, seed):
    ports = netlist.ports
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    # Inputs start at their values, so no edge comes at time 0. The clock
    # starts high and falls first, so the first rising edge takes bit 0.
    for name, (direction, msb, lsb) in sorted(ports.items()):
        width = f"[{msb}:{lsb}] " if msb is not None else ""
        if direction != "input":
            lines.append(f"  wire {width}{name};")
        elif name == "clk":
            lines.append(f"  logic {width}{name} = '1;")
        else:
            value = "'1" if name in ("test_mode", "scan_en") else "'0"
            lines.append(f"  logic {width}{name} = {value};")
    lines.append("")
    connections = ",\n".join(f"    .{name}({name})" for name in sorted(ports))
    lines += [f"  {netlist.top} dut (", connections, "  );", ""]
    lines += ["  // CLOCK", "  always #0.5 clk = ~clk;", ""]

    count = len(chains)
    lengths = ", ".join(str(len(chain["flops"])) for chain in chains)
    parities = ", ".join(str(chain["inversions"] % 2) for chain in chains)
    indices = ", ".join(str(chain["chain"]) for chain in chains)
    lines += [
        f"  localparam int CHAINS = {count};",
        f"  localparam int TOTAL = {total_cycles};",
        f"  int lengths [CHAINS] = '{{{lengths}}};",
        f"  int parities [CHAINS] = '{{{parities}}};",
        f"  int ports [CHAINS] = '{{{indices}}};",
        "  bit driven [CHAINS][TOTAL];",
        "  int first_known [CHAINS];",
        "  int checked [CHAINS];",
        "  int mismatches [CHAINS];",
        "  int unknown [CHAINS];",
        f"  int unsigned state = 32'd{seed};",
        "",
        "  // SHIFT",
        "  // Each cycle samples scan_out before it drives the next bit, so the bit",
        "  // driven in cycle m must come out in cycle m + length.",
        "  initial begin",
        "    for (int c = 0; c < CHAINS; c++) first_known[c] = -1;",
        "    for (int cycle = 0; cycle < TOTAL; cycle++) begin",
        "      @(negedge clk);",
        "      for (int c = 0; c < CHAINS; c++) begin",
        "        logic out;",
        "        out = scan_out[ports[c]];",
        "        if (first_known[c] < 0 && !$isunknown(out)) first_known[c] = cycle;",
        "        if (cycle >= lengths[c]) begin",
        "          checked[c]++;",
        "          if ($isunknown(out)) unknown[c]++;",
        "          else if (out !== (driven[c][cycle - lengths[c]] ^ parities[c][0])) mismatches[c]++;",
        "        end",
        "        state ^= state << 13;",
        "        state ^= state >> 17;",
        "        state ^= state << 5;",
        "        driven[c][cycle] = state[7];",
        "        scan_in[ports[c]] = state[7];",
        "      end",
        "    end",
        "    for (int c = 0; c < CHAINS; c++)",
        "      $display(\"SHIFT chain %0d length %0d parity %0d first_known %0d checked %0d mismatches %0d unknown %0d\",",
        "               ports[c], lengths[c], parities[c], first_known[c], checked[c], mismatches[c], unknown[c]);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(
        description="Shift a pattern through every scan chain of a stitched netlist in the simulator")
    parser.add_argument("netlist", help="stitched Verilog netlist of one level")
    parser.add_argument("--level", help="stb_bank, stb_stream or tinamou_stb; names the chains (default: the top)")
    parser.add_argument("--top", help="module to check (default: the one with scan_in)")
    parser.add_argument("--out", default="build/h_own/scan")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=float, default=3600)
    parser.add_argument("--expect-fail", action="store_true",
                        help="the netlist is broken on purpose: pass only if the check fails")
    args = parser.parse_args()

    failures = []
    name = Path(args.netlist).name
    try:
        netlist = Netlist(args.netlist, args.top)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL scan {name}: cannot read the netlist: {error}")
        sys.exit(0 if args.expect_fail else 1)
    level = args.level or netlist.top
    if level not in CHAIN_PORTS:
        print(f"FAIL scan {name}: no chain list for {level}")
        sys.exit(1)
    folder = Path(args.out) / Path(args.netlist).name.split(".")[0]
    folder.mkdir(parents=True, exist_ok=True)
    try:
        models, directions = cell_models(Path(args.out) / "cells")
    except (KeyError, OSError) as error:
        print(f"FAIL scan {name}: no cell models from the kit ({error})")
        sys.exit(1)

    # STATIC WALK
    chains, orphans, unknown_cells = trace(netlist, directions, CHAIN_PORTS[level])
    for chain in chains:
        figures = (f"{len(chain['flops'])} flops, {chain['latches']} lockup latches, "
                   f"{chain['buffers']} buffers, {chain['inverters']} inverters, "
                   f"{chain['inversions']} inversions in all")
        if chain["problem"]:
            failures.append(f"chain {chain['chain']}: {chain['problem']}")
            print(f"FAIL scan {level} chain {chain['chain']} walk: {chain['problem']} ({figures} walked back)")
        else:
            print(f"PASS scan {level} chain {chain['chain']} walk: {figures}")
    flop_count = len(orphans) + sum(len(chain["flops"]) for chain in chains)
    if orphans:
        failures.append(f"{len(orphans)} scan flops on no chain")
        print(f"FAIL scan {level} flops: {len(orphans)} of {flop_count} scan flops on no chain "
              f"(first: {', '.join(orphans[:3])})")
    else:
        print(f"PASS scan {level} flops: all {flop_count} scan flops on a chain")

    # PARTITION HOOKUP
    if level in PARTITION_PORTS:
        for port_bit, instance, pin_bit, problems in hookup(netlist, directions, PARTITION_PORTS[level]):
            if problems:
                failures.append(f"scan port {port_bit}: {'; '.join(problems)}")
            print(f"{'FAIL' if problems else 'PASS'} scan {level} port {port_bit} to {instance} pin {pin_bit}"
                  f"{': ' + '; '.join(problems) if problems else ''}")

    # SHIFT SIMULATION
    walked = [chain for chain in chains if not chain["problem"] and chain["flops"]]
    if walked:
        stubs = folder / "black_boxes.v"
        missing = sorted(unknown_cells - netlist.modules)
        stubs.write_text("\n".join(stub(cell, netlist.instances, netlist) for cell in missing))
        if missing:
            print(f"  black boxes in the simulation: {', '.join(missing)}")
        total = max(len(chain["flops"]) for chain in walked) + PATTERN_BITS
        (folder / "scan_shift_tb.sv").write_text(bench(netlist, walked, total, args.seed * 2654435761 % 2**32 or 1))
        filelist = folder / "files.f"
        filelist.write_text("\n".join([str(models), str(stubs), str(Path(args.netlist).resolve()),
                                       str(folder / "scan_shift_tb.sv")]) + "\n")
        command = simrun.simulator("SIM_GATES") + ["-f", str(filelist), "--top", "scan_shift_tb",
                                                   "--seed", str(args.seed)]
        code, text, seconds = simrun.run(command, folder / "sim.log", args.timeout)
        results = {int(match[0]): [int(value) for value in match[1:]] for match in re.findall(
            r"^SHIFT chain (\d+) length (\d+) parity (\d+) first_known (-?\d+) checked (\d+) "
            r"mismatches (\d+) unknown (\d+)", text, re.M)}
        if code != 0 or len(results) != len(walked):
            reason = "timed out" if code == -1 else f"exit {code}"
            failures.append(f"simulation {reason}")
            print(f"FAIL scan {level} simulation: {reason} after {seconds:.0f} s, "
                  f"{len(results)} of {len(walked)} chains reported")
            print(simrun.tail(text))
        for chain in walked:
            if chain["chain"] not in results:
                continue
            length, parity, first_known, checked, mismatches, unknown = results[chain["chain"]]
            figures = (f"length {length}, {'inverted' if parity else 'not inverted'}, output known from cycle "
                       f"{first_known}, {checked} bits checked, {mismatches} wrong, {unknown} unknown")
            good = first_known == length and checked >= PATTERN_BITS and mismatches == 0 and unknown == 0
            if not good:
                failures.append(f"chain {chain['chain']} shift")
            print(f"{'PASS' if good else 'FAIL'} scan {level} chain {chain['chain']} shift: {figures}")
        print(f"  simulation took {seconds:.0f} s, log {folder / 'sim.log'}")

    if args.expect_fail:
        if failures:
            print(f"PASS scan {name} is caught: {'; '.join(failures)}")
            sys.exit(0)
        print(f"FAIL scan {name} is broken on purpose, but every check passed")
        sys.exit(1)
    print(f"{'FAIL' if failures else 'PASS'} scan {level} {name}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
