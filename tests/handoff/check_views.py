#!/usr/bin/env python3
# Handoff view check

import argparse
import os
import re
import sys

CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]
MERGED_CELLS = {"stb_top": ["stb_lane", "fakeram_256x64"], "stb_lane": []}
ARC_TYPES = {"rising_edge", "falling_edge", "combinational", "combinational_rise", "combinational_fall",
             "three_state_enable", "three_state_disable"}
TIE_OUTPUTS = {"TIELO": "L", "TIEHI": "H"}


class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, detail):
        if not passed:
            self.failures += 1
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)


def expand(name, msb, lsb):
    if msb is None:
        return [name]
    low, high = sorted((int(msb), int(lsb)))
    return [f"{name}[{bit}]" for bit in range(low, high + 1)]


def first(items, count=3):
    items = sorted(items)
    return ", ".join(items[:count]) + (" ..." if len(items) > count else "")


# Read the ports of the level's module and the drivers of its nets
def read_netlist(path, level):
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"^module {re.escape(level)}\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise ValueError(f"no module {level}")
    body = match.group(1)
    ports = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            for bit in expand(name.strip(), msb or None, lsb or None):
                ports[bit] = direction
    drivers = {}
    for cell, instance, pins in re.findall(r"^\s*(\w+)\s+(\S+)\s*\((.*?)\);", body, re.S | re.M):
        if cell in ("input", "output", "inout", "wire", "assign"):
            continue
        connections = dict(re.findall(r"\.(\w+)\(([^()]*)\)", pins))
        drivers[instance] = (cell, {pin: net.strip().lstrip("\\").strip() for pin, net in connections.items()})
    constants = set(re.findall(r"^\s*assign\s+(\S+)\s*=\s*1'b[01]\s*;", body, re.M))
    return ports, drivers, constants


# Name the output ports that a tie cell drives, directly or through buffers
def constant_outputs(ports, drivers, constants):
    tied = set()
    driven_by = {}
    for cell, pins in drivers.values():
        kind = next((tie for tie in TIE_OUTPUTS if cell.startswith(tie)), None)
        if kind:
            tied.add(pins.get(TIE_OUTPUTS[kind], ""))
        elif re.match(r"(BUF|HB\d)", cell) and "Y" in pins and "A" in pins:
            driven_by[pins["Y"]] = pins["A"]
    found = set()
    for port, direction in ports.items():
        if direction != "output":
            continue
        net = port
        for _ in range(16):
            if net in tied or net in constants:
                found.add(port)
                break
            if net not in driven_by:
                break
            net = driven_by[net]
    return found


def read_lef(path):
    macro = None
    size = None
    pins = {}
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                if macro is not None:
                    raise ValueError("more than one macro")
                macro = words[1]
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": "SIGNAL", "rects": 0}
            elif pin and words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1].lower()
            elif pin and words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif pin and words[0] in ("RECT", "POLYGON"):
                pins[pin]["rects"] += 1
            elif pin and words[:2] == ["END", pin]:
                pin = None
    if macro is None or size is None:
        raise ValueError("no MACRO or SIZE")
    return macro, size, pins


# Read the Liberty groups as a tree of names, arguments, attributes and children
def read_liberty(path):
    root = {"kind": "root", "name": "", "attributes": {}, "children": []}
    stack = [root]
    opener = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
    attribute = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    table = re.compile(r'^\s*values\s*\(\s*"([^"]*)"')
    with open(path) as handle:
        for line in handle:
            match = opener.match(line)
            if match:
                group = {"kind": match.group(1), "name": match.group(2), "attributes": {}, "children": []}
                stack[-1]["children"].append(group)
                stack.append(group)
                continue
            match = attribute.match(line) or table.match(line)
            if match and match.re is table:
                stack[-1]["attributes"]["values"] = match.group(1)
            elif match:
                stack[-1]["attributes"][match.group(1)] = match.group(2).strip()
            if line.strip().startswith("}"):
                if len(stack) == 1:
                    raise ValueError("unbalanced braces")
                stack.pop()
    if len(stack) != 1:
        raise ValueError("unclosed group")
    libraries = [group for group in root["children"] if group["kind"] == "library"]
    if len(libraries) != 1:
        raise ValueError("not one library group")
    return libraries[0]


def liberty_pins(library, level):
    cells = [group for group in library["children"] if group["kind"] == "cell" and group["name"] == level]
    if len(cells) != 1:
        raise ValueError(f"no cell {level}")
    pins = {}

    def collect(group, direction):
        for child in group["children"]:
            if child["kind"] == "pin":
                own = child["attributes"].get("direction", direction)
                arcs = [timing["attributes"] for timing in child["children"] if timing["kind"] == "timing"]
                pins[child["name"]] = {"direction": own, "clock": child["attributes"].get("clock") == "true",
                                       "arcs": arcs}
            elif child["kind"] == "bus":
                collect(child, child["attributes"].get("direction"))

    collect(cells[0], None)
    return pins


# Return the largest rising clock tree path of a pin, in the library's time unit
def clock_tree_path(library, level, pin_name):
    cell = next(group for group in library["children"] if group["kind"] == "cell" and group["name"] == level)
    for pin in cell["children"]:
        if pin["kind"] == "pin" and pin["name"] == pin_name:
            for timing in pin["children"]:
                if timing["kind"] == "timing" and timing["attributes"].get("timing_type") == "max_clock_tree_path":
                    return timing
    return None


def read_spef_ports(path):
    names = {}
    ports = set()
    design = None
    nets = 0
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*DESIGN "):
                design = line.split('"')[1]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET"):
                section = None
                nets += 1
            elif line.startswith("*") and section and not re.match(r"\*\d+\s", line):
                if section == "ports" and re.match(r"\*\d+\s+[IOB]", line):
                    pass
                else:
                    section = None
            if section == "map":
                match = re.match(r"\*(\d+)\s+(\S+)", line)
                if match:
                    names["*" + match.group(1)] = match.group(2)
            elif section == "ports":
                match = re.match(r"(\S+)\s+[IOB]\b", line)
                if match and not line.startswith("*PORTS"):
                    ports.add(names.get(match.group(1), match.group(1)).replace("\\", ""))
    return design, ports, nets


def read_sdc(path):
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    query = r"\[get_ports\s+(\{[^}]*\}|[^\s\]]+)\]"
    clocks = [(name, port.strip("{} ")) for name, port in re.findall(r"^create_clock\s.*?-name\s+(\S+).*?" + query, text, re.M)]
    referenced = set()
    for group in re.findall(query, text):
        referenced.update(name.strip("{} ") for name in group.strip("{}").split())
    cases = [(value, port.strip("{}")) for value, port in re.findall(r"^set_case_analysis\s+(\d)\s+" + query, text, re.M)]
    driving = len(re.findall(r"^set_driving_cell", text, re.M))
    return clocks, referenced, cases, driving


def check_level(report, level, folder):
    files = [f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}.spef", "README.rst"]
    files += [f"{level}_{corner}.lib" for corner in CORNERS] + [f"{level}.{mode}.sdc" for mode in MODES]
    missing = [name for name in files if not os.path.isfile(os.path.join(folder, name))]
    empty = [name for name in files if name not in missing and os.path.getsize(os.path.join(folder, name)) == 0]
    report.result(f"{level} files", not missing and not empty,
                  f"{len(files)} views present" if not missing and not empty
                  else f"missing {first(missing)}; empty {first(empty)}")
    path = lambda name: os.path.join(folder, name)

    # Read the netlist, which every other view is held to
    try:
        ports, drivers, constants = read_netlist(path(f"{level}.v"), level)
    except (OSError, ValueError) as error:
        report.result(f"{level} netlist", False, str(error))
        return
    report.result(f"{level} netlist", bool(ports), f"{len(ports)} port bits, {len(drivers)} instances")
    tied = constant_outputs(ports, drivers, constants)

    # Hold the abstract's pins to the ports
    lef_size = None
    try:
        macro, lef_size, lef_pins = read_lef(path(f"{level}.lef"))
        signals = {name: pin for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
        supplies = sorted(name for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND"))
        extra = set(signals) - set(ports)
        absent = set(ports) - set(signals)
        turned = [name for name in set(signals) & set(ports) if signals[name]["direction"] != ports[name]]
        shapeless = [name for name, pin in lef_pins.items() if not pin["rects"]]
        passed = macro == level and not extra and not absent and not turned and not shapeless and len(supplies) == 2
        report.result(f"{level} lef pins", passed,
                      f"{len(signals)} pins equal the ports, supplies {', '.join(supplies)}, {lef_size[0]} x {lef_size[1]} um"
                      if passed else f"macro {macro}; not ports: {first(extra)}; no pin: {first(absent)}; "
                      f"direction: {first(turned)}; no shape: {first(shapeless)}; supplies {supplies}")
    except (OSError, ValueError) as error:
        report.result(f"{level} lef pins", False, str(error))

    # Open the GDS and find the merged cells in it
    try:
        import klayout.db as kdb
        layout = kdb.Layout()
        layout.read(path(f"{level}.gds"))
        tops = [cell.name for cell in layout.top_cells()]
        box = layout.cell(level).dbbox() if layout.cell(level) else None
        hollow = [name for name in MERGED_CELLS[level] if layout.cell(name) is None or layout.cell(name).dbbox().empty()]
        fits = box is not None and lef_size is not None and abs(box.width() - lef_size[0]) < 0.5 and abs(box.height() - lef_size[1]) < 0.5
        passed = tops == [level] and fits and not hollow
        report.result(f"{level} gds", passed,
                      f"top cell {level} of {box.width():.2f} x {box.height():.2f} um, {layout.cells()} cells"
                      + (f", {', '.join(MERGED_CELLS[level])} merged" if MERGED_CELLS[level] else "")
                      if passed else f"top cells {tops}, outline {box}, LEF {lef_size}, not merged: {first(hollow)}")
    except ImportError:
        report.result(f"{level} gds", False, "KLayout's Python module is not installed")
    except Exception as error:
        report.result(f"{level} gds", False, f"cannot read: {error}")

    # Read the clocks from the functional constraints
    sdc_clocks = set()
    for mode in MODES:
        try:
            clocks, referenced, cases, driving = read_sdc(path(f"{level}.{mode}.sdc"))
        except OSError as error:
            report.result(f"{level} sdc {mode}", False, str(error))
            continue
        unknown = referenced - set(ports)
        case = dict((port, value) for value, port in cases)
        wanted = "0" if mode == "func" else "1"
        clock_ports = {port.strip() for _, port in clocks}
        if mode == "func":
            sdc_clocks = clock_ports
        passed = clocks and not unknown and case.get("scan_en") == wanted and clock_ports <= set(ports) and driving
        report.result(f"{level} sdc {mode}", bool(passed),
                      f"{len(clocks)} clocks, {len(referenced)} ports named, scan_en held at {wanted}, {driving} driving cells"
                      if passed else f"clocks {len(clocks)}, unknown ports {first(unknown)}, scan_en {case.get('scan_en')}, "
                      f"driving cells {driving}")

    # Hold every corner's Liberty view to the ports and the clocks
    paths = {}
    for corner in CORNERS:
        name = f"{level}_{corner}.lib"
        try:
            library = read_liberty(path(name))
            pins = liberty_pins(library, level)
        except (OSError, ValueError) as error:
            report.result(f"{level} lib {corner}", False, str(error))
            continue
        extra = set(pins) - set(ports)
        absent = set(ports) - set(pins)
        turned = [pin for pin in set(pins) & set(ports) if pins[pin]["direction"] != ports[pin]]
        clocks = {pin for pin, value in pins.items() if value["clock"]}
        outputs = [pin for pin, direction in ports.items() if direction == "output" and pin in pins]
        no_arc = [pin for pin in outputs if not any(arc.get("timing_type", "combinational") in ARC_TYPES
                                                     for arc in pins[pin]["arcs"])]
        untied = [pin for pin in no_arc if pin not in tied]
        named = library["name"] == f"{level}_{corner}"
        passed = named and not extra and not absent and not turned and clocks == sdc_clocks and not untied
        detail = (f"{len(pins)} pins equal the ports, clocks {', '.join(sorted(clocks))}, "
                  f"{len(outputs) - len(no_arc)} of {len(outputs)} outputs with arcs")
        if no_arc and not untied:
            detail += f", {len(no_arc)} outputs tied constant and without arcs ({first(no_arc, 2)})"
        if not passed:
            detail = (f"library {library['name']}; not ports: {first(extra)}; no pin: {first(absent)}; "
                      f"direction: {first(turned)}; clocks {sorted(clocks)} against {sorted(sdc_clocks)}; "
                      f"outputs without an arc: {first(untied)}")
        report.result(f"{level} lib {corner}", passed, detail)
        clock = sorted(sdc_clocks)[0] if sdc_clocks else None
        timing = clock_tree_path(library, level, clock) if clock else None
        if timing:
            table = next((child for child in timing["children"] if child["kind"] == "cell_rise"), None)
            if table and "values" in table["attributes"]:
                paths[corner] = float(table["attributes"]["values"].split(",")[0])

    # See that each corner was written alone: slow above typical above fast
    ordered = len(paths) == 3 and paths["SS"] > paths["TT"] > paths["FF"]
    report.result(f"{level} lib corners", ordered,
                  "clock tree path " + ", ".join(f"{corner} {value:.1f}" for corner, value in paths.items())
                  + (" ps, in corner order" if ordered else " ps, not in the order SS > TT > FF"))

    # Hold the parasitics to the design and its ports
    try:
        design, spef_ports, nets = read_spef_ports(path(f"{level}.spef"))
        extra = spef_ports - set(ports)
        passed = design == level and nets > 0 and spef_ports and not extra
        report.result(f"{level} spef", bool(passed),
                      f"{nets} nets, {len(spef_ports)} ports, all in the netlist" if passed
                      else f"design {design}, {nets} nets, ports not in the netlist: {first(extra)}")
    except OSError as error:
        report.result(f"{level} spef", False, str(error))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="handoff folder holding one folder per level")
    parser.add_argument("--level", action="append", choices=["stb_lane", "stb_top"])
    args = parser.parse_args()
    report = Report()
    for level in args.level or ["stb_lane", "stb_top"]:
        folder = os.path.join(args.folder, level)
        if not os.path.isdir(folder):
            report.result(level, False, f"no folder {folder}")
            continue
        check_level(report, level, folder)
    print("HANDOFF VIEWS " + ("PASS" if not report.failures else f"FAIL ({report.failures} failed)"))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
