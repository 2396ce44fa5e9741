#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import math
import pathlib
import re
import sys


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Set the bank's port budgets against flat timing, as a reStructuredText table.")
    parser.add_argument("--sdc", default="constraints/stb_bank.func.sdc", help="the bank's own constraints")
    parser.add_argument("--setup", nargs="+", required=True, metavar="TSV",
                        help="port tables of flat timing whose late figures count (slow corner)")
    parser.add_argument("--hold", nargs="+", default=[], metavar="TSV",
                        help="port tables whose hold slack counts (fast corner)")
    parser.add_argument("-o", "--output", help="default: standard output")
    return parser.parse_args()


# BUDGETS
# The bank's SDC is read as text. Numbers, port lists and the -max delays
# are resolved through its plain 'set' variables.
class Budgets:
    def __init__(self, path):
        self.values = {}
        self.port_sets = {}
        self.max_delay = {"input": [], "output": []}
        self.uncertainty = 0.0
        self.period = None
        for line in pathlib.Path(path).read_text().splitlines():
            self.read_line(line.split("#")[0].strip())
        if self.period is None or not (self.max_delay["input"] or self.max_delay["output"]):
            sys.exit(f"{path}: no clock period or no -max port delay found")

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
        found = re.match(r"set_clock_uncertainty -setup (\S+)", line)
        if found:
            self.uncertainty = self.resolve(found.group(1))
            return
        found = re.match(r"set_(input|output)_delay .*-max (\[expr \{[^}]*\}\]|\S+) (.*)$", line)
        if found:
            direction, value, target = found.groups()
            self.max_delay[direction].append((self.ports(target), self.resolve(value)))

    def budget(self, port, direction):
        chosen = None
        for patterns, value in self.max_delay[direction]:
            if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
                chosen = value
        return chosen


# FLAT FIGURES
def number(text):
    value = float(text)
    return value if math.isfinite(value) else None


def read_rows(paths):
    for path in paths:
        with open(path) as table:
            for row in csv.DictReader(table, delimiter="\t"):
                yield row


def corners(paths):
    names = []
    for path in paths:
        found = re.fullmatch(r"(\w+)\.(\w+)\.ports\.tsv", pathlib.Path(path).name)
        names.append(f"{found.group(1)} {found.group(2)}" if found else pathlib.Path(path).name)
    return ", ".join(dict.fromkeys(names))


class Port:
    def __init__(self, name, direction):
        self.name = name
        self.direction = direction
        self.bits = set()
        self.used = None
        self.used_by = ""
        self.setup = None
        self.hold = None

    def add_setup(self, row, budgets):
        self.bits.add(row["port"])
        mean = number(row["clock_mean_ps"]) or 0.0
        slack = number(row["setup_slack_ps"])
        if self.direction == "input":
            arrival = number(row["arrival_max_ps"])
            used = None if arrival is None else arrival - mean
        else:
            required = number(row["required_max_ps"])
            used = None if required is None else budgets.period + mean - budgets.uncertainty - required
        if used is not None and (self.used is None or used > self.used):
            self.used = used
            self.used_by = row["instance"]
        if slack is not None:
            self.setup = slack if self.setup is None else min(self.setup, slack)

    def add_hold(self, row):
        slack = number(row["hold_slack_ps"])
        if slack is not None:
            self.hold = slack if self.hold is None else min(self.hold, slack)


# TABLE
def cell(value):
    return "untimed" if value is None else f"{value:.0f}"


def simple_table(header, rows):
    widths = [max(len(str(line[column])) for line in [header] + rows) for column in range(len(header))]
    rule = "   " + " ".join("=" * width for width in widths)
    lines = [rule, "   " + " ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for line in rows:
        lines.append("   " + " ".join(str(text).ljust(width) for text, width in zip(line, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    args = parse_arguments()
    budgets = Budgets(args.sdc)

    ports = {}
    for row in read_rows(args.setup):
        name = re.sub(r"\[\d+\]$", "", row["port"])
        port = ports.setdefault(name, Port(name, row["direction"]))
        port.add_setup(row, budgets)
    for row in read_rows(args.hold):
        name = re.sub(r"\[\d+\]$", "", row["port"])
        if name in ports:
            ports[name].add_hold(row)

    rows = []
    for port in sorted(ports.values(), key=lambda port: (port.direction != "input", port.name)):
        budget = budgets.budget(port.name, port.direction)
        if budget is None:
            continue
        spare = None if port.used is None else budget - port.used
        rows.append([port.name, "in" if port.direction == "input" else "out", len(port.bits), cell(budget),
                     cell(port.used), cell(spare), cell(port.setup), cell(port.hold), port.used_by])

    header = ["port", "dir", "bits", "budget", "flat", "spare", "setup slack", "hold slack", "worst copy"]
    caption = (f"Bank port budgets against flat timing, in ps (setup: {corners(args.setup)}; "
               f"hold: {corners(args.hold) if args.hold else 'not given'})")
    text = "\n".join([f".. table:: {caption}", ""] + simple_table(header, rows)) + "\n"
    if args.output:
        pathlib.Path(args.output).write_text(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
