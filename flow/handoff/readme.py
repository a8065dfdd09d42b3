#!/usr/bin/env python3
# Handoff folder description

import argparse
import hashlib
import os
import re
import sys

CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]
BANK_CLOCKS = {"core_clk"}


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()[:12]


# Return each clock pin's clock tree path, min and max, at the table's first slew
def clock_tree_paths(path):
    with open(path) as handle:
        text = handle.read()
    paths = {}
    for pin in re.finditer(r'pin\("([^"]+)"\) \{\s*direction : input;\s*clock : true;(.*?)\n    \}', text, re.S):
        found = {}
        for kind, values in re.findall(r"timing_type : (min|max)_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\(\"([^\"]+)\"", pin.group(2)):
            found[kind] = float(values.split(",")[0])
        if len(found) == 2:
            paths[pin.group(1)] = (found["min"], found["max"])
    return paths


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["stb_lane", "stb_top"])
    parser.add_argument("--folder", required=True)
    parser.add_argument("--layout", required=True)
    args = parser.parse_args()
    level = args.level
    folder = args.folder
    top = level == "stb_top"

    files = [(f"{level}.gds", "GDS", "merged with the lanes and the banks" if top else "the lane's cells streamed in"),
             (f"{level}.lef", "abstract", "written by this handoff at SS" if top else "the lane's own views stage")]
    for corner in CORNERS:
        files.append((f"{level}_{corner}.lib", f"Liberty, {corner}",
                      "written by this handoff" if top else "the lane's own views stage"))
    files.append((f"{level}.v", "netlist", "the final layout"))
    files.append((f"{level}.spef", "parasitics", "the final layout's extraction"))
    for mode in MODES:
        files.append((f"{level}.{mode}.sdc", f"constraints, {mode}", "written by this handoff at SS"))
    missing = [name for name, _, _ in files if not os.path.isfile(os.path.join(folder, name))]
    if missing:
        print(f"readme: missing {', '.join(missing)}", file=sys.stderr)
        return 1

    odb = os.path.join(args.layout, "final.odb")
    source = digest(odb) if os.path.isfile(odb) else "not found"
    rows = [(f"``{name}``", view, origin, f"{os.path.getsize(os.path.join(folder, name)) / 1e6:.1f} MB")
            for name, view, origin in files]

    lines = [f"{level} handoff", "=" * (len(level) + 8), ""]
    lines.append(f"These views were made from the final layout in ``{args.layout}`` (``final.odb`` "
                 f"with SHA-256 ``{source}...``) by ``make handoff``. They are built and never committed.")
    lines += ["", table(["File", "View", "From", "Size"], rows), ""]

    lines += ["Timing views", "------------", ""]
    lines.append("Each corner's Liberty view was written in a router session that loaded that corner alone, "
                 "from the functional constraints without their ``set_driving_cell`` lines, on the extracted "
                 "wires. The derates are taken off the arcs, so you apply your own on-chip variation to them.")
    if top:
        lines += ["", "The ``fakeram_256x64`` banks have a typical timing view only, which every corner reuses. "
                  "The top was closed with a 10% derate on them, and the model keeps the part of it beyond "
                  "the chip's 5% (late 1.10/1.05, early 0.90/0.95). Every figure of these views that passes "
                  "a bank, the clock tree of ``core_clk`` included, is therefore an estimate. The model leaves "
                  "out path exceptions with ``-through`` or ``-to``, so it can be tighter than the block."]
    lines += ["", "Clock tree paths from each clock pin at the lowest input slew, rising edge (ps):", ""]
    paths = {corner: clock_tree_paths(os.path.join(folder, f"{level}_{corner}.lib")) for corner in CORNERS}
    clocks = sorted(set().union(*[set(found) for found in paths.values()]))
    rows = []
    for clock in clocks:
        cells = []
        for corner in CORNERS:
            low, high = paths[corner].get(clock, (float("nan"), float("nan")))
            cells.append(f"{low:.1f} to {high:.1f}")
        mark = " (estimate)" if top and clock in BANK_CLOCKS else ""
        rows.append([f"``{clock}``{mark}"] + cells)
    if not rows:
        print("readme: no clock tree paths in the Liberty views", file=sys.stderr)
        return 1
    lines += [table(["Clock pin"] + CORNERS, rows), ""]

    lines += ["Parasitics", "----------", ""]
    lines.append(f"``{level}.spef`` is the final layout's extraction with the kit's rules, which hold one "
                 "process corner. It serves SS, TT and FF alike, as the sign-off's extraction does.")
    lines += ["", "Constraints", "-----------", ""]
    lines.append("The two mode files are the project's constraints as the router reads them on the final "
                 "layout at SS, written out whole. The port budgets count from the clock pin of the register "
                 "nearest the mean arrival, which each file names as ``-reference_pin``. The files keep their "
                 "driving cells and loads.")
    with open(os.path.join(folder, "README.rst"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"readme: wrote {os.path.join(folder, 'README.rst')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
