#!/usr/bin/env python3
"""Hold and delay cells of a partition by source, its cell area by kind, and the area over its plan."""

import argparse
import collections
import glob
import math
import os
import re
import sys

CLASSES = ("axis_input", "other_input", "scan_shift", "reg_to_reg", "output", "other", "none")
HOLD_COLUMNS = ("name", "master", "area_um2", "class", "detail", "budget_ps", "slack_ps",
                "cell_delay_ps", "start", "end", "launch_ps", "capture_ps", "skew_ps", "crpr_ps")
FLOP_COLUMNS = ("name", "master", "kind", "branch", "early_ps", "late_ps", "x_um", "y_um")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DLL|DHL|ICG|fakeram)")
BUFFER = re.compile(r"^(BUF|INV|HB)")
REPAIR_PREFIXES = ("fanout", "max_length", "load_slew", "max_cap", "remap")

# PLAN FIGURES
# The data register of the output stream and the reserved bits' registers,
# as the RTL names them, and the master that the crossing cell words' port
# buffers replaced
DATA_REGISTER = re.compile(r"^u_output\.data\[(\d+)\]")
RESERVED_REGISTER = re.compile(r"^u_output\.reserved\[(\d+)\]")
SELECT_PORT = "m_axis_tready"
CROSSING_PORTS = re.compile(r"^(cw2_data|cw3_data)\[")
REPLACED_PORT_BUFFER = "BUFx3_ASAP7_75t_L"


def fail(message):
    print(f"FAIL hold table: {message}", file=sys.stderr)
    sys.exit(1)


def open_input(path):
    try:
        return open(path)
    except OSError as error:
        fail(f"{path}: {error.strerror}")


# LEF
def read_lefs(folder):
    paths = sorted(glob.glob(os.path.join(folder, "*.lef")))
    if not paths:
        fail(f"no LEF files in {folder}")
    masters = {}
    sites = {}
    for path in paths:
        macro = None
        site = None
        pin = None
        with open_input(path) as lef:
            for number, line in enumerate(lef, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    macro = words[1]
                    if macro in masters:
                        fail(f"{path}:{number}: macro {macro} also in {masters[macro]['lef']}")
                    masters[macro] = {"lef": path, "size": None, "pins": {}}
                elif words[0] == "SITE" and len(words) == 2 and macro is None:
                    site = words[1]
                elif words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                    try:
                        size = (float(words[1]), float(words[3]))
                    except ValueError:
                        fail(f"{path}:{number}: unreadable SIZE: {line.strip()}")
                    if macro is not None and pin is None:
                        masters[macro]["size"] = size
                    elif site is not None:
                        sites[site] = size
                elif words[0] == "PIN" and macro is not None and len(words) == 2:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[macro]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) == 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        if masters[macro]["size"] is None:
                            fail(f"{path}:{number}: macro {macro} has no SIZE")
                        macro = None
                    elif words[1] == site:
                        site = None
    return masters, sites


# DEF
def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "nets": {}, "ports": {}, "rows": [], "units": None}
    section = None
    expected = {}
    net = None
    port = None
    statement = ""
    with open_input(path) as def_file:
        for number, line in enumerate(def_file, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and len(words) >= 4:
                    design["units"] = int(words[3])
                elif words[0] == "ROW" and len(words) >= 10 and words[6] == "DO" and words[8] == "BY":
                    design["rows"].append((words[2], int(words[7]) * int(words[9])))
                elif words[0] in ("COMPONENTS", "NETS", "PINS") and len(words) == 3:
                    section = words[0]
                    expected[section] = int(words[1])
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS":
                statement += " " + line.strip()
                if not statement.rstrip().endswith(";"):
                    continue
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*);\s*$", statement)
                statement = ""
                if not match:
                    fail(f"{path}:{number}: unreadable component")
                place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(3))
                location = (int(place.group(1)), int(place.group(2))) if place else None
                design["components"][unescape(match.group(1))] = (match.group(2), location)
            elif section == "NETS":
                if words[0] == "-":
                    net = unescape(words[1])
                    design["nets"][net] = []
                    words = words[2:]
                if net is None or words[0] in ("+", "NEW"):
                    continue
                for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words)):
                    if owner == "PIN":
                        design["nets"][net].append(("PIN", unescape(pin)))
                    elif not re.fullmatch(r"-?\d+|\*", owner):
                        design["nets"][net].append((unescape(owner), pin))
            elif section == "PINS":
                if words[0] == "-":
                    port = unescape(words[1])
                    design["ports"][port] = None
                if port is not None and "DIRECTION" in words:
                    design["ports"][port] = words[words.index("DIRECTION") + 1]
    for name, key in (("COMPONENTS", "components"), ("NETS", "nets"), ("PINS", "ports")):
        if name not in expected:
            fail(f"{path}: no {name} section")
        if len(design[key]) != expected[name]:
            fail(f"{path}: {name} holds {len(design[key])} entries against the {expected[name]} it declares")
    if design["units"] is None or not design["rows"]:
        fail(f"{path}: no UNITS or ROW lines")
    return design


# TSV FILES
def read_header(lines, path, kind):
    if not lines or not lines[0].startswith("# database\t"):
        fail(f"{path}:1: no '# database' line")
    words = lines[0].split("\t")
    if len(words) != 6 or words[2] != "parasitics" or words[4] != "reference":
        fail(f"{path}:1: unreadable source line")
    return {"database": words[1], "parasitics": words[3], "reference": words[5]}


def number(text, path, line_number, column):
    try:
        value = float(text)
    except ValueError:
        fail(f"{path}:{line_number}: column {column} is not a number: {text!r}")
    if not math.isfinite(value):
        fail(f"{path}:{line_number}: column {column} is not finite: {text!r}")
    return value


def read_hold_cells(path, masters, components):
    lines = open_input(path).read().splitlines()
    source = read_header(lines, path, "hold cells")
    if len(lines) < 2 or tuple(lines[1].split("\t")) != HOLD_COLUMNS:
        fail(f"{path}:2: header is not {' '.join(HOLD_COLUMNS)}")
    cells = []
    for line_number, line in enumerate(lines[2:], 3):
        fields = line.split("\t")
        if len(fields) != len(HOLD_COLUMNS):
            fail(f"{path}:{line_number}: {len(fields)} columns, not {len(HOLD_COLUMNS)}")
        row = dict(zip(HOLD_COLUMNS, fields))
        if row["class"] not in CLASSES:
            fail(f"{path}:{line_number}: unknown class {row['class']!r}")
        if row["master"] not in masters:
            fail(f"{path}:{line_number}: master {row['master']} in no LEF")
        if components.get(row["name"], (None,))[0] != row["master"]:
            fail(f"{path}:{line_number}: {row['name']} is no {row['master']} in the DEF")
        width, height = masters[row["master"]]["size"]
        row["area_um2"] = number(row["area_um2"], path, line_number, "area_um2")
        if abs(row["area_um2"] - width * height) > 1e-4:
            fail(f"{path}:{line_number}: area {row['area_um2']} against the LEF's {width * height:.5f}")
        timed = ("slack_ps", "cell_delay_ps", "launch_ps", "capture_ps", "skew_ps", "crpr_ps")
        if row["class"] == "none":
            if any(row[column] != "-" for column in ("detail", "budget_ps", "start", "end") + timed):
                fail(f"{path}:{line_number}: a cell without a hold path carries figures")
        else:
            for column in timed:
                row[column] = number(row[column], path, line_number, column)
            if abs(row["capture_ps"] - row["launch_ps"] - row["skew_ps"]) > 0.02:
                fail(f"{path}:{line_number}: skew is not capture less launch")
            if row["class"] in ("axis_input", "other_input", "output"):
                row["budget_ps"] = number(row["budget_ps"], path, line_number, "budget_ps")
            elif row["budget_ps"] != "-":
                fail(f"{path}:{line_number}: budget on a path between registers")
            if not row["detail"] or not row["start"] or not row["end"]:
                fail(f"{path}:{line_number}: empty detail, start or end")
        cells.append(row)
    if not cells:
        fail(f"{path}: no hold cells")
    return source, cells


def read_flops(path):
    lines = open_input(path).read().splitlines()
    source = read_header(lines, path, "clock sinks")
    if len(lines) < 2 or tuple(lines[1].split("\t")) != FLOP_COLUMNS:
        fail(f"{path}:2: header is not {' '.join(FLOP_COLUMNS)}")
    sinks = []
    for line_number, line in enumerate(lines[2:], 3):
        fields = line.split("\t")
        if len(fields) != len(FLOP_COLUMNS):
            fail(f"{path}:{line_number}: {len(fields)} columns, not {len(FLOP_COLUMNS)}")
        row = dict(zip(FLOP_COLUMNS, fields))
        if row["kind"] not in ("flop", "lockup", "gate", "sram"):
            fail(f"{path}:{line_number}: unknown kind {row['kind']!r}")
        for column in ("early_ps", "late_ps", "x_um", "y_um"):
            row[column] = number(row[column], path, line_number, column)
        sinks.append(row)
    if not sinks:
        fail(f"{path}: no clock sinks")
    return source, sinks


# RST
def table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append((("   * - " if index == 0 else "     - ") + str(cell)).rstrip())
    lines.append("")
    return "\n".join(lines)


def mean(values):
    return sum(values) / len(values) if values else float("nan")


def heading(text, mark):
    return f"{text}\n{mark * len(text)}\n"


# NETLIST
class Netlist:
    def __init__(self, design, masters):
        self.components = design["components"]
        self.masters = masters
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        for net, pins in design["nets"].items():
            for owner, pin in pins:
                if owner == "PIN":
                    if design["ports"].get(pin) == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                if owner not in self.components:
                    fail(f"net {net} names {owner}, which is no component")
                master = self.components[owner][0]
                direction = masters[master]["pins"].get(pin)
                if direction is None:
                    fail(f"net {net}: {master} has no pin {pin} in its LEF")
                if direction == "OUTPUT":
                    self.driver[net] = (owner, pin)
                    self.outputs[owner].append(net)
                else:
                    self.loads[net].append((owner, pin))
                    self.inputs[owner].append((pin, net))

    def master(self, name):
        return self.components[name][0]

    def pin_net(self, name, pin):
        for input_pin, net in self.inputs[name]:
            if input_pin == pin:
                return net
        return None

    def port_net(self, port):
        for net, (owner, pin) in self.driver.items():
            if owner == "PIN" and pin == port:
                return net
        return None

    def through_buffers(self, net):
        """Driver of a net once buffers, delay cells and hold cells are passed, and the cells passed."""
        passed = []
        while True:
            owner, pin = self.driver.get(net, (None, None))
            if owner is None or owner == "PIN" or not BUFFER.match(self.master(owner)) \
                    or self.master(owner).startswith("INV"):
                return owner, passed
            passed.append(owner)
            net = self.inputs[owner][0][1]

    def combinational_cone(self, net):
        cone = set()
        queue = [net]
        while queue:
            net = queue.pop()
            for owner, pin in self.loads[net]:
                if owner == "PIN" or owner in cone or SEQUENTIAL.match(self.master(owner)):
                    continue
                cone.add(owner)
                queue.extend(self.outputs[owner])
        return cone


def area_of(masters, master):
    width, height = masters[master]["size"]
    return width * height


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("hold_cells", help="hold cells' TSV from scripts/hold_sources.tcl")
    parser.add_argument("--flops", required=True, help="clock sinks' TSV written beside it")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout's DEF")
    parser.add_argument("--lef-dir", help="folder of the kit's LEFs (default: the platform's)")
    parser.add_argument("--utilization", type=float, help="the plan's utilization target")
    parser.add_argument("--classes-only", action="store_true", help="print the count by source class alone")
    arguments = parser.parse_args()

    lef_dir = arguments.lef_dir
    if lef_dir is None:
        if "FLOW_HOME" not in os.environ:
            fail("FLOW_HOME is not set and no --lef-dir given")
        lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    if not os.path.isdir(lef_dir):
        fail(f"{lef_dir}: no such folder")
    masters, sites = read_lefs(lef_dir)
    design = read_def(arguments.def_file)
    components = design["components"]
    for name, (master, location) in components.items():
        if master not in masters:
            fail(f"{arguments.def_file}: {name} is a {master}, which no LEF in {lef_dir} holds")
    source, cells = read_hold_cells(arguments.hold_cells, masters, components)
    flop_source, sinks = read_flops(arguments.flops)
    if flop_source != source:
        fail(f"{arguments.flops} and {arguments.hold_cells} come from different sessions")
    timing_input = f"``{source['database']}`` with {source['parasitics']}, fast corner"
    def_input = f"``{arguments.def_file}``"

    output = [f".. Generated by scripts/hold_table.py from {arguments.hold_cells} and {arguments.def_file};\n"
              "   not edited by hand.\n",
              heading("Hold and delay cells by source", "=")]
    output.append(f"Hold cells and the paths through them from {timing_input} "
                  f"(``{arguments.hold_cells}``). Areas from the kit's LEF sizes.\n")

    # (A) BY SOURCE CLASS
    # The tree skew between two registers is the difference of their
    # midway arrivals, which leaves out the derate's spread between the
    # early launch and the late capture.
    midway = {sink["name"]: (sink["early_ps"] + sink["late_ps"]) / 2 for sink in sinks}
    reference = source["reference"]
    for cell in cells:
        cell["tree_skew_ps"] = None
        if cell["class"] == "none":
            continue
        launch = reference if cell["class"] in ("axis_input", "other_input") else cell["start"]
        capture = reference if cell["class"] == "output" else cell["end"]
        if launch not in midway or capture not in midway:
            fail(f"{arguments.hold_cells}: {cell['name']} runs between registers that "
                 f"{arguments.flops} does not list")
        cell["tree_skew_ps"] = midway[capture] - midway[launch]

    def figures(group):
        timed = [cell for cell in group if cell["class"] != "none"]
        trees = [cell["tree_skew_ps"] for cell in timed if cell["tree_skew_ps"] is not None]
        if not timed:
            return ["", "", "", "", ""]
        return [f"{mean([cell['slack_ps'] for cell in timed]):.1f}",
                f"{mean([cell['cell_delay_ps'] for cell in timed]):.1f}",
                f"{mean([cell['skew_ps'] for cell in timed]):.1f}",
                f"{mean([cell['skew_ps'] - cell['crpr_ps'] for cell in timed]):.1f}",
                f"{mean(trees):.1f}" if trees else ""]

    by_class = collections.defaultdict(list)
    for cell in cells:
        by_class[cell["class"]].append(cell)
    rows = []
    for name in CLASSES:
        group = by_class.get(name, [])
        if group:
            rows.append([name, len(group), f"{sum(cell['area_um2'] for cell in group):.1f}"] + figures(group))
    rows.append(["total", len(cells), f"{sum(cell['area_um2'] for cell in cells):.1f}", "", "", "", "", ""])
    output.append(table("Hold and delay cells by source class",
                        ["class", "cells", "area (um2)", "mean slack (ps)", "mean own delay (ps)",
                         "mean skew (ps)", "mean skew less CRPR (ps)", "mean tree skew (ps)"], rows))
    output.append("Skew is the capture clock's late arrival less the launch clock's early one, as the "
                  f"check takes them. For a port the budgets' reference register ({reference}) stands in "
                  "for the register outside. The CRPR credit gives back the common clock path's share. "
                  "The tree skew is the difference of the two registers' midway arrivals, "
                  "without the derate.\n")
    if arguments.classes_only:
        print("\n".join(output))
        return

    patterns = collections.Counter()
    for cell in cells:
        patterns["hold<N>" if re.fullmatch(r"hold\d+", cell["name"])
                 else re.match(r"[A-Za-z_]*", cell["name"]).group(0) + "<N> on an HB* master"] += 1
    output.append("Cells counted: " + ", ".join(f"{count} named {pattern}" for pattern, count in
                                               sorted(patterns.items(), key=lambda item: -item[1])) + ".\n")

    rows = []
    for name in CLASSES:
        details = collections.defaultdict(list)
        for cell in by_class.get(name, []):
            details[cell["detail"]].append(cell)
        for detail, group in sorted(details.items(), key=lambda item: -sum(cell["area_um2"] for cell in item[1])):
            budget = ""
            if name in ("axis_input", "other_input", "output"):
                budget = ", ".join(f"{value:g}" for value in sorted({cell["budget_ps"] for cell in group}))
            rows.append([name, detail, len(group), f"{sum(cell['area_um2'] for cell in group):.2f}", budget]
                        + figures(group)[2:])
    output.append(table("Hold and delay cells by source class and detail",
                        ["class", "detail", "cells", "area (um2)", "-min budget (ps)", "mean skew (ps)",
                         "less CRPR (ps)", "tree skew (ps)"], rows, [10, 44, 7, 8, 8, 8, 8, 7]))

    # (B) CELL AREA BY KIND
    netlist = Netlist(design, masters)
    crossing_buffers = set()
    for name in components:
        if not re.fullmatch(r"output\d+", name):
            continue
        for net in netlist.outputs[name]:
            if any(owner == "PIN" and CROSSING_PORTS.match(pin) for owner, pin in netlist.loads[net]):
                crossing_buffers.add(name)
    kinds = collections.defaultdict(lambda: [0, 0.0])
    fill = [0, 0.0]
    for name, (master, location) in components.items():
        area = area_of(masters, master)
        if master.startswith(("FILLER", "DECAP")):
            fill[0] += 1
            fill[1] += area
            continue
        if master.startswith("TAPCELL"):
            kind = "taps"
        elif re.match(r"(SDF|DFF)", master):
            kind = f"flops, {master}"
        elif master.startswith("ICG"):
            kind = "clock gates"
        elif master.startswith(("DLL", "DHL")):
            kind = "lockup latches"
        elif master.startswith("fakeram"):
            kind = f"SRAM, {master}"
        elif name.startswith("clkbuf_"):
            kind = "clock tree buffers (clkbuf_*)"
        elif re.fullmatch(r"hold\d+", name):
            kind = "hold cells (hold<N>)"
        elif name in crossing_buffers:
            kind = f"port buffers, {master} on cw2_data/cw3_data"
        elif re.fullmatch(r"(input|output)\d+", name):
            kind = f"port buffers, {master}"
        elif re.fullmatch(r"rebuffer\d+", name):
            kind = "rebuffer cells (rebuffer<N>)"
        else:
            prefix = re.match(r"[a-z_]*", name).group(0)
            kind = f"other logic, repair ({prefix}<N>)" if prefix in REPAIR_PREFIXES else "other logic, synthesis"
        kinds[kind][0] += 1
        kinds[kind][1] += area
    order = ("flops", "clock gates", "lockup latches", "SRAM", "clock tree", "port buffers", "rebuffer",
             "hold", "other logic, synthesis", "other logic, repair", "taps")
    rows = []
    total = [0, 0.0]
    for key in sorted(kinds, key=lambda kind: (next(index for index, start in enumerate(order)
                                                     if kind.startswith(start)), -kinds[kind][1])):
        count, area = kinds[key]
        total[0] += count
        total[1] += area
        rows.append([key, count, f"{area:.1f}"])
    rows.append(["total (fill excluded)", total[0], f"{total[1]:.1f}"])
    rows.append(["fill (not counted)", fill[0], f"{fill[1]:.1f}"])
    units = design["units"]
    row_area = 0.0
    for site, count in design["rows"]:
        if site not in sites:
            fail(f"{arguments.def_file}: row site {site} in no LEF")
        row_area += count * sites[site][0] * sites[site][1]
    if arguments.utilization:
        allowed = arguments.utilization * row_area
        rows.append([f"plan: {arguments.utilization:.0%} of {row_area:,.1f} um2 of rows", "", f"{allowed:.1f}"])
        rows.append(["over the plan", "", f"{total[1] - allowed:.1f}"])
    output.append(heading("Cell area by kind", "="))
    output.append(f"Every component of {def_input}, by master and name, with the LEF's sizes.\n")
    output.append(table("Cell area by kind", ["kind", "cells", "area (um2)"], rows, [60, 15, 15]))

    # (C) AREA OVER THE PLAN
    output.append(heading("Area over the plan", "="))
    output.append(f"Cells that the records name, found in the netlist of {def_input}. A cell named "
                  "hold<N> is counted with the hold cells above and left out here.\n")
    select_net = netlist.port_net(SELECT_PORT)
    if select_net is None:
        fail(f"{arguments.def_file}: no input port {SELECT_PORT}")
    select_cone = netlist.combinational_cone(select_net)
    registers = {name for name in components if DATA_REGISTER.match(name)}
    if not registers:
        fail(f"{arguments.def_file}: no output data registers")
    multiplexers = set()
    feedback = set()
    missing = 0
    for register in sorted(registers):
        net = netlist.pin_net(register, "D")
        if net is None:
            fail(f"{arguments.def_file}: {register} has no D net")
        owner, passed = netlist.through_buffers(net)
        if owner is None or owner == "PIN" or owner not in select_cone:
            missing += 1
            continue
        multiplexers.add(owner)
        held = set(netlist.outputs[register])
        for pin, input_net in netlist.inputs[owner]:
            inverters = []
            source_cell = netlist.driver.get(input_net, (None, None))[0]
            while source_cell and source_cell != "PIN" and BUFFER.match(netlist.master(source_cell)) \
                    and len(netlist.loads[input_net]) == 1:
                inverters.append(source_cell)
                input_net = netlist.inputs[source_cell][0][1]
                if input_net in held:
                    feedback.update(inverters)
                    break
                source_cell = netlist.driver.get(input_net, (None, None))[0]
    if not multiplexers:
        fail(f"{arguments.def_file}: no multiplexer in front of the data registers that {SELECT_PORT} reaches")

    # A cell of the select's cone whose loads all lead to the multiplexers
    # belongs to one register's multiplexer where they all lead to that one,
    # and to the shared select tree otherwise.
    reach = {name: {name} for name in multiplexers}
    candidates = select_cone - multiplexers - feedback
    changed = True
    while changed:
        changed = False
        for name in candidates:
            loads = [owner for net in netlist.outputs[name] for owner, pin in netlist.loads[net]]
            if not loads or not all(owner in reach for owner in loads):
                continue
            reached = set().union(*(reach[owner] for owner in loads))
            if reach.get(name) != reached:
                reach[name] = reached
                changed = True
    own_cells = {name for name in reach if name not in multiplexers and len(reach[name]) == 1}
    tree = {name for name in reach if len(reach[name]) > 1}

    def summary(names):
        kept = [name for name in names if not re.fullmatch(r"hold\d+", name)]
        by_master = collections.Counter(netlist.master(name) for name in kept)
        text = ", ".join(f"{count} {master.replace('_ASAP7_75t', '')}" for master, count in by_master.most_common(4))
        if len(by_master) > 4:
            text += ", ..."
        return len(kept), sum(area_of(masters, netlist.master(name)) for name in kept), \
            len(names) - len(kept), text

    rows = []
    over = 0.0
    for label, names in ((f"hold multiplexers at the D pins of {len(registers)} data registers "
                          f"({missing} not found)", multiplexers),
                         ("other cells of one register's multiplexer alone", own_cells),
                         ("inverters between a data register and its multiplexer alone", feedback),
                         (f"{SELECT_PORT} select tree shared by the multiplexers alone", tree)):
        count, area, holds, masters_text = summary(names)
        over += area
        rows.append([label, count, f"{area:.1f}", f"{holds} hold<N> left out; {masters_text}"])

    crossing_area = sum(area_of(masters, netlist.master(name)) for name in crossing_buffers)
    replaced = len(crossing_buffers) * area_of(masters, REPLACED_PORT_BUFFER)
    crossing_masters = collections.Counter(netlist.master(name) for name in crossing_buffers)
    rows.append([f"port buffers on cw2_data/cw3_data", len(crossing_buffers), f"{crossing_area:.1f}",
                 ", ".join(f"{count} {master}" for master, count in crossing_masters.items()) +
                 f"; {crossing_area - replaced:.1f} um2 over as many {REPLACED_PORT_BUFFER}"])
    over += crossing_area

    reserved = sorted(name for name in components if RESERVED_REGISTER.match(name))
    inner = set()
    port_buffers = set()
    ports = 0
    for register in reserved:
        queue = list(netlist.outputs[register])
        while queue:
            net = queue.pop()
            for owner, pin in netlist.loads[net]:
                if owner == "PIN":
                    ports += 1
                elif BUFFER.match(netlist.master(owner)) and owner not in inner | port_buffers:
                    (port_buffers if re.fullmatch(r"output\d+", owner) else inner).add(owner)
                    queue.extend(netlist.outputs[owner])
    if reserved:
        register_area = sum(area_of(masters, netlist.master(name)) for name in reserved)
        rows.append([f"reserved-bit registers", len(reserved), f"{register_area:.1f}", ""])
        count, area, holds, masters_text = summary(inner)
        rows.append([f"buffers and inverters between them and the port buffers", count, f"{area:.1f}",
                     f"{holds} hold<N> left out; {masters_text}"])
        count_ports, area_ports, holds, masters_text = summary(port_buffers)
        rows.append([f"their port buffers, to {ports} ports", count_ports, f"{area_ports:.1f}", masters_text])
        over += register_area + area + area_ports
    rows.append(["total", "", f"{over:.1f}", ""])
    output.append(table("Area over the plan that the records name",
                        ["cells", "count", "area (um2)", "notes"], rows, [40, 8, 10, 42]))

    # CLOCK BRANCHES
    output.append(heading("Clock branches", "="))
    output.append(f"Each flop by the clock gate whose tree reaches it, from {timing_input} "
                  f"(``{arguments.flops}``). The arrival is the flops' rising edge, midway between the "
                  "early and the late one, as the flow's clock report counts it. Lockup latches, which "
                  "open on the falling edge, are counted apart. Places are cell centres in um. Hold "
                  "cells count the reg_to_reg cells that the branch launches or captures.\n")
    gates = {sink["name"]: sink for sink in sinks if sink["kind"] == "gate"}
    branches = collections.defaultdict(list)
    latches = collections.Counter()
    for sink in sinks:
        if sink["kind"] == "flop":
            branches[sink["branch"]].append(sink)
        elif sink["kind"] == "lockup":
            latches[sink["branch"]] += 1
    launches = collections.Counter()
    captures = collections.Counter()
    for cell in by_class.get("reg_to_reg", []):
        launch, capture = cell["detail"].split(" -> ")
        launches[launch] += 1
        captures[capture] += 1
    rows = []
    for branch, group in sorted(branches.items(), key=lambda item: -len(item[1])):
        arrivals = [(sink["early_ps"] + sink["late_ps"]) / 2 for sink in group]
        xs = [sink["x_um"] for sink in group]
        ys = [sink["y_um"] for sink in group]
        centroid = (mean(xs), mean(ys))
        if branch in gates:
            gate = gates[branch]
            distance = f"{math.hypot(gate['x_um'] - centroid[0], gate['y_um'] - centroid[1]):.1f}"
            place = f"({gate['x_um']:.1f}, {gate['y_um']:.1f}) under {gate['branch']}"
        else:
            distance = ""
            place = "clock port" if branch == "ungated" else branch
        rows.append([branch, len(group), latches[branch], f"{min(arrivals):.1f} / {mean(arrivals):.1f} / {max(arrivals):.1f}",
                     place, f"({centroid[0]:.1f}, {centroid[1]:.1f})", distance,
                     f"{min(xs):.1f}-{max(xs):.1f} x {min(ys):.1f}-{max(ys):.1f}",
                     f"{launches[branch]} / {captures[branch]}"])
    output.append(table("Clock branches at the fast corner",
                        ["branch", "flops", "lockup latches", "arrival min / mean / max (ps)", "gate at", "centroid",
                         "gate to centroid", "flops' box x, y (um)", "hold cells launch / capture"], rows,
                        [26, 6, 6, 14, 16, 10, 6, 12, 8]))
    print("\n".join(output))


if __name__ == "__main__":
    main()
