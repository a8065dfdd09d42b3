#!/usr/bin/env python3
# Windows covered by drc runs

import argparse
import collections
import glob
import hashlib
import math
import os
import re
import sys

import klayout.db as db

# The deck splits the die into windows of about 10 um. A window's layout holds
# every shape that touches it plus about 0.6 um, so the window is found from
# where most small shapes (cuts, pins, short wires) lie.
WINDOW_UM = 10.0
SMALL_UM = 0.1
MARGIN_UM = 0.65


class InputError(Exception):
    pass


def read_die(def_path):
    try:
        text = open(def_path).read(200000)
    except OSError as error:
        raise InputError(f"cannot read {def_path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    area = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not area:
        raise InputError(f"{def_path} has no UNITS or DIEAREA line")
    scale = float(units.group(1))
    x1, y1, x2, y2 = [int(value) / scale for value in area.groups()]
    return x1, y1, x2, y2


class Grid:
    def __init__(self, die):
        self.x, self.y, right, top = die
        self.columns = math.ceil((right - self.x) / WINDOW_UM - 1e-9)
        self.rows = math.ceil((top - self.y) / WINDOW_UM - 1e-9)
        self.width = (right - self.x) / self.columns
        self.height = (top - self.y) / self.rows

    def window(self, x, y):
        column = min(self.columns - 1, max(0, int((x - self.x) // self.width)))
        row = min(self.rows - 1, max(0, int((y - self.y) // self.height)))
        return row * self.columns + column

    def name(self, index):
        row, column = divmod(index, self.columns)
        return f"{index} (column {column}, row {row})"

    def box(self, index):
        row, column = divmod(index, self.columns)
        return (self.x + column * self.width, self.y + row * self.height,
                self.x + (column + 1) * self.width, self.y + (row + 1) * self.height)


# Place one window's layout on the grid by where its small shapes lie
def place(path, grid):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise InputError(f"cannot read {path}: {error}")
    top = layout.top_cell()
    if top is None:
        raise InputError(f"{path} holds no cell")
    centers = []
    limit = int(round(SMALL_UM / layout.dbu))
    for index in layout.layer_indexes():
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            box = iterator.shape().bbox().transformed(iterator.trans())
            if box.width() < limit and box.height() < limit:
                center = box.center()
                centers.append((center.x * layout.dbu, center.y * layout.dbu))
            iterator.next()
    if not centers:
        raise InputError(f"{path} has no small shape to place it by")

    # Count the shapes inside each candidate window and its margin
    counts = {}
    for window in {grid.window(x, y) for x, y in centers}:
        left, bottom, right, top_edge = grid.box(window)
        counts[window] = sum(1 for x, y in centers if left - MARGIN_UM <= x <= right + MARGIN_UM
                             and bottom - MARGIN_UM <= y <= top_edge + MARGIN_UM)
    ranked = sorted(counts.items(), key=lambda item: -item[1])
    window, count = ranked[0]
    share = count / len(centers)
    if len(ranked) > 1 and ranked[1][1] == count:
        raise InputError(f"{path} places equally well at {grid.name(window)} and {grid.name(ranked[1][0])}")
    if share < 0.9:
        raise InputError(f"{path} has no clear window: {grid.name(window)} holds only {share:.0%} of its small shapes")
    return window, share


# Read the judged markers of a run, if it wrote them
def within(box, x, y, margin):
    left, bottom, right, top = box
    return left - margin <= x <= right + margin and bottom - margin <= y <= top + margin


def read_markers(run):
    path = os.path.join(run, "drc", "violations.txt")
    markers = []
    if not os.path.isfile(path):
        raise InputError(f"missing {path}")
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 5:
            raise InputError(f"{path}:{number}: cannot read '{line.strip()[:80]}'")
        try:
            markers.append((words[0], [float(word) for word in words[1:]]))
        except ValueError:
            raise InputError(f"{path}:{number}: cannot read '{line.strip()[:80]}'")
    return markers


def layout_digest(def_path):
    try:
        return hashlib.sha256(open(def_path, "rb").read()).hexdigest()[:16]
    except OSError as error:
        raise InputError(f"cannot read {def_path}: {error}")


# Read the windows that earlier runs of the same layout covered
def read_covered(path, digest, total):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    layout = None
    windows = set()
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "layout" and len(words) == 2:
            layout = words[1]
        elif words[0] == "covered" and all(word.isdigit() and int(word) < total for word in words[1:]):
            windows.update(int(word) for word in words[1:])
        else:
            raise InputError(f"{path}:{number}: cannot read '{line.strip()[:80]}'")
    if layout != digest:
        raise InputError(f"{path} lists windows of layout {layout}, not of this one ({digest})")
    return windows


def main():
    parser = argparse.ArgumentParser(description="List the drc windows that runs covered, and their union")
    parser.add_argument("runs", nargs="+", help="--out folders of drc runs")
    parser.add_argument("--def", dest="def_path", required=True, help="the layout, for the die area")
    parser.add_argument("--rule", action="append", default=[], help="count markers of this rule in each window")
    parser.add_argument("--covered", help="windows that earlier runs of the same layout covered")
    parser.add_argument("--write-covered", help="write the union to this file, in the form that --covered reads")
    args = parser.parse_args()

    try:
        grid = Grid(read_die(args.def_path))
        print(f"drc_windows: die split into {grid.columns} x {grid.rows} = {grid.columns * grid.rows} windows "
              f"of {grid.width:.4f} x {grid.height:.4f} um")
        union = collections.defaultdict(list)
        digest = layout_digest(args.def_path)
        if args.covered:
            earlier = read_covered(args.covered, digest, grid.columns * grid.rows)
            for window in earlier:
                union[window].append(args.covered)
            print(f"drc_windows: {args.covered}: {len(earlier)} windows of earlier runs")
        for run in args.runs:
            paths = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")),
                           key=lambda path: int(re.findall(r"(\d+)\.gds$", path)[0]))
            if not paths:
                raise InputError(f"{run}/drc holds no window layout")
            covered = {}
            weakest = 1.0
            for path in paths:
                window, share = place(path, grid)
                if window in covered:
                    raise InputError(f"{path} and {covered[window]} both place at {grid.name(window)}")
                covered[window] = os.path.basename(path)
                weakest = min(weakest, share)
                union[window].append(run)
            markers = read_markers(run)
            counts = collections.Counter()
            for rule, box in markers:
                if args.rule and rule not in args.rule:
                    continue
                x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
                window = grid.window(x, y)
                if window not in covered:
                    # A window layout holds the shapes that cross its edge, up
                    # to the margin, so the deck can mark just outside it
                    near = [other for other in sorted(covered) if within(grid.box(other), x, y, MARGIN_UM)]
                    if not near:
                        raise InputError(f"{run}: a {rule} marker at {box[0]}, {box[1]} lies in {grid.name(window)}, "
                                         f"which no window layout of the run covers")
                    window = near[0]
                counts[window] += 1
            print(f"drc_windows: {run}: {len(covered)} windows (weakest vote {weakest:.0%}), "
                  f"{sum(counts.values())} markers{' of ' + ', '.join(args.rule) if args.rule else ''}")
            print(f"  windows: {' '.join(str(window) for window in sorted(covered))}")
            if counts:
                print(f"  markers: {' '.join(f'{window}:{count}' for window, count in sorted(counts.items()))}")
    except InputError as error:
        print(f"drc_windows: {error}")
        print("DRC WINDOWS FAIL")
        return 1

    total = grid.columns * grid.rows
    missing = [window for window in range(total) if window not in union]
    print(f"drc_windows: union {len(union)} of {total} windows")
    if args.write_covered:
        with open(args.write_covered, "w") as out:
            out.write("# Windows that drc runs covered, written by tests/drc/drc_windows.py\n")
            out.write(f"# runs: {' '.join(os.path.basename(run.rstrip('/')) for run in args.runs)}"
                      f"{' and ' + args.covered if args.covered else ''}\n")
            out.write(f"layout {digest}\n")
            out.write(f"covered {' '.join(str(window) for window in sorted(union))}\n")
    if missing:
        print(f"  not covered: {' '.join(str(window) for window in missing)}")
        print(f"DRC WINDOWS OPEN: {len(missing)} windows not covered")
        return 1
    print(f"DRC WINDOWS PASS: every window covered at least once")
    return 0


if __name__ == "__main__":
    sys.exit(main())
