#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hold_classes.py    Hold endpoints and repair cells by cause
# ----------------------------------------------------------------------------

import argparse
import csv
import re
import sys
from collections import defaultdict

SRAM_MASTERS = re.compile(r"^fake(ram|regfile)_")
SYNCHRONIZER = re.compile(r"(^|\.)(u_\w*sync\w*|u_enable_[ab]|u_sync\w*)\.")
OBSERVATION  = re.compile(r"^u_spine\.u_obs_fifo\.u_capture\.")

# Order of the classes in the table, first match wins
CLASSES = ("SRAM input", "lane input", "lane output", "output port", "input port",
           "scan hop", "synchronizer", "observation capture", "clock crossing", "data path")


def classify(row, lane_master):
    end, end_cell = row["endpoint"], row["endpoint_cell"]
    start, start_cell = row["startpoint"], row["startpoint_cell"]
    if SRAM_MASTERS.match(end_cell):
        return "SRAM input"
    if end_cell == lane_master:
        return "lane input"
    if start_cell == lane_master:
        return "lane output"
    if end_cell == "port":
        return "output port"
    if start_cell == "port":
        return "input port"
    if end.endswith("/SI"):
        return "scan hop"
    if SYNCHRONIZER.search(end):
        return "synchronizer"
    if OBSERVATION.match(end):
        return "observation capture"
    if row["launch"] != row["capture"]:
        return "clock crossing"
    return "data path"


def read_csv(path, header):
    try:
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle)
            if reader.fieldnames != header:
                raise ValueError(f"{path}: header {reader.fieldnames}, expected {header}")
            return list(reader)
    except OSError as error:
        raise ValueError(f"{path}: {error.strerror}")


def parse_slack(value, path):
    if value == "none":
        return None
    try:
        return float(value)
    except ValueError:
        raise ValueError(f"{path}: unparsed slack {value!r}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="endpoints under the margin before the session")
    parser.add_argument("--after", required=True, help="cells added by the session")
    parser.add_argument("--slack", required=True, help="slack of the same endpoints after the session")
    parser.add_argument("--session", required=True)
    parser.add_argument("--lane-master", default="dpd_lane")
    parser.add_argument("--endpoints", help="CSV of every endpoint with its class")
    arguments = parser.parse_args()

    before = read_csv(arguments.before, ["endpoint", "endpoint_cell", "startpoint", "startpoint_cell",
                                         "launch", "capture", "slack"])
    added = read_csv(arguments.after, ["cell", "master", "area", "endpoints"])
    after = {row["endpoint"]: parse_slack(row["slack"], arguments.slack)
             for row in read_csv(arguments.slack, ["endpoint", "slack"])}

    classes = {}
    slack = {}
    for row in before:
        classes[row["endpoint"]] = classify(row, arguments.lane_master)
        slack[row["endpoint"]] = parse_slack(row["slack"], arguments.before)
        if row["endpoint"] not in after:
            raise ValueError(f"{arguments.slack}: no slack after the session for {row['endpoint']}")

    # A cell that feeds several listed endpoints is shared among them, and
    # one that feeds none of them (a setup or slew repair) is counted apart.
    cells = defaultdict(float)
    area = defaultdict(float)
    masters = defaultdict(lambda: defaultdict(float))
    for row in added:
        # The database escapes brackets in instance names, the timer does not.
        fed = [name.replace("\\", "") for name in row["endpoints"].split(";")]
        fed = [name for name in fed if name in classes]
        if not fed:
            cells["not under the margin"] += 1
            area["not under the margin"] += float(row["area"])
            masters["not under the margin"][row["master"]] += 1
            continue
        for name in fed:
            share = 1.0 / len(fed)
            cells[classes[name]] += share
            area[classes[name]] += share * float(row["area"])
            masters[classes[name]][row["master"]] += share

    print(f"{arguments.session}: {len(before)} endpoints under the margin, {len(added)} cells added")
    print(f"{'class':22s} {'endpoints':>9s} {'worst before':>12s} {'worst after':>11s} {'cells':>8s} {'area um2':>9s}  main cells")
    for name in CLASSES + ("not under the margin",):
        members = [end for end, group in classes.items() if group == name]
        if not members and not cells[name]:
            continue
        worst = min((slack[end] for end in members if slack[end] is not None), default=None)
        worst_after = min((after[end] for end in members if after[end] is not None), default=None)
        top = sorted(masters[name].items(), key=lambda item: -item[1])[:2]
        print(f"{name:22s} {len(members):9d} {fmt(worst):>12s} {fmt(worst_after):>11s} {cells[name]:8.1f} {area[name]:9.2f}  "
              + ", ".join(f"{master} {count:.0f}" for master, count in top))

    if arguments.endpoints:
        with open(arguments.endpoints, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["session", "endpoint", "class", "slack_before", "slack_after"])
            for row in before:
                writer.writerow([arguments.session, row["endpoint"], classes[row["endpoint"]],
                                 row["slack"], fmt(after[row["endpoint"]])])


def fmt(value):
    return "none" if value is None else f"{value:.1f}"


if __name__ == "__main__":
    try:
        main()
    except ValueError as error:
        print(f"hold_classes: {error}", file=sys.stderr)
        sys.exit(1)
