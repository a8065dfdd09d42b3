#!/usr/bin/env python3
# Offset table writer

import argparse
import csv
import hashlib
import os
import sys

LABELS = {
    "bank_clock": "Bank clock pins",
    "lane_core_clock": "Lane clock pins, core_clk",
    "lane_tx_clock": "Lane clock pins, tx_clk",
    "intake_write": "Intake FIFO write side",
    "intake_read": "Intake FIFO read side",
    "port_flash": "Port registers, flash handshake",
    "port_dose": "Port registers, dose stream (intake entries)",
    "register_port_ctl": "Register port, ctl_clk side",
    "register_port_core": "Register port, core_clk side",
    "reset_sync_core": "Reset synchronizers and notices, core_clk",
    "reset_sync_rast": "Reset synchronizers and notices, rast_clk",
    "reset_sync_ctl": "Reset synchronizers and notices, ctl_clk",
    "tracker_loop": "Tracker loop registers",
    "pattern_write": "Pattern FIFO write side",
    "pattern_read": "Pattern FIFO read side",
    "port_pattern": "Port registers, pattern outputs",
    "port_input": "Port registers, inputs from the top",
    "port_output": "Port registers, profile and status outputs",
    "reset_sync_tx": "Reset synchronizers and notices, tx_clk",
    "reset_core": "Core reset register",
}
ESTIMATES = {"bank_clock"}


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()[:12]


def read_rows(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        raise ValueError(f"{path} holds no groups")
    for row in rows:
        if row["group"] not in LABELS:
            raise ValueError(f"{path}: unknown group {row['group']}")
        if row["offset"] != "none" and abs(float(row["offset"])) > 120.0:
            raise ValueError(f"{path}: {row['group']} has a scheduled offset beyond 120 ps")
    return rows


def level_table(rows):
    lines = [".. list-table::", "   :header-rows: 1", "   :widths: 26 10 7 10 8 8 8 33", "",
             "   * - Group", "     - Clock", "     - Pins", "     - Scheduled", "     - Mean (ps)",
             "     - Min (ps)", "     - Max (ps)", "     - Reason"]
    for row in rows:
        mark = " (estimate)" if row["group"] in ESTIMATES else ""
        offset = "none" if row["offset"] == "none" else f"{float(row['offset']):+.0f} ps"
        clock = row["clock"].replace("*", "0 to 3") if row["clock"].endswith("*") else row["clock"]
        lines += [f"   * - {LABELS[row['group']]}{mark}", f"     - ``{clock}``", f"     - {int(row['pins']):,}",
                  f"     - {offset}", f"     - {float(row['mean_ps']):.1f}", f"     - {float(row['min_ps']):.1f}",
                  f"     - {float(row['max_ps']):.1f}", f"     - {row['reason']}"]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", required=True, help="the lane's measured groups")
    parser.add_argument("--top", required=True, help="the top's measured groups")
    parser.add_argument("--lane-layout", required=True)
    parser.add_argument("--top-layout", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        lane = read_rows(args.lane)
        top = read_rows(args.top)
        sources = {name: tuple(digest(os.path.join(folder, f"final.{kind}")) for kind in ("odb", "def", "spef"))
                   for name, folder in (("lane", args.lane_layout), ("top", args.top_layout))}
    except (OSError, ValueError, KeyError) as error:
        print(f"offsets: {error}", file=sys.stderr)
        return 1

    scheduled = [row for row in lane + top if row["offset"] != "none"]
    lines = ["Clock offsets", "=============", ""]
    lines.append("Every ``core_clk`` sink of both levels is meant to arrive inside one window without "
                 "scheduled offsets (specification, section Clock trees and latency budget). This table "
                 "lists each endpoint group with its scheduled offset, the reason for it, and the clock "
                 "arrival measured at its clock pins. " + ("No group has a scheduled offset." if not scheduled
                 else f"{len(scheduled)} groups have a scheduled offset."))
    lines += ["", "An offset must stay within 120 ps. The script that measures the table fails on a larger one, "
              "and ``make offsets`` shows that once with a seeded offset of 150 ps."]
    lines += ["", "Measurement", "-----------", ""]
    lines.append("The arrivals are those of the rising clock edge at each register's or macro's clock pin, "
                 "at SS with the late derate of the functional constraints (1.05), on the final layout's "
                 "extracted wires with propagated clocks. The groups are found by their instance names. "
                 "The top is timed with each lane as its SS timing view, so its lane rows end at the lane "
                 "pins. The lane is timed alone, so its arrivals count from its own clock pins.")
    lines += ["", "This page is generated by ``tests/offsets/offsets.tcl``, run in the router, and "
              "``tests/offsets/format_offsets.py``, through ``make offsets``. Change those and run it again "
              "rather than editing the page."]
    lines += ["", f"The figures come from the final layouts in ``{args.top_layout}`` and ``{args.lane_layout}``, "
              "named here by the first digits of their SHA-256. The DEF is the file that the sign-off command "
              "reads, so its digest ties the table to a sign-off run."]
    lines += ["", ".. list-table::", "   :header-rows: 1", "", "   * - Level", "     - ``final.odb``",
              "     - ``final.def``", "     - ``final.spef``"]
    for name, level in (("top", "stb_top"), ("lane", "stb_lane")):
        lines += [f"   * - ``{level}``"] + [f"     - ``{value}``" for value in sources[name]]
    lines += ["", "The banks have a typical timing view only, which also gives their clock pin's load, so "
              "the bank row is an estimate."]
    lines += ["", "Top", "---", ""] + level_table(top)
    lines += ["", "Lane", "----", ""] + level_table(lane)
    lines += ["", "The pattern ports of the top are driven from inside the lanes, so their registers are "
              "the lane's pattern output row. The dose stream enters the intake entries directly, so "
              "those entries are both the dose port registers and most of the intake write side."]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"offsets: wrote {args.out} with {len(top)} top and {len(lane)} lane groups")
    return 0


if __name__ == "__main__":
    sys.exit(main())
