# ----------------------------------------------------------------------------
# check_block_model.py    The block's Liberty model against its netlist
# ----------------------------------------------------------------------------
#
# Compares the figures that scripts/check_block_model.tcl wrote for the
# netlist and for the model of one mode and corner. Both are nominal (no
# derate), since the model's delays are.
#
# Judged within the tolerance:
#   - setup and hold slack of every input and output port that the netlist
#     times, the outputs' hold from the model's early arcs,
#   - the forwarded clock's latest and earliest arrival at its port, each
#     edge.
#
# A port with a figure on one side only, a port on one side only, a missing
# or unreadable file and a row that does not parse fail the check.

import argparse
import csv
import sys

KINDS = ("input", "output", "clock")


def read_rows(path):
    rows = {}
    try:
        with open(path, newline="") as handle:
            reader = csv.reader(handle)
            header = next(reader, None)
            if header != ["port", "kind", "max", "min"]:
                raise ValueError(f"{path}: header {header}")
            for number, row in enumerate(reader, start=2):
                if len(row) != 4 or not row[0] or row[1] not in KINDS:
                    raise ValueError(f"{path}:{number}: unparsed row {row}")
                rows[row[0]] = (row[1],) + tuple(parse(value, path, number) for value in row[2:])
    except OSError as error:
        raise ValueError(f"{path}: {error.strerror}")
    if not rows:
        raise ValueError(f"{path}: no rows")
    return rows


def parse(value, path, number):
    if value == "none":
        return None
    try:
        return float(value)
    except ValueError:
        raise ValueError(f"{path}:{number}: unparsed value {value!r}")


class Worst:
    def __init__(self, name):
        self.name = name
        self.value = 0.0
        self.port = "-"
        self.count = 0

    def add(self, difference, port):
        self.count += 1
        if abs(difference) > abs(self.value):
            self.value = difference
            self.port = port

    def text(self):
        return f"{self.name} {self.value:+.2f} ps ({self.port}, {self.count} figures)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("--tolerance", type=float, default=3.0, help="ps")
    arguments = parser.parse_args()
    tolerance = arguments.tolerance

    try:
        netlist = read_rows(arguments.netlist)
        model = read_rows(arguments.model)
    except ValueError as error:
        print(f"block_model: FAIL {arguments.label}: {error}")
        return 1

    judged = {
        ("input", 0): Worst("input setup"),
        ("output", 0): Worst("output setup"),
        ("input", 1): Worst("input hold"),
        ("output", 1): Worst("output hold"),
        ("clock", 0): Worst("forwarded clock latest"),
        ("clock", 1): Worst("forwarded clock earliest"),
    }
    names = {0: "max", 1: "min"}
    problems = []
    unconstrained = 0
    for port in sorted(set(netlist) | set(model)):
        if port not in netlist or port not in model:
            problems.append(f"{port} is on one side only")
            continue
        kind = netlist[port][0]
        if model[port][0] != kind:
            problems.append(f"{port} is an {kind} in the netlist and an {model[port][0]} in the model")
            continue
        for index in (0, 1):
            reference = netlist[port][index + 1]
            value = model[port][index + 1]
            if reference is None and value is None:
                unconstrained += 1
                continue
            if reference is None:
                problems.append(f"{port} {names[index]}: the model times a path that the netlist does not")
                continue
            if value is None:
                problems.append(f"{port} {names[index]}: missing arc (netlist {reference:.2f} ps)")
                continue
            difference = value - reference
            judged[(kind, index)].add(difference, port)
            if abs(difference) > tolerance:
                problems.append(f"{port} {names[index]}: model {value:.2f} ps, netlist {reference:.2f} ps")

    for line in problems[:40]:
        print(f"block_model: {arguments.label}: {line}")
    if len(problems) > 40:
        print(f"block_model: {arguments.label}: ... {len(problems) - 40} more")
    compared = sum(worst.count for worst in judged.values())
    summary = (f"{arguments.label}: {compared} figures judged within {tolerance:.1f} ps, "
               f"{unconstrained} unconstrained; worst "
               + "; ".join(worst.text() for worst in judged.values()))
    if problems or compared == 0:
        print(f"block_model: FAIL {summary}; {len(problems)} problems")
        return 1
    print(f"block_model: PASS {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
