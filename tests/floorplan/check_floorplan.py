#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import glob
import os
import re
import sys

TOP_UTILIZATION_TARGET = 52.0
LANE_UTILIZATION_TARGET = 58.0
UTILIZATION_TOLERANCE = 2.0
ASPECT_RANGE = (4.5, 5.5)
CHANNEL_LIMIT_UM = 12.0
BANK_MASTER = "fakeram_256x64"
LANE_MASTER = "stb_lane"
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

LEVELS = {
    "top": {
        "signal_layers": ("M1", "M7"),
        "supply_layers": ["M8", "M9"],
        "chains": 16,
        "south": r"dose_.*|flash_.*|reg_.*|core_clk|rast_clk|ctl_clk|.*_rst_n|scan_.*",
        "north": r"pat[0-3]_.*|tx_clk\[[0-3]\]|tx_rst_n\[[0-3]\]",
    },
    "lane": {
        "signal_layers": ("M1", "M5"),
        "supply_layers": ["M6"],
        "chains": 3,
        "south": r"pb_.*|cfg_orders.*|prof_.*|lane_status|core_clk|core_rst_n|scan_.*",
        "north": r"pat_.*|tx_clk|tx_rst_n",
    },
}


class Report:
    def __init__(self, pending):
        self.failures = 0
        self.open = 0
        self.pending = pending

    # A miss whose key stands in the pending list is open, any other fails
    def result(self, name, passed, detail, key=None):
        if passed:
            status = "PASS"
        elif key in self.pending:
            status = "OPEN"
            detail = f"{detail}; listed as {key}"
            self.open += 1
        else:
            status = "FAIL"
            self.failures += 1
        print(f"{status} {name}: {detail}", flush=True)


# Read the project's own rows of the pending list, whose keys have no colon
def read_pending(path):
    keys = set()
    if not path or not os.path.exists(path):
        return keys
    with open(path) as rows:
        for line in rows:
            words = line.split()
            if words and not words[0].startswith("#") and ":" not in words[0]:
                keys.add(words[0])
    return keys


# Read the sizes, classes and pins of every LEF macro
def read_lef(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"class": "", "size": (0.0, 0.0), "pins": {}}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS":
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = {"direction": "", "use": "SIGNAL", "rects": []}
                    macro["pins"][words[1]] = pin
                elif words[0] == "DIRECTION" and pin is not None:
                    pin["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    pin["use"] = words[1]
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and pin is not None:
                    pin["rects"].append((layer, *map(float, words[1:5])))
                elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
                    pin = None
                elif words[0] == "OBS":
                    pin = None
    return macros


# Split a DEF section into its statements
def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|SPECIALNETS|NETS) \d+ ;(.*?)^END \1", text, re.M | re.S):
        found[match.group(1)] = [statement.split() for statement in match.group(2).split(";") if statement.strip()]
    return found


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"units": 1000.0, "die": None, "rows": [], "components": {}, "pins": {}, "supply_layers": set(), "nets": {}}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        raise ValueError("no UNITS or DIEAREA")
    scale = float(units.group(1))
    design["units"] = scale
    design["die"] = tuple(int(value) / scale for value in die.groups())
    for row in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        x, y, count, step = (int(value) for value in row.groups())
        design["rows"].append((x / scale, y / scale, (x + count * step) / scale))
    found = sections(text)
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in found:
            raise ValueError(f"no {name} section")
    for words in found["COMPONENTS"]:
        place = next((index for index, word in enumerate(words) if word in ("PLACED", "FIXED", "FIRM", "COVER")), None)
        location = None
        if place is not None:
            location = (int(words[place + 2]) / scale, int(words[place + 3]) / scale, words[place + 5])
        design["components"][words[1]] = {"master": words[2], "location": location}
    for words in found["PINS"]:
        pin = {"layer": None, "box": None, "location": None, "net": None, "direction": None}
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = words[index + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "LAYER":
                pin["layer"] = words[index + 1]
                pin["box"] = tuple(int(words[index + offset]) / scale for offset in (3, 4, 7, 8))
            elif word in ("PLACED", "FIXED", "FIRM", "COVER"):
                pin["location"] = (int(words[index + 2]) / scale, int(words[index + 3]) / scale, words[index + 5])
        design["pins"][words[1]] = pin
    for words in found.get("SPECIALNETS", []):
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED") and index + 1 < len(words) and words[index + 1] in LAYERS:
                design["supply_layers"].add(words[index + 1])
    for words in found["NETS"]:
        # The terminals come before the first property; the routed wiring of a
        # final layout follows it, with points that look like terminals
        end = words.index("+") if "+" in words else len(words)
        terminals = re.findall(r"\( (\S+) (\S+) \)", " ".join(words[2:end]))
        design["nets"][words[1]] = terminals
    return design


# Map a point of a macro onto the die for a DEF orientation
def transform(x, y, width, height, origin_x, origin_y, orientation):
    mapped = {
        "N": (x, y),
        "S": (width - x, height - y),
        "W": (height - y, x),
        "E": (y, width - x),
        "FN": (width - x, y),
        "FS": (x, height - y),
        "FW": (y, x),
        "FE": (height - y, width - x),
    }[orientation]
    return origin_x + mapped[0], origin_y + mapped[1]


def placed_box(component, macros):
    width, height = macros[component["master"]]["size"]
    x, y, orientation = component["location"]
    if orientation in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def layer_range(first, last):
    return LAYERS[LAYERS.index(first):LAYERS.index(last) + 1]


# Read the layer settings of a level's flow scripts
def read_flow_settings(flow_dir):
    settings = {"signal": None, "pdn_layers": set(), "variables": {}}
    scripts = sorted(glob.glob(os.path.join(flow_dir, "*.tcl")))
    if not scripts:
        raise ValueError(f"no flow scripts in {flow_dir}")
    variables = {}
    for script in scripts:
        with open(script) as handle:
            for line in handle:
                assignment = re.match(r"\s*set (\w+) (\S+)\s*$", line)
                if assignment:
                    variables[assignment.group(1)] = assignment.group(2)
                routing = re.search(r"set_routing_layers .*-signal (\S+)", line)
                if routing:
                    value = routing.group(1)
                    if value.startswith("$"):
                        value = variables.get(value[1:], value)
                    settings["signal"] = value
                stripe = re.search(r"add_pdn_stripe .*-layer \{?(\w+)\}?", line)
                if stripe:
                    settings["pdn_layers"].add(stripe.group(1))
    settings["variables"] = variables
    return settings


# Measure the utilization of a level as its limit counts it
def utilization(level, design, macros):
    die = design["die"]
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    cells = banks = lanes = 0.0
    unknown = set()
    for component in design["components"].values():
        master = macros.get(component["master"])
        if master is None:
            unknown.add(component["master"])
            continue

        # Count a lane flop at its scan twin's size, as the lane sizes its core
        if level == "lane":
            twin = re.fullmatch(r"DFFHQNx(\d)_ASAP7_75t_(R|L|SL)", component["master"])
            if twin:
                master = macros.get(f"SDFHx{twin.group(1)}_ASAP7_75t_{twin.group(2)}", master)
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("CORE"):
            cells += area
        elif component["master"] == BANK_MASTER:
            banks += area
        elif component["master"] == LANE_MASTER:
            lanes += area
    if unknown:
        raise ValueError(f"no LEF for {', '.join(sorted(unknown))}")
    if level == "top":
        free = die_area - lanes
        return 100.0 * (cells + banks) / free, f"cells {cells:.1f} um2 and SRAMs {banks:.1f} um2 over {free:.1f} um2"
    rows = design["rows"]
    if not rows:
        raise ValueError("no rows")
    core = (max(row[2] for row in rows) - min(row[0] for row in rows)) * \
        (max(row[1] for row in rows) + 0.27 - min(row[1] for row in rows))
    return 100.0 * cells / core, f"cells {cells:.1f} um2 with scan twins over a core of {core:.1f} um2"


# Hold the start of each level to its planned utilization
def check_utilization(report, level, design, start, macros):
    key = f"{level}_utilization"
    if start is None:
        report.result("utilization", False, "no floorplan DEF to read the start from")
        return
    try:
        placed, _ = utilization(level, design, macros)
        first, first_detail = utilization(level, start, macros)
    except ValueError as error:
        report.result("utilization", False, str(error))
        return
    target = TOP_UTILIZATION_TARGET if level == "top" else LANE_UTILIZATION_TARGET
    passed = abs(first - target) <= UTILIZATION_TOLERANCE
    report.result("utilization", passed,
                  f"at the start {first_detail} is {first:.1f}% (target {target:.0f}% +- "
                  f"{UTILIZATION_TOLERANCE:.0f} points), placed {placed:.1f}%", key)


# Hold the die near 5:1
def check_aspect(report, design):
    die = design["die"]
    width = die[2] - die[0]
    height = die[3] - die[1]
    aspect = width / height
    report.result("aspect ratio", ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1],
                  f"die {width:.3f} x {height:.3f} um is {aspect:.2f}:1 (range {ASPECT_RANGE[0]} to {ASPECT_RANGE[1]})")


def check_macros(report, design, macros, halo):
    banks = {name: component for name, component in design["components"].items() if component["master"] == BANK_MASTER}
    lanes = {name: component for name, component in design["components"].items() if component["master"] == LANE_MASTER}
    unplaced = [name for name, component in list(banks.items()) + list(lanes.items()) if component["location"] is None]
    if len(banks) != 8 or len(lanes) != 4 or unplaced:
        report.result("macros", False, f"{len(banks)} banks and {len(lanes)} lanes, unplaced {unplaced}")
        return None
    report.result("macros", True, "8 banks and 4 lanes placed")

    # Find the side that each bank's signal pins face on the die
    bank_boxes = {}
    pin_sides = {}
    for name, component in banks.items():
        master = macros[BANK_MASTER]
        width, height = master["size"]
        box = placed_box(component, macros)
        bank_boxes[name] = box
        x, y, orientation = component["location"]
        sides = set()
        for pin in master["pins"].values():
            if pin["use"] != "SIGNAL":
                continue
            for _, x0, y0, x1, y1 in pin["rects"]:
                corners = [transform(px, py, width, height, x, y, orientation) for px, py in ((x0, y0), (x1, y1))]
                xs = [point[0] for point in corners]
                ys = [point[1] for point in corners]
                touching = {side for side, edge, values in (("west", box[0], xs), ("east", box[2], xs),
                                                             ("south", box[1], ys), ("north", box[3], ys))
                            if any(abs(value - edge) < 0.001 for value in values)}
                sides.add("/".join(sorted(touching)) or "inside")
        pin_sides[name] = sides

    # Hold each pair as drawn and mirrored, pins facing away from its center
    wrong = []
    for name, component in banks.items():
        box = bank_boxes[name]
        center = (box[0] + box[2]) / 2
        partner = min((other for other in banks if other != name),
                      key=lambda other: abs((bank_boxes[other][0] + bank_boxes[other][2]) / 2 - center))
        pair_center = (min(box[0], bank_boxes[partner][0]) + max(box[2], bank_boxes[partner][2])) / 2
        away = "west" if center < pair_center else "east"
        orientation = component["location"][2]
        expected = "N" if away == "west" else "FN"
        if orientation != expected or pin_sides[name] != {away}:
            wrong.append(f"{name} {orientation} pins {'/'.join(sorted(pin_sides[name]))} (wants {expected}, pins {away})")
    report.result("bank orientation", not wrong,
                  "west banks R0 with pins west, east banks MY with pins east" if not wrong
                  else f"{len(wrong)} banks wrong, first {wrong[0]}")

    # Hold the banks flush with the south core edge
    core_bottom = min(row[1] for row in design["rows"]) if design["rows"] else None
    if core_bottom is None:
        report.result("bank strip", False, "no rows")
    else:
        lowest = max(box[1] for box in bank_boxes.values())
        report.result("bank strip", lowest - core_bottom <= 0.1 + 1e-9,
                      f"banks at most {lowest - core_bottom:.3f} um above the south core edge (limit 0.1 um)")

    # Measure the channels between the lanes in a row
    lane_boxes = sorted(placed_box(component, macros) for component in lanes.values())
    channels = [lane_boxes[index + 1][0] - lane_boxes[index][2] for index in range(3)]
    same_row = len({round(box[1], 3) for box in lane_boxes}) == 1
    report.result("channels", same_row and all(0 < channel < CHANNEL_LIMIT_UM for channel in channels),
                  f"lanes in one row {same_row}, channels {', '.join(f'{channel:.3f}' for channel in channels)} um "
                  f"(limit {CHANNEL_LIMIT_UM} um)")

    # Pair each lane with the two banks under its center
    pairs_ok = True
    for lane_box in lane_boxes:
        center = (lane_box[0] + lane_box[2]) / 2
        under = [box for box in bank_boxes.values() if lane_box[0] <= (box[0] + box[2]) / 2 <= lane_box[2]]
        if len(under) != 2 or not min(box[0] for box in under) < center < max(box[2] for box in under):
            pairs_ok = False
        elif max(box[0] for box in under) - min(box[2] for box in under) > 1.0:
            pairs_ok = False
    report.result("bank pairs", pairs_ok,
                  "each lane has two banks back to back under its center" if pairs_ok
                  else "a lane lacks its back-to-back bank pair")

    # Keep standard cells out of the macro halos and the channels
    keep_outs = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for box in list(bank_boxes.values()) + lane_boxes]
    for index in range(3):
        keep_outs.append((lane_boxes[index][2], lane_boxes[index][1], lane_boxes[index + 1][0], lane_boxes[index][3]))
    intruders = []
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if master is None or not master["class"].startswith("CORE") or component["location"] is None:
            continue
        x, y, _ = component["location"]
        width, height = master["size"]
        for box in keep_outs:
            if x < box[2] - 1e-6 and x + width > box[0] + 1e-6 and y < box[3] - 1e-6 and y + height > box[1] + 1e-6:
                intruders.append(name)
                break
    report.result("keep-outs", not intruders,
                  f"no standard cell within {halo} um of a macro or in a channel" if not intruders
                  else f"{len(intruders)} cells inside, first {intruders[0]}")
    return lane_boxes


def pin_side(pin, die):
    x0, y0, x1, y1 = pin["box"]
    x, y, _ = pin["location"]
    top = y + y1
    bottom = y + y0
    if abs(bottom - die[1]) < 0.001:
        return "south"
    if abs(top - die[3]) < 0.001:
        return "north"
    if abs(x + x0 - die[0]) < 0.001:
        return "west"
    if abs(x + x1 - die[2]) < 0.001:
        return "east"
    return "inside"


# Read the north pin order table, position by position
def read_pin_order(path):
    names = []
    row = re.compile(r"\s*(\d+)(?:\s+to\s+(\d+))?\s+``(\w+)(?:\[(\d+)\])?``(?:\s+to\s+``\[(\d+)\]``)?")
    with open(path) as handle:
        for line in handle:
            match = row.match(line)
            if not match:
                continue
            first, last, name, low, high = match.groups()
            if low is None:
                expanded = [name]
            else:
                expanded = [f"{name}[{bit}]" for bit in range(int(low), int(high or low) + 1)]
            if int(first) != len(names) or int(last or first) - int(first) + 1 != len(expanded):
                raise ValueError(f"pin order row at position {first} does not follow on")
            names.extend(expanded)
    if not names:
        raise ValueError("no pin order table")
    return names


def check_pins(report, level, design, lane_boxes, pin_order):
    settings = LEVELS[level]
    die = design["die"]
    misplaced = []
    unplaced = []
    for name, pin in design["pins"].items():
        if pin["net"] in ("VDD", "VSS"):
            continue
        if pin["location"] is None or pin["box"] is None:
            unplaced.append(name)
            continue
        side = pin_side(pin, die)
        expected = "south" if re.fullmatch(settings["south"], name) else "north" if re.fullmatch(settings["north"], name) else None
        if expected is None or side != expected:
            misplaced.append(f"{name} on {side}")
    report.result("pin sides", not misplaced and not unplaced,
                  f"{len(design['pins'])} pins on their sides" if not misplaced and not unplaced
                  else f"{len(unplaced)} unplaced, {len(misplaced)} misplaced, first {(unplaced + misplaced)[0]}")

    # Keep each lane's slice and patterns within its own columns
    if level == "top" and lane_boxes:
        outside = []
        for name, pin in design["pins"].items():
            if pin["location"] is None:
                continue
            lane = None
            match = re.fullmatch(r"dose_data\[(\d+)\]", name)
            if match:
                lane = int(match.group(1)) // 64
            match = re.fullmatch(r"pat(\d)_.*|tx_clk\[(\d)\]|tx_rst_n\[(\d)\]", name)
            if match:
                lane = int(next(group for group in match.groups() if group is not None))
            if lane is None:
                continue
            center = pin["location"][0]
            box = lane_boxes[lane]
            if not box[0] <= center <= box[2]:
                outside.append(name)
        report.result("pin columns", not outside,
                      "dose slices and pattern ports lie within their lanes' columns" if not outside
                      else f"{len(outside)} outside, first {outside[0]}")

    # Follow the serializers' pin order along the north edge
    if pin_order is None:
        report.result("pin order", False, "no pin order document to read")
        return
    order = [name for name in pin_order if re.fullmatch(r"pat_\w+(\[\d+\])?|tx_clk|tx_rst_n", name)]
    if not order:
        report.result("pin order", False, "the pin order document names no lane pins")
        return
    lanes = range(4) if level == "top" else [None]
    wrong = []
    for lane in lanes:
        expected = []
        for name in order:
            if lane is None:
                expected.append(name)
            elif name in ("tx_clk", "tx_rst_n"):
                expected.append(f"{name}[{lane}]")
            else:
                expected.append(f"pat{lane}_" + name[len("pat_"):])
        present = [name for name in expected if name in design["pins"] and design["pins"][name]["location"]]
        if len(present) != len(expected):
            wrong.append(f"lane {lane}: {len(expected) - len(present)} pins missing")
            continue
        positions = [design["pins"][name]["location"][0] for name in expected]
        if positions != sorted(positions):
            wrong.append(f"lane {lane} out of order")
    report.result("pin order", not wrong,
                  f"{len(order)} north pins a lane in document order from west to east" if not wrong else "; ".join(wrong))


def check_layers(report, level, design, settings):
    first, last = LEVELS[level]["signal_layers"]
    expected = f"{first}-{last}"
    allowed = layer_range(first, last)
    bounds = settings["signal"].split("-") if settings["signal"] else []
    inside = len(bounds) == 2 and all(layer in allowed for layer in bounds) and bounds[1] == last
    report.result("routing layers", inside,
                  f"flow routes signals on {settings['signal']} (target {expected}, top layer {last})")
    high = sorted({pin["layer"] for pin in design["pins"].values()
                   if pin["layer"] and pin["layer"] not in allowed and pin["net"] not in ("VDD", "VSS")})
    report.result("pin layers", not high, f"signal pins on {expected} only" if not high else f"pins on {', '.join(high)}")
    supply = LEVELS[level]["supply_layers"]
    if level == "top":
        missing = [layer for layer in supply if layer not in settings["pdn_layers"] or layer not in design["supply_layers"]]
        report.result("supply layers", not missing,
                      f"grid uses {', '.join(sorted(design['supply_layers']))}" + (f", lacks {', '.join(missing)}" if missing else ""))
    else:
        above = sorted(layer for layer in design["supply_layers"] if LAYERS.index(layer) > LAYERS.index(supply[-1]))
        report.result("supply layers", bool(design["supply_layers"]) and not above,
                      f"grid uses {', '.join(sorted(design['supply_layers'])) or 'nothing'} (top {supply[-1]})")


# Trace each scan chain from its input port to its output port
def check_scan(report, level, design, macros):
    scan_cells = {name for name, component in design["components"].items() if component["master"].startswith("SDF")}
    if not scan_cells:
        report.result("scan chains", False, "no scan flip-flops, the chains are not stitched")
        return
    loads = {}
    drivers = {}
    pin_net = {}
    for net, terminals in design["nets"].items():
        for owner, pin in terminals:
            pin_net[(owner, pin)] = net
            if owner == "PIN":
                direction = design["pins"].get(pin, {}).get("direction")
            else:
                master = macros.get(design["components"].get(owner, {}).get("master"), {})
                direction = master.get("pins", {}).get(pin, {}).get("direction", "")
            if direction == ("INPUT" if owner == "PIN" else "OUTPUT"):
                drivers[net] = (owner, pin)
            else:
                loads.setdefault(net, []).append((owner, pin))

    # Find the clock port behind a flop, through buffers and clock gates
    def clock_root(flop):
        net = pin_net.get((flop, "CLK"))
        for _ in range(64):
            owner, pin = drivers.get(net, (None, None))
            if owner == "PIN":
                return pin
            master = design["components"].get(owner, {}).get("master", "")
            if master.startswith("ICG"):
                net = pin_net.get((owner, "CLK"))
            elif re.match(r"(BUF|INV|HB|CKINV)", master):
                net = pin_net.get((owner, "A"))
            else:
                return None
        return None

    # Find the chain elements that a net reaches, through buffers and inverters
    def next_elements(start, chain):
        found = []
        queue = [start]
        visited = set()
        while queue:
            net = queue.pop()
            if net in visited:
                continue
            visited.add(net)
            for owner, pin in loads.get(net, []):
                if owner == "PIN":
                    if pin == f"scan_out[{chain}]":
                        found.append(("end", None))
                    continue
                master = design["components"][owner]["master"]
                if owner in scan_cells and pin == "SI":
                    found.append(("flop", pin_net.get((owner, "QN")) or pin_net.get((owner, "Q"))))
                elif master == LANE_MASTER and pin.startswith("scan_in"):
                    found.append(("lane", pin_net.get((owner, pin.replace("scan_in", "scan_out")))))
                elif re.match(r"(BUF|INV|HB)", master) and (owner, "Y") in pin_net:
                    queue.append(pin_net[(owner, "Y")])
        return found

    # Walk each chain from its input port to its output port
    broken = []
    lengths = []
    mixed = []
    synchronizer_ends = []
    for chain in range(LEVELS[level]["chains"]):
        net = pin_net.get(("PIN", f"scan_in[{chain}]"))
        flops = []
        seen = set()
        while True:
            elements = next_elements(net, chain) if net is not None and net not in seen else []
            seen.add(net)
            if len(elements) != 1:
                broken.append(f"{chain} ({len(elements)} ways on after {len(flops)} flops)")
                break
            kind, net = elements[0]
            if kind == "end":
                break
            if kind == "flop":
                flops.append(next(owner for owner, pin in design["nets"][net] if pin in ("QN", "Q")))
        lengths.append(len(flops))
        roots = {clock_root(flop) for flop in flops}
        if len(roots) > 1 or None in roots:
            mixed.append(f"{chain} ({', '.join(sorted(str(root) for root in roots))})")
        if flops and re.search(r"(^|\.)stage1(\[\d+\])?(\$|$)", flops[-1].replace("\\", "")):
            synchronizer_ends.append(f"{chain} ({flops[-1]})")
    report.result("scan chains", not broken,
                  f"{len(lengths)} chains, lengths {min(lengths)} to {max(lengths)}" if not broken
                  else f"chains {', '.join(broken)} do not reach their outputs")
    report.result("scan domains", not mixed,
                  "each chain's flops hang on one clock port" if not mixed else f"chains {'; '.join(mixed)} mix or lose clocks")
    report.result("scan chain ends", not synchronizer_ends,
                  "no chain ends on a synchronizer's first stage" if not synchronizer_ends
                  else f"chains {', '.join(synchronizer_ends)} end on a first stage")


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan check")
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--start-def", help="the floorplan's DEF, for the utilization at the start")
    parser.add_argument("--flow", required=True)
    parser.add_argument("--pin-order", default="doc/pin_order.rst")
    parser.add_argument("--pending", default="signoff/pending", help="the list of open items")
    args = parser.parse_args()
    report = Report(read_pending(args.pending))
    print(f"check_floorplan: {args.level} level, {args.def_file}", flush=True)

    # Read every input, failing on any that is missing
    try:
        macros = read_lef(args.lef)
        design = read_def(args.def_file)
        start = read_def(args.start_def) if args.start_def else None
        settings = read_flow_settings(args.flow)
    except (OSError, ValueError, IndexError) as error:
        report.result("inputs", False, str(error))
        return 1
    if settings["signal"] is None:
        report.result("inputs", False, f"no set_routing_layers -signal in {args.flow}")
    pin_order = None
    if os.path.exists(args.pin_order):
        try:
            pin_order = read_pin_order(args.pin_order)
        except ValueError as error:
            report.result("inputs", False, f"{args.pin_order}: {error}")

    check_utilization(report, args.level, design, start, macros)
    lane_boxes = None
    if args.level == "top":
        check_aspect(report, design)
        halo = settings["variables"].get("halo")
        if halo is None:
            report.result("keep-outs", False, f"no halo set in {args.flow}")
            halo = 0.0
        lane_boxes = check_macros(report, design, macros, float(halo))
    check_pins(report, args.level, design, lane_boxes, pin_order)
    check_layers(report, args.level, design, settings)
    check_scan(report, args.level, design, macros)

    print(f"check_floorplan: {report.failures} failed, {report.open} open", flush=True)
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
