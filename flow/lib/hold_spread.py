#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hold_spread.py    Hold slack of a stage against the routed block
# ----------------------------------------------------------------------------

import argparse
import csv
import sys

HEADER = ["endpoint", "endpoint_cell", "startpoint", "startpoint_cell", "launch", "capture", "slack"]


def read_slacks(path):
    try:
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle)
            if reader.fieldnames != HEADER:
                raise ValueError(f"{path}: header {reader.fieldnames}")
            rows = {}
            for row in reader:
                try:
                    rows[row["endpoint"]] = float(row["slack"])
                except ValueError:
                    raise ValueError(f"{path}: unparsed slack {row['slack']!r}")
            return rows
    except OSError as error:
        raise ValueError(f"{path}: {error.strerror}")


def read_touched(paths):
    touched = set()
    for path in paths:
        try:
            with open(path, newline="") as handle:
                reader = csv.DictReader(handle)
                if reader.fieldnames != ["cell", "master", "area", "endpoints"]:
                    raise ValueError(f"{path}: header {reader.fieldnames}")
                for row in reader:
                    touched.update(name.replace("\\", "") for name in row["endpoints"].split(";") if name)
        except OSError as error:
            raise ValueError(f"{path}: {error.strerror}")
    return touched


def quantile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", required=True, help="endpoint slacks at the stage")
    parser.add_argument("--routed", required=True, help="endpoint slacks on the routed block")
    parser.add_argument("--touched", nargs="*", default=[], help="cells added after the stage, with their endpoints")
    parser.add_argument("--window", type=float, default=30.0, help="stage slacks up to this value (ps) are compared")
    parser.add_argument("--name", required=True)
    arguments = parser.parse_args()

    stage = read_slacks(arguments.stage)
    routed = read_slacks(arguments.routed)
    touched = read_touched(arguments.touched)

    # Only endpoints that later sessions left alone and that both lists hold
    # are compared. An endpoint missing from the routed list lies above its
    # window, so it did not get worse beyond it.
    shared = [end for end in stage if stage[end] <= arguments.window and end in routed and end not in touched]
    if not shared:
        raise ValueError("no endpoint in both lists")
    losses = [stage[end] - routed[end] for end in shared]
    worst = max(shared, key=lambda end: stage[end] - routed[end])
    print(f"{arguments.name}: {len(shared)} endpoints compared ({len(touched)} touched later left out)")
    print(f"  loss stage to routed (ps): mean {sum(losses) / len(losses):.1f}, "
          f"median {quantile(losses, 0.5):.1f}, 99% {quantile(losses, 0.99):.1f}, "
          f"99.9% {quantile(losses, 0.999):.1f}, max {max(losses):.1f}")
    print(f"  worst: {worst} {stage[worst]:.1f} -> {routed[worst]:.1f}")


if __name__ == "__main__":
    try:
        main()
    except ValueError as error:
        print(f"hold_spread: {error}", file=sys.stderr)
        sys.exit(1)
