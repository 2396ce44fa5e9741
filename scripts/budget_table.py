#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import math
import pathlib
import re
import sys

LEVELS = ["stb_bank", "stb_stream"]
MODES = ["func", "shift"]
LEVEL_TITLES = {"stb_bank": "Bank", "stb_stream": "Stream-unit"}
FLAT_COLUMNS = ["level", "instance", "port", "direction", "setup_slack_ps", "hold_slack_ps", "arrival_max_ps",
                "required_max_ps", "arrival_min_ps", "required_min_ps", "clock_mean_ps"]


class InputError(Exception):
    pass


def fail(message):
    print(f"FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    try:
        return pathlib.Path(path).read_text()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")


# BUDGETS
# A partition's SDC is read as text. Numbers, port lists and delays are
# resolved through its plain 'set' variables, and a port delay line that
# cannot be read stops the script.
class Budgets:
    def __init__(self, path):
        self.path = path
        self.values = {}
        self.port_sets = {}
        self.delays = {("input", "max"): [], ("input", "min"): [], ("output", "max"): [], ("output", "min"): []}
        self.setup_uncertainty = None
        self.hold_uncertainty = None
        self.period = None
        for number, line in enumerate(read_text(path).splitlines(), 1):
            try:
                self.read_line(line.split("#")[0].strip())
            except (ValueError, KeyError) as error:
                raise InputError(f"{path}:{number}: cannot read '{line.strip()}' ({error})")
        missing = [name for name, value in [("clock period", self.period),
                                            ("setup uncertainty", self.setup_uncertainty),
                                            ("hold uncertainty", self.hold_uncertainty)] if value is None]
        missing += [f"-{bound} {direction} delay" for (direction, bound), rules in self.delays.items() if not rules]
        if missing:
            raise InputError(f"{path}: no {', no '.join(missing)}")

    def resolve(self, text):
        text = text.strip()
        found = re.fullmatch(r"\[expr \{(.*)\}\]", text)
        if found:
            text = found.group(1)
        expression = re.sub(r"\$(\w+)", lambda name: repr(self.values[name.group(1)]), text)
        if not re.fullmatch(r"[0-9.eE+\-*/() ]+", expression):
            raise ValueError(f"cannot evaluate {text}")
        return float(eval(expression))

    def ports(self, text):
        found = re.fullmatch(r"\$(\w+)", text.strip())
        if found:
            return self.port_sets[found.group(1)]
        found = re.fullmatch(r"\[get_ports \{?([^}\]]*)\}?\]", text.strip())
        if found:
            return found.group(1).split()
        raise ValueError(f"cannot read the ports {text}")

    def read_line(self, line):
        found = re.fullmatch(r"set (\w+) ([-0-9.]+)", line)
        if found:
            self.values[found.group(1)] = float(found.group(2))
            return
        found = re.fullmatch(r"set (\w+) (\[get_ports .*\])", line)
        if found:
            self.port_sets[found.group(1)] = self.ports(found.group(2))
            return
        found = re.match(r"create_clock .*-period (\S+)", line)
        if found:
            self.period = self.resolve(found.group(1))
            return
        found = re.match(r"set_clock_uncertainty -(setup|hold) (\S+)", line)
        if found:
            value = self.resolve(found.group(2))
            if found.group(1) == "setup":
                self.setup_uncertainty = value
            else:
                self.hold_uncertainty = value
            return
        if re.match(r"set_(input|output)_delay\b", line):
            found = re.match(r"set_(input|output)_delay .*-(max|min) (\[expr \{[^}]*\}\]|\S+) (.*)$", line)
            if not found:
                raise ValueError("no -max or -min value")
            direction, bound, value, target = found.groups()
            self.delays[(direction, bound)].append((self.ports(target), self.resolve(value)))

    def budget(self, port, direction, bound):
        chosen = None
        for patterns, value in self.delays[(direction, bound)]:
            if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
                chosen = value
        return chosen


# FLAT FIGURES
# Late figures come from the slow corner and early ones from the fast
# corner, both counted from the copy's own mean clock arrival.
def number(text, where):
    try:
        value = float(text)
    except (TypeError, ValueError):
        raise InputError(f"{where}: '{text}' is no number")
    return value if math.isfinite(value) else None


def read_rows(path, level):
    text = read_text(path)
    rows = list(csv.DictReader(text.splitlines(), delimiter="\t"))
    if not rows:
        raise InputError(f"{path}: no rows")
    missing = [column for column in FLAT_COLUMNS if column not in rows[0]]
    if missing:
        raise InputError(f"{path}: no column {', '.join(missing)}")
    chosen = [row for row in rows if row["level"] == level]
    if not chosen:
        raise InputError(f"{path}: no rows of {level}")
    for row in chosen:
        if row["direction"] not in ("input", "output") or None in row or None in row.values():
            raise InputError(f"{path}: unreadable row of {row['instance']} {row['port']}")
    return chosen


class Port:
    def __init__(self, name, direction):
        self.name = name
        self.direction = direction
        self.bits = set()
        self.late = None
        self.late_copy = ""
        self.early = None
        self.early_copy = ""
        self.setup = None
        self.hold = None

    def add_late(self, row, budgets, where):
        self.bits.add(row["port"])
        mean = number(row["clock_mean_ps"], where)
        if self.direction == "input":
            arrival = number(row["arrival_max_ps"], where)
            used = None if arrival is None else arrival - mean
        else:
            required = number(row["required_max_ps"], where)
            used = None if required is None else budgets.period + mean - budgets.setup_uncertainty - required
        if used is not None and (self.late is None or used > self.late):
            self.late = used
            self.late_copy = row["instance"]
        slack = number(row["setup_slack_ps"], where)
        if slack is not None:
            self.setup = slack if self.setup is None else min(self.setup, slack)

    # An input may arrive no earlier than its minimum delay. An output's
    # minimum delay is how much of the hold requirement the outside covers.
    def add_early(self, row, budgets, where):
        mean = number(row["clock_mean_ps"], where)
        if self.direction == "input":
            arrival = number(row["arrival_min_ps"], where)
            figure = None if arrival is None else arrival - mean
        else:
            required = number(row["required_min_ps"], where)
            figure = None if required is None else mean + budgets.hold_uncertainty - required
        if figure is not None and (self.early is None or figure < self.early):
            self.early = figure
            self.early_copy = row["instance"]
        slack = number(row["hold_slack_ps"], where)
        if slack is not None:
            self.hold = slack if self.hold is None else min(self.hold, slack)


def bus_name(port):
    return re.sub(r"\[\d+\]$", "", port)


def flat_ports(flat_dir, level, mode, budgets):
    ports = {}
    late_path = pathlib.Path(flat_dir) / f"{mode}.slow.ports.tsv"
    for row in read_rows(late_path, level):
        name = bus_name(row["port"])
        port = ports.setdefault(name, Port(name, row["direction"]))
        port.add_late(row, budgets, f"{late_path} {row['instance']} {row['port']}")
    early_path = pathlib.Path(flat_dir) / f"{mode}.fast.ports.tsv"
    for row in read_rows(early_path, level):
        name = bus_name(row["port"])
        if name not in ports:
            raise InputError(f"{early_path}: port {name} of {level} is not in {late_path}")
        ports[name].add_early(row, budgets, f"{early_path} {row['instance']} {row['port']}")
    return sorted(ports.values(), key=lambda port: (port.direction != "input", port.name))


def read_level(flat_dir, constraints_dir, level, mode):
    budgets = Budgets(pathlib.Path(constraints_dir) / f"{level}.{mode}.sdc")
    return budgets, flat_ports(flat_dir, level, mode, budgets)


# TABLE
def cell(value):
    return "untimed" if value is None else f"{value:.0f}"


def difference(first, second):
    return None if first is None or second is None else first - second


def simple_table(header, rows):
    widths = [max(len(str(line[column])) for line in [header] + rows) for column in range(len(header))]
    rule = "   " + " ".join("=" * width for width in widths)
    lines = [rule, "   " + " ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for line in rows:
        lines.append("   " + " ".join(str(text).ljust(width) for text, width in zip(line, widths)).rstrip())
    lines.append(rule)
    return lines


def budget_table(level, mode, budgets, ports):
    banked = level == "stb_bank"
    rows = []
    for port in ports:
        late_budget = budgets.budget(port.name, port.direction, "max")
        early_budget = budgets.budget(port.name, port.direction, "min")
        row = [port.name, "in" if port.direction == "input" else "out", len(port.bits),
               cell(late_budget), cell(port.late), cell(difference(late_budget, port.late)),
               cell(early_budget), cell(port.early), cell(difference(port.early, early_budget))]
        if banked:
            row += [port.late_copy if port.late is not None else "", port.early_copy if port.early is not None else ""]
        rows.append(row)
    header = ["port", "dir", "bits", "max budget", "max flat", "max spare", "min budget", "min flat", "min spare"]
    if banked:
        header += ["max copy", "min copy"]
    caption = f"{LEVEL_TITLES[level]} port budgets against flat timing, {mode} mode, in ps"
    return [f".. table:: {caption}", ""] + simple_table(header, rows) + [""]


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Set the partitions' port budgets against flat timing, as reStructuredText tables.")
    parser.add_argument("--flat", default="build/flat", help="folder of the flat timing's MODE.CORNER.ports.tsv")
    parser.add_argument("--constraints", default="constraints", help="folder of the partitions' LEVEL.MODE.sdc")
    parser.add_argument("--levels", nargs="+", default=LEVELS, choices=LEVELS)
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    parser.add_argument("-o", "--output", help="default: standard output")
    return parser.parse_args()


def main():
    args = parse_arguments()
    lines = [f".. Generated by scripts/budget_table.py from the flat timing in {args.flat} and the",
             f"   partitions' constraints in {args.constraints}; not edited by hand.", ""]
    try:
        for level in args.levels:
            for mode in args.modes:
                budgets, ports = read_level(args.flat, args.constraints, level, mode)
                lines += budget_table(level, mode, budgets, ports)
    except InputError as error:
        fail(error)
    text = "\n".join(lines)
    if args.output:
        pathlib.Path(args.output).write_text(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
