#!/usr/bin/env python3
# DRC markers at the bank pin edges

import argparse
import collections
import hashlib
import json
import math
import os
import sys

import klayout.db as db

PURPOSES = ["routing", "special_routing", "pins", "lef_pins", "via_geometry",
            "obstructions", "blockages", "labels", "lef_labels", "fills"]

# Purposes drawn as metal. The sign-off drc draws a macro with no layout from
# its LEF pins only, so obstructions are left out here too.
METAL = ["routing", "special_routing", "pins", "lef_pins", "via_geometry", "fills"]


class InputError(Exception):
    pass


# Read the judged markers of a run
def read_markers(run):
    report_path = os.path.join(run, "report.json")
    violations_path = os.path.join(run, "drc", "violations.txt")
    for path in (report_path, violations_path):
        if not os.path.isfile(path):
            raise InputError(f"missing {path}")
    try:
        report = json.load(open(report_path))
        items = report["checks"]["drc"]["items"]
    except (ValueError, KeyError, TypeError) as error:
        raise InputError(f"cannot read the drc items of {report_path}: {error}")
    judged = {item["name"][5:]: item for item in items if item.get("name", "").startswith("rule/")}
    markers = []
    other = collections.Counter()
    for number, line in enumerate(open(violations_path), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 5:
            raise InputError(f"{violations_path}:{number}: cannot read '{line.strip()[:80]}'")
        try:
            box = db.DBox(*[float(word) for word in words[1:]])
        except ValueError:
            raise InputError(f"{violations_path}:{number}: cannot read '{line.strip()[:80]}'")
        if words[0] in judged:
            markers.append((words[0], box))
        else:
            other[words[0]] += 1
    for rule, item in judged.items():
        count = sum(1 for marker in markers if marker[0] == rule)
        if count == 0:
            raise InputError(f"the report judges rule/{rule} but {violations_path} has no marker of it")
    return report, judged, markers, other


# Hold the DEF to the one that the run judged. A whole run lists its inputs
# with their digests; a run of some checks names its DEF in the export script.
def check_judged(run, report, def_path):
    def digest_of(path):
        digest = hashlib.sha256()
        with open(path, "rb") as source:
            for block in iter(lambda: source.read(1 << 20), b""):
                digest.update(block)
        return digest.hexdigest()

    given = digest_of(def_path)
    judged = {name: value for name, value in report.get("inputs", {}).items() if name.endswith(".def")}
    if not judged:
        script = os.path.join(run, "layout", "export.tcl")
        if not os.path.isfile(script):
            raise InputError(f"the report names no DEF among its inputs, and {script} is missing")
        named = [line.split('"')[1] for line in open(script) if line.startswith("set ::so::def ")]
        if not named or not os.path.isfile(named[0]):
            raise InputError(f"{script} names no DEF that can be read")
        judged = {named[0]: digest_of(named[0])}
    if given not in judged.values():
        names = ", ".join(f"{name} ({value[:12]})" for name, value in judged.items())
        raise InputError(f"{def_path} ({given[:12]}) is not the layout that the run judged: {names}")
    return given


# Read the layout from DEF and LEF, one datatype for each purpose
def read_layout(def_path, lef_paths):
    for path in [def_path] + lef_paths:
        if not os.path.isfile(path):
            raise InputError(f"missing {path}")
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in lef_paths]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.net_property_name = 1
    config.pin_property_name = 2
    config.instance_property_name = 3
    config.produce_fills = True
    for number, purpose in enumerate(PURPOSES):
        setattr(config, purpose + "_suffix", "." + purpose.upper())
        setattr(config, purpose + "_datatype", number)
    options.lefdef_config = config
    layout = db.Layout()
    try:
        layout.read(def_path, options)
    except RuntimeError as error:
        raise InputError(f"cannot read {def_path}: {error}")
    if layout.top_cell() is None:
        raise InputError(f"{def_path} holds no design")
    return layout


# Name the metal layers of one routing layer by purpose
def metal_layers(layout, name):
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        base, _, purpose = info.name.partition(".")
        if base == name and purpose.lower() in METAL:
            layers[index] = purpose.lower()
    if not layers:
        raise InputError(f"the layout has no metal on layer {name}")
    return layers


# Describe one shape by where it comes from
def describe(layout, iterator, purpose, banks):
    shape = iterator.shape()
    box = shape.dbbox().transformed(iterator.dtrans())
    path = list(iterator.path())
    if not path:
        net = shape.property(1)
        if purpose == "pins":
            return box, "top", f"top pin {shape.property(2) or net}", None
        if purpose == "fills":
            return box, "top", "fill", None
        kind = "supply wire" if purpose == "special_routing" else "wire"
        return box, "top", f"{kind} {net}", None
    instance = path[0].inst()
    master = layout.cell(instance.cell_index).name
    name = instance.property(3)
    if name is None:
        return box, "top", f"via {master}", None
    pin = shape.property(2)
    if master in banks:
        what = "supply bar" if pin in ("VDD", "VSS") else "pin"
        return box, "abstract", f"{what} {pin}", name
    owner = "cell" if "_ASAP7_" in master else "macro"
    label = f"pin {pin}" if pin else purpose.replace("_", " ")
    return box, owner, f"{owner} {name} ({master}) {label}", None


# Collect the metal shapes around a box
def shapes_near(layout, layers, box, reach, banks):
    found = []
    region = box.enlarged(reach, reach)
    top = layout.top_cell()
    for index, purpose in layers.items():
        iterator = top.begin_shapes_rec_touching(index, region)
        while not iterator.at_end():
            found.append(describe(layout, iterator, purpose, banks))
            iterator.next()
    return found


# Count the places where a bank's abstract puts a signal pin near a supply bar
def abstract_sites(layout, layer, banks, near):
    sites = {}
    for master in banks:
        cell = layout.cell(master)
        if cell is None:
            continue
        pins, bars = [], []
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.name != f"{layer}.LEF_PINS":
                continue
            for shape in cell.shapes(index).each():
                name = shape.property(2)
                (bars if name in ("VDD", "VSS") else pins).append((name, shape.dbbox()))
        sites[master] = sorted({name for name, box in pins if any(facing_within(box, bar, near) for _, bar in bars)})
    return sites


# Two boxes face each other, edge to edge, closer than a distance
def facing_within(a, b, near):
    overlap_x = min(a.right, b.right) - max(a.left, b.left)
    overlap_y = min(a.top, b.top) - max(a.bottom, b.bottom)
    return (overlap_y > 0 and -near < overlap_x <= 0) or (overlap_x > 0 and -near < overlap_y <= 0)


def box_distance(a, b):
    dx = max(0.0, b.left - a.right, a.left - b.right)
    dy = max(0.0, b.bottom - a.top, a.bottom - b.top)
    return math.hypot(dx, dy)


# Find the shape that owns a marker edge and the shape that faces it
def sides(marker, shapes, reach):
    eps = 0.0005
    vertical = marker.width() < eps
    horizontal = marker.height() < eps
    if not (vertical or horizontal):
        inside = [shape for shape in shapes if shape[0].overlaps(marker) or shape[0].touches(marker)]
        return inside, [], marker
    if vertical:
        at = marker.left
        span = (marker.bottom, marker.top)
        low = lambda box: box.right
        high = lambda box: box.left
        along = lambda box: (box.bottom, box.top)
    else:
        at = marker.bottom
        span = (marker.left, marker.right)
        low = lambda box: box.top
        high = lambda box: box.bottom
        along = lambda box: (box.left, box.right)

    def overlapping(box):
        start, end = along(box)
        return start < span[1] - eps and end > span[0] + eps

    below = [shape for shape in shapes if overlapping(shape[0]) and abs(low(shape[0]) - at) < eps]
    above = [shape for shape in shapes if overlapping(shape[0]) and abs(high(shape[0]) - at) < eps]
    # An edge of the merged metal has metal on one side only
    if below and not above:
        owner = below
        gaps = [(high(shape[0]) - at, shape) for shape in shapes if overlapping(shape[0]) and high(shape[0]) > at + eps]
    elif above and not below:
        owner = above
        gaps = [(at - low(shape[0]), shape) for shape in shapes if overlapping(shape[0]) and low(shape[0]) < at - eps]
    else:
        return below + above, [], marker
    gaps = [gap for gap in gaps if gap[0] <= reach]
    if not gaps:
        return owner, [], marker
    nearest = min(gap[0] for gap in gaps)
    facing = [gap[1] for gap in gaps if gap[0] - nearest < eps]
    if vertical:
        ends = sorted([at, at + nearest if owner is below else at - nearest])
        gap_box = db.DBox(ends[0], span[0], ends[1], span[1])
    else:
        ends = sorted([at, at + nearest if owner is below else at - nearest])
        gap_box = db.DBox(span[0], ends[0], span[1], ends[1])
    return owner, facing, gap_box


def inside(box, gap):
    return (min(box.right, gap.right) - max(box.left, gap.left) > 0.0005
            and min(box.top, gap.top) - max(box.bottom, gap.bottom) > 0.0005)


# A routed shape that lies on a bank pin and reaches no nearer to the shape
# across the gap than the pin itself is that pin's own access wire or via
def flush_access(shape, owner, facing, gap):
    box = shape[0]
    if inside(box, gap):
        return False
    for side, across in ((owner, facing), (facing, owner)):
        if shape not in side:
            continue
        pins = [other[0] for other in side if other[1] == "abstract" and other[2].startswith("pin ")]
        if not any(inside(box, pin) for pin in pins):
            continue
        targets = [other[0] for other in across if other[1] == "abstract"]
        if targets and all(box_distance(box, target) >= box_distance(pin, target) - 0.0005
                           for target in targets for pin in pins):
            return True
    return False


def label(shapes):
    parts = []
    for box, origin, text, instance in shapes:
        where = f" of {instance}" if instance else ""
        parts.append(f"{text}{where} [{origin}]")
    return " + ".join(parts) if parts else "nothing"


def main():
    parser = argparse.ArgumentParser(description="Place the drc markers of a run against the bank abstracts and the routed metal")
    parser.add_argument("run", help="the run's --out folder")
    parser.add_argument("--def", dest="def_path", required=True, help="the layout that the run judged")
    parser.add_argument("--lef", action="append", default=[], help="technology, cell and macro LEF, in that order")
    parser.add_argument("--bank", action="append", default=[], help="macro drawn from its abstract (default fakeram_256x64)")
    parser.add_argument("--near", type=float, default=0.040, help="routed metal this close to a marker fails, um")
    parser.add_argument("--allow-flush-access", action="store_true",
                        help="accept a pin's own access wire that lies on the pin and ends flush with its edge")
    parser.add_argument("--reach", type=float, default=0.5, help="search radius around a marker, um")
    args = parser.parse_args()
    banks = set(args.bank or ["fakeram_256x64"])

    try:
        print(f"bank_markers: reading the markers of {args.run}")
        report, judged, markers, other = read_markers(args.run)
        print(f"bank_markers: {len(markers)} judged markers in {len(judged)} rules, "
              f"{sum(other.values())} markers of rules that are not judged")
        if not os.path.isfile(args.def_path):
            raise InputError(f"missing {args.def_path}")
        digest = check_judged(args.run, report, args.def_path)
        print(f"bank_markers: reading {args.def_path} (sha256 {digest}) with {len(args.lef)} LEF files")
        layout = read_layout(args.def_path, args.lef)
        layer_cache = {}
        results = []
        for rule, marker in markers:
            layer = rule.split(".")[0]
            if layer not in layer_cache:
                layer_cache[layer] = metal_layers(layout, layer)
            shapes = shapes_near(layout, layer_cache[layer], marker, args.reach, banks)
            owner, facing, gap = sides(marker, shapes, args.near)
            if not owner:
                raise InputError(f"{rule} at {marker} lies on no {layer} shape of the layout, so the layout is not the one judged")
            routed = [shape for shape in shapes if shape[1] != "abstract"]
            distance = min((box_distance(marker, shape[0]) for shape in routed), default=None)
            near = sorted({shape[2] for shape in routed if box_distance(marker, shape[0]) <= args.near})
            abstract_owner = {shape[3] for shape in owner if shape[1] == "abstract"}
            abstract_facing = {shape[3] for shape in facing if shape[1] == "abstract"}
            one_bank = abstract_owner & abstract_facing
            in_gap = [shape for shape in routed if gap.width() > 0 and gap.height() > 0 and inside(shape[0], gap)]
            access = sorted({shape[2] for shape in routed if box_distance(marker, shape[0]) <= args.near
                             and flush_access(shape, owner, facing, gap)})
            foreign = [name for name in near if name not in access]
            results.append({
                "rule": rule, "marker": marker, "owner": owner, "facing": facing, "gap": gap,
                "bank": sorted(one_bank) or sorted(abstract_owner | abstract_facing),
                "one_bank": bool(one_bank), "distance": distance, "near": near, "in_gap": in_gap,
                "access": access, "foreign": foreign,
            })
    except InputError as error:
        print(f"bank_markers: {error}")
        print("BANK MARKERS FAIL")
        return 1

    # Print one line a marker
    for result in results:
        marker = result["marker"]
        gap = result["gap"]
        width = min(gap.width(), gap.height()) if gap.width() and gap.height() else 0.0
        if result["distance"] is None:
            distance = f"none within {args.reach * 1000:.0f} nm"
        else:
            distance = f"{result['distance'] * 1000:.0f} nm"
        if result["foreign"] or result["in_gap"]:
            verdict = "ROUTED"
        elif result["access"]:
            verdict = "access"
        else:
            verdict = "abstract"
        print(f"{result['rule']} ({marker.left:.3f},{marker.bottom:.3f};{marker.right:.3f},{marker.top:.3f}) "
              f"bank {','.join(result['bank']) or '-'}: {label(result['owner'])} | {width * 1000:.0f} nm | "
              f"{label(result['facing'])}; routed metal at {distance}; {verdict}")

    # Sum up by bank and kind
    count = len(results)
    one_bank = sum(1 for result in results if result["one_bank"])
    near = [result for result in results if result["near"]]
    access = [result for result in results if result["access"] and not result["foreign"]]
    foreign = [result for result in results if result["foreign"]]
    in_gap = [result for result in results if result["in_gap"]]
    print("bank_markers: summary")
    for rule in sorted(judged):
        print(f"  rule/{rule}: {sum(1 for result in results if result['rule'] == rule)} markers "
              f"({judged[rule].get('status')} in the report)")
    by_bank = collections.Counter(",".join(result["bank"]) or "-" for result in results)
    for bank, number in sorted(by_bank.items()):
        print(f"  {bank}: {number}")
    widths = collections.Counter(round(min(r["gap"].width(), r["gap"].height()) * 1000) for r in results)
    print("  gaps: " + ", ".join(f"{number} at {width} nm" for width, number in sorted(widths.items())))
    print(f"  between two shapes of one bank's abstract: {one_bank} of {count}")
    print(f"  routed metal inside the gap: {len(in_gap)} of {count}")
    print(f"  routed metal within {args.near * 1000:.0f} nm: {len(near)} of {count}")
    print(f"    only the pin's own access, flush with the pin: {len(access)}")
    print(f"    other routed metal: {len(foreign)}")

    # List the routed metal by net and place
    sites = collections.defaultdict(list)
    for result in near:
        pins = [shape[2] for shape in result["owner"] + result["facing"] if shape[1] == "abstract" and shape[2].startswith("pin ")]
        for name in result["near"]:
            kind = "access" if name in result["access"] else "other"
            key = (name, ",".join(result["bank"]), " ".join(pins), kind)
            sites[key].append(result["marker"])
    if sites:
        print("bank_markers: routed metal within reach, by net")
    for (name, bank, pins, kind), boxes in sorted(sites.items()):
        x = min(box.left for box in boxes)
        y = min(box.bottom for box in boxes)
        print(f"  {name}: {kind} on {pins or 'no pin'} of {bank or 'no bank'} at ({x:.3f}, {y:.3f}), {len(boxes)} markers")

    # Compare the pin sites with markers with those of the abstract
    placed = collections.Counter(layout.cell(instance.cell_index).name for instance in layout.top_cell().each_inst()
                                 if layout.cell(instance.cell_index).name in banks)
    for layer in layer_cache:
        for master, names in abstract_sites(layout, layer, banks, args.near).items():
            print(f"  {master}: {len(names)} signal pins facing a supply bar closer than {args.near * 1000:.0f} nm on {layer}, "
                  f"{placed[master]} placed, {len(names) * placed[master]} sites")
    marked = sorted({(bank, shape[2][4:]) for result in results for bank in result["bank"]
                     for shape in result["owner"] + result["facing"]
                     if shape[1] == "abstract" and shape[2].startswith("pin ")})
    print(f"  sites with markers in this run: {len(marked)}")
    for bank, pin in marked:
        print(f"site {bank} {pin}")

    failures = []
    if one_bank < count:
        failures.append(f"{count - one_bank} markers lie outside one bank's abstract")
    if in_gap:
        failures.append(f"{len(in_gap)} markers have routed metal inside the gap")
    if foreign:
        failures.append(f"{len(foreign)} markers have other routed metal within {args.near * 1000:.0f} nm")
    if access and not args.allow_flush_access:
        failures.append(f"{len(access)} markers touch the pins' own access wires")
    if failures:
        print("BANK MARKERS FAIL: " + ", ".join(failures))
        return 1
    note = f", {len(access)} of them on the pins' own access wires" if access else ""
    print(f"BANK MARKERS PASS: {count} markers, each between two shapes of one bank's abstract{note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
