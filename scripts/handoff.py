# ----------------------------------------------------------------------------
# handoff.py    Hand-off views of both levels with their manifest
# ----------------------------------------------------------------------------

import argparse
import hashlib
import os
import shutil
import subprocess
import sys

MODES = ("rate_a", "rate_b", "shift")
CORNERS = ("SS", "TT", "FF")
HEAD_BYTES = 65536

# Sources, relative to the project root
SOURCES = {
    "dpd_lane": {
        "gds": "build/dpd_lane/6_final.gds",
        "lef": "build/dpd_lane/views/dpd_lane.lef",
        "lib": "build/dpd_lane/views/dpd_lane_{mode}_{corner}.lib",
        "netlist": "build/dpd_lane/6_final.v",
        "spef": "build/dpd_lane/6_final.spef",
        "sdc": "flow/dpd_lane/{mode}.sdc",
    },
    "fulmar_dpd": {
        "gds": "build/fulmar_dpd/handoff/fulmar_dpd.gds",
        "lef": "build/fulmar_dpd/handoff/fulmar_dpd.lef",
        "lib": "build/fulmar_dpd/handoff/fulmar_dpd_{mode}_{corner}.lib",
        "netlist": "build/fulmar_dpd/handoff/fulmar_dpd.v",
        "spef": "build/fulmar_dpd/handoff/fulmar_dpd.spef",
        "sdc": "build/fulmar_dpd/handoff/{mode}.sdc",
    },
}

# The top's timing models include the SRAMs, which have a typical view only.
ESTIMATED_VIEWS = {("fulmar_dpd", "lib")}

NOTES = {
    "estimate": "timing rests on the typical-only SRAM Liberty (fakeregfile, fakeram) under a 10% derate",
    "one-rc": "the kit has one extraction rule set, so the SS, TT and FF SPEF of a level are one extraction",
    "empty-sram": "the SRAMs are abstracts without layout, so their GDS cells are empty",
    "signoff-sdc": "sources /opt/signoff/sdc.tcl, whose at_mean_arrival sets the port reference pin",
}


class View:
    def __init__(self, level, kind, mode, corner, source, name, signature, notes):
        self.level = level
        self.kind = kind
        self.mode = mode
        self.corner = corner
        self.source = source
        self.name = name
        self.signature = signature
        self.notes = notes
        self.size = 0
        self.digest = ""


def expected_views():
    views = []
    for level, sources in SOURCES.items():
        gds_notes = ["empty-sram"] if level == "fulmar_dpd" else []
        views.append(View(level, "gds", "-", "-", sources["gds"], f"{level}.gds",
                          ("prefix", b"\x00\x06\x00\x02"), gds_notes))
        views.append(View(level, "lef", "-", "-", sources["lef"], f"{level}.lef",
                          ("contains", f"MACRO {level}\n".encode()), []))

        for mode in MODES:
            for corner in CORNERS:
                library = f"{level}_{mode}_{corner}"
                notes = ["estimate"] if (level, "lib") in ESTIMATED_VIEWS else []
                views.append(View(level, "lib", mode, corner,
                                  sources["lib"].format(mode=mode, corner=corner), f"{library}.lib",
                                  ("contains", f"library ({library})".encode()), notes))

        views.append(View(level, "netlist", "-", "-", sources["netlist"], f"{level}.v",
                          ("contains", f"module {level} (".encode()), []))

        for corner in CORNERS:
            views.append(View(level, "spef", "-", corner, sources["spef"], f"{level}_{corner}.spef",
                              ("contains", f'*DESIGN "{level}"'.encode()), ["one-rc"]))

        for mode in MODES:
            views.append(View(level, "sdc", mode, "-", sources["sdc"].format(mode=mode),
                              f"{level}_{mode}.sdc", ("contains", b"create_clock"), []))
    return views


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_source(root, view):
    path = os.path.join(root, view.source)
    if not os.path.isfile(path):
        return f"missing {view.source}"
    if os.path.getsize(path) == 0:
        return f"empty {view.source}"

    with open(path, "rb") as handle:
        head = handle.read(HEAD_BYTES)
    rule, pattern = view.signature
    found = head.startswith(pattern) if rule == "prefix" else pattern in head
    if not found:
        text = pattern.decode(errors="replace").strip() if rule == "contains" else "the GDS header"
        return f"wrong content {view.source} (no {text})"

    if view.kind == "sdc" and b"source /opt/signoff/sdc.tcl" in head:
        view.notes.append("signoff-sdc")
    return None


# The SPEF of one extraction serves every corner only while the kit's rules
# hold a single model. A kit with more must be extracted per corner.
def check_rc_rules():
    rules = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/rcx_patterns.rules")
    if not os.path.isfile(rules):
        return f"missing {rules}"
    with open(rules) as handle:
        models = sum(1 for line in handle if line.startswith("DensityModel"))
    if models != 1:
        return f"{rules} holds {models} RC models, so one SPEF can't stand for every corner"
    return None


# ----------------------------------------------------------------------------
# Repository state
# ----------------------------------------------------------------------------

def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"handoff: git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


def repository_state():
    commit = git("rev-parse", "HEAD").strip()
    lines = [line for line in git("status", "--porcelain").splitlines() if line]
    untracked = sum(1 for line in lines if line.startswith("??"))
    changed = len(lines) - untracked
    if not lines:
        return commit, "clean"
    return commit, f"not clean, {changed} changed and {untracked} untracked files"


# ----------------------------------------------------------------------------
# Copy and manifest
# ----------------------------------------------------------------------------

def copy_view(root, view, folder):
    target = os.path.join(folder, view.level, view.name)
    os.makedirs(os.path.dirname(target), exist_ok=True)
    digest = hashlib.sha256()
    with open(os.path.join(root, view.source), "rb") as source, open(target, "wb") as output:
        while True:
            block = source.read(1 << 20)
            if not block:
                break
            digest.update(block)
            output.write(block)
    view.size = os.path.getsize(target)
    view.digest = digest.hexdigest()


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    return ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]


def write_manifest(folder, views, run, commit, tree):
    rows = [("level", "view", "mode", "corner", "bytes", "sha256", "file", "source", "notes")]
    for view in views:
        rows.append((view.level, view.kind, view.mode, view.corner, str(view.size), view.digest,
                     f"{view.level}/{view.name}", view.source, ",".join(view.notes) or "-"))

    counts = {level: sum(1 for view in views if view.level == level) for level in SOURCES}
    estimates = sum(1 for view in views if "estimate" in view.notes)
    summary = ", ".join(f"{level} {count} files" for level, count in counts.items())
    used_notes = [note for note in NOTES if any(note in view.notes for view in views)]

    lines = ["Fulmar-DPD hand-off views", ""]
    lines += table([("run", run), ("commit", commit), ("tree", tree)])
    lines += [""] + table(rows) + [""]
    lines.append(f"summary  {summary}, {len(views)} in all, {estimates} estimates")
    lines += ["", "Notes"]
    lines += table([(note, NOTES[note]) for note in used_notes])

    with open(os.path.join(folder, "manifest.txt"), "w") as output:
        output.write("\n".join(lines) + "\n")
    with open(os.path.join(folder, "SHA256SUMS"), "w") as output:
        for view in views:
            output.write(f"{view.digest}  {view.level}/{view.name}\n")
    return summary, estimates


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Collect the hand-off views of dpd_lane and fulmar_dpd.")
    parser.add_argument("--root", default=".", help="folder that the source paths are read under")
    parser.add_argument("--out", default="build/handoff", help="hand-off folder, replaced on every run")
    parser.add_argument("--run", default="", help="run that made the views (default: the commit)")
    parser.add_argument("--list", action="store_true", help="print the source paths and stop")
    arguments = parser.parse_args()

    views = expected_views()
    if arguments.list:
        print("\n".join(dict.fromkeys(view.source for view in views)))
        return 0

    # A failed collection leaves no folder behind, so that stale views are
    # never taken for the current ones.
    shutil.rmtree(arguments.out, ignore_errors=True)

    errors = [check_source(arguments.root, view) for view in views] + [check_rc_rules()]
    errors = [error for error in errors if error]
    if errors:
        for error in errors:
            print(f"handoff: {error}")
        print(f"handoff: FAIL, {len(errors)} problems, nothing collected")
        return 1

    commit, tree = repository_state()
    run = arguments.run or commit[:7]

    staging = arguments.out.rstrip("/") + ".partial"
    shutil.rmtree(staging, ignore_errors=True)
    for view in views:
        copy_view(arguments.root, view, staging)
    summary, estimates = write_manifest(staging, views, run, commit, tree)
    os.rename(staging, arguments.out)

    print(f"handoff: run {run}, commit {commit[:7]} ({tree})")
    print(f"handoff: PASS, {summary}, {estimates} estimates, in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
