#!/usr/bin/env python3
# Hold buffers by endpoint class

import argparse
import collections
import re
import sys

from def_cells import InputError, read_components, read_lef, standard_cells

HOLD_NAME = re.compile(r"hold\d+")
NET_PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


# Read each net's pins, without its wires
def read_nets(path):
    text = open(path).read()
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise InputError(f"no NETS section in {path}")
    nets = {}
    for entry in section.group(1).split(";"):
        head = entry.split("+", 1)[0].split(None, 2)
        if len(head) < 2 or head[0] != "-":
            continue
        nets[head[1]] = NET_PIN.findall(head[2] if len(head) > 2 else "")
    return nets


# Name the class of one end of a hold buffer chain
def sink_class(inst, pin, masters, driver_class):
    if inst == "PIN":
        return "output port"
    master = masters.get(inst, "")
    if master.startswith("fakeram"):
        return "bank pin"
    if master == "stb_lane":
        return "lane pin"
    if pin == "SI":
        return "scan-in hop"
    if "stage1" in inst:
        return "crossing"
    return driver_class


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("def_file")
    args = parser.parse_args()

    print(f"hold classes: reading {args.def_file}", flush=True)
    try:
        components = read_components(args.def_file)
        cells = standard_cells(components, read_lef(args.lef))
        nets = read_nets(args.def_file)
    except InputError as error:
        print(f"hold classes: FAIL, {error}")
        return 1
    masters = {name: master for name, master, _ in components}
    areas = {name: area for name, _, _, area in cells}
    hold = {name for name, _, source, _ in cells if HOLD_NAME.fullmatch(name) and source == "TIMING"}

    # Index the nets by the pins on them
    net_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net

    # Walk each hold chain back to its driver and forward to its ends
    classes = collections.Counter()
    class_area = collections.Counter()
    for buffer in sorted(hold):
        net = net_of.get((buffer, "A"))
        driver = None
        seen = set()
        while net and net not in seen:
            seen.add(net)
            drivers = [(inst, pin) for inst, pin in nets[net]
                       if inst not in hold and (inst == "PIN" or pin in ("QN", "Q", "Y", "GCLK") or
                                                masters.get(inst, "") in ("stb_lane",) or
                                                masters.get(inst, "").startswith("fakeram"))]
            back = [inst for inst, pin in nets[net] if inst in hold and pin == "Y"]
            if back:
                net = net_of.get((back[0], "A"))
                continue
            driver = drivers[0] if drivers else None
            break
        if driver is None:
            driver_class = "functional"
        elif driver[0] == "PIN":
            driver_class = "port input"
        elif masters.get(driver[0], "") == "stb_lane":
            driver_class = "from lane pin"
        elif masters.get(driver[0], "").startswith("fakeram"):
            driver_class = "from bank"
        else:
            driver_class = "functional"

        ends = set()
        frontier = [net_of.get((buffer, "Y"))]
        visited = set()
        while frontier:
            net = frontier.pop()
            if not net or net in visited:
                continue
            visited.add(net)
            for inst, pin in nets[net]:
                if inst == buffer:
                    continue
                if inst in hold and pin == "A":
                    frontier.append(net_of.get((inst, "Y")))
                elif inst not in hold:
                    ends.add(sink_class(inst, pin, masters, driver_class))
        label = ends.pop() if len(ends) == 1 else ("mixed" if ends else "no load")
        classes[label] += 1
        class_area[label] += areas[buffer]

    total = sum(areas.values())
    print(f"hold classes: {len(hold)} hold buffers, {sum(class_area.values()):.2f} of {total:.2f} um2")
    print(f"{'class':<16} {'buffers':>8} {'area um2':>9} {'% of cells':>10}")
    for label, count in classes.most_common():
        print(f"{label:<16} {count:>8} {class_area[label]:>9.2f} {100.0 * class_area[label] / total:>10.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
