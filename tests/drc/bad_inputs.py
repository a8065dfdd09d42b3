#!/usr/bin/env python3
# Bad copies of a drc run and its layout

import argparse
import glob
import hashlib
import json
import os
import shutil
import sys

import klayout.db as db

import bank_markers
import drc_windows


def read_markers(path, rule):
    markers = []
    for line in open(path):
        words = line.split()
        if len(words) == 5 and words[0] == rule:
            markers.append([float(word) for word in words[1:]])
    return markers


# Copy a DEF with one more net: an M4 wire one track beside the first marker's
# pin, outside the bank
def foreign_wire(def_path, out_path, marker, units, width, pitch):
    x = marker[0]
    y = (marker[1] + marker[3]) / 2 + pitch
    start, end = (x + 0.03, x + 1.0)
    if x < 0:
        raise SystemExit("bad_inputs: marker off the die")
    with open(def_path) as source, open(out_path, "w") as target:
        added = False
        for line in source:
            if not added and line.startswith("NETS "):
                count = int(line.split()[1])
                target.write(f"NETS {count + 1} ;\n")
                target.write(f"    - probe_foreign + ROUTED M4 ( {round(start * units)} {round(y * units)} ) "
                             f"( {round(end * units)} * ) ;\n")
                added = True
                continue
            target.write(line)
    if not added:
        raise SystemExit(f"bad_inputs: {def_path} has no NETS section")
    print(f"bad_inputs: {out_path}: net probe_foreign on M4 from ({start:.3f}, {y:.3f}) to ({end:.3f}, {y:.3f})")


# Copy a run as if it had judged another DEF
def judged_by(run, out_run, def_path):
    os.makedirs(os.path.join(out_run, "drc"), exist_ok=True)
    shutil.copy(os.path.join(run, "drc", "violations.txt"), os.path.join(out_run, "drc", "violations.txt"))
    report = json.load(open(os.path.join(run, "report.json")))
    digest = hashlib.sha256(open(def_path, "rb").read()).hexdigest()
    report["inputs"] = {name: value for name, value in report.get("inputs", {}).items() if not name.endswith(".def")}
    report["inputs"][def_path] = digest
    json.dump(report, open(os.path.join(out_run, "report.json"), "w"), indent=1)
    print(f"bad_inputs: {out_run}: the run's markers, judged on {def_path}")


# Copy a run with one marker moved by an offset
def moved_marker(run, out_run, rule, marker, dx, dy):
    os.makedirs(os.path.join(out_run, "drc"), exist_ok=True)
    shutil.copy(os.path.join(run, "report.json"), os.path.join(out_run, "report.json"))
    moved = 0
    with open(os.path.join(run, "drc", "violations.txt")) as source, \
            open(os.path.join(out_run, "drc", "violations.txt"), "w") as target:
        for line in source:
            words = line.split()
            if not moved and len(words) == 5 and words[0] == rule and [float(word) for word in words[1:]] == marker:
                values = [marker[0] + dx, marker[1] + dy, marker[2] + dx, marker[3] + dy]
                line = f"{rule} " + " ".join(f"{value:.4f}" for value in values) + "\n"
                moved += 1
            target.write(line)
    if not moved:
        raise SystemExit("bad_inputs: the marker to move is gone")
    print(f"bad_inputs: {out_run}: the {rule} marker at ({marker[0]}, {marker[1]}) moved by ({dx:.3f}, {dy:.3f}) um")


# Copy a run with one marker moved to the middle of a window that the run
# did not cover, far from every window that it did
def stray_marker(run, out_run, rule, marker, def_path):
    grid = drc_windows.Grid(drc_windows.read_die(def_path))
    paths = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
    covered = {drc_windows.place(path, grid)[0] for path in paths}
    free = [window for window in range(grid.columns * grid.rows) if window not in covered]
    if not free:
        raise SystemExit("bad_inputs: the run covers every window")
    left, bottom, right, top = grid.box(free[0])
    x, y = (left + right) / 2, (bottom + top) / 2
    os.makedirs(os.path.join(out_run, "drc"), exist_ok=True)
    for path in paths:
        target = os.path.join(out_run, "drc", os.path.basename(path))
        if not os.path.lexists(target):
            os.symlink(os.path.abspath(path), target)
    moved_marker(run, out_run, rule, marker, x - (marker[0] + marker[2]) / 2, y - (marker[1] + marker[3]) / 2)
    print(f"bad_inputs: {out_run}: the marker now lies in {grid.name(free[0])}, which the run did not cover")


# Copy a run with one marker line cut short
def garbled(run, out_run):
    os.makedirs(os.path.join(out_run, "drc"), exist_ok=True)
    shutil.copy(os.path.join(run, "report.json"), os.path.join(out_run, "report.json"))
    lines = open(os.path.join(run, "drc", "violations.txt")).readlines()
    lines.insert(len(lines) // 2, "M4.S.2 185.832 41.664 185.832\n")
    open(os.path.join(out_run, "drc", "violations.txt"), "w").writelines(lines)
    print(f"bad_inputs: {out_run}: one marker line cut short")


def main():
    parser = argparse.ArgumentParser(description="Write bad copies of a drc run and its layout")
    parser.add_argument("run")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--bank", action="append", default=["fakeram_256x64"])
    parser.add_argument("--rule", default="M4.S.2")
    args = parser.parse_args()

    report = json.load(open(os.path.join(args.run, "report.json")))
    if not any(item["name"] == f"rule/{args.rule}" for item in report["checks"]["drc"]["items"]):
        raise SystemExit(f"bad_inputs: {args.run} judges no rule/{args.rule}")
    markers = read_markers(os.path.join(args.run, "drc", "violations.txt"), args.rule)
    if not markers:
        raise SystemExit(f"bad_inputs: {args.run} has no {args.rule} marker")
    os.makedirs(args.out, exist_ok=True)

    # Take the first pair whose pin has an access wire, at its pin edge: the
    # larger x for a pin on the east side. A pin that the router reached
    # straight from above has none.
    layout = bank_markers.read_layout(args.def_path, args.lef)
    layers = bank_markers.metal_layers(layout, args.rule.split(".")[0])
    wires = []
    for index in range(0, len(markers), 2):
        first = max(markers[index:index + 2], key=lambda marker: marker[0])
        edge = db.DBox(first[0], first[1], first[2], first[3])
        wires = [shape for shape in bank_markers.shapes_near(layout, layers, edge, 0.001, set(args.bank))
                 if shape[1] == "top" and shape[2].startswith("wire ")]
        if wires:
            break
    if not wires:
        raise SystemExit("bad_inputs: no marker lies at a pin with an access wire")
    print(f"bad_inputs: marker pair {index // 2 + 1} of the run, at ({first[0]:.3f}, {first[1]:.3f}) um")
    bad_def = os.path.join(args.out, "foreign_wire.def")
    foreign_wire(args.def_path, bad_def, first, 1000, 0.024, 0.048)
    judged_by(args.run, os.path.join(args.out, "foreign_wire"), bad_def)

    # Move that pair onto the far end of the pin's access wire
    box = wires[0][0]
    far = box.right if abs(box.left - first[0]) < abs(box.right - first[0]) else box.left
    print(f"bad_inputs: {wires[0][2]} runs from {box.left:.3f} to {box.right:.3f} um")
    moved_marker(args.run, os.path.join(args.out, "moved_marker"), args.rule, first, far - first[0], 0.0)
    stray_marker(args.run, os.path.join(args.out, "stray_marker"), args.rule, first, args.def_path)
    garbled(args.run, os.path.join(args.out, "garbled"))
    os.makedirs(os.path.join(args.out, "no_report", "drc"), exist_ok=True)
    shutil.copy(os.path.join(args.run, "drc", "violations.txt"), os.path.join(args.out, "no_report", "drc"))
    print(f"bad_inputs: {args.out}/no_report: violations without a report")
    return 0


if __name__ == "__main__":
    sys.exit(main())
