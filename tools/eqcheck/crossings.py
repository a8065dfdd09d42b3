#!/usr/bin/env python3
# Inputs and bad copies for the crossing proof

import re
import sys

REQUEST_STAGE = r"\u_register_port.u_request_sync.stage1$_DFF_P_"


def top_span(text, top):
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\(", text)
    if not start:
        sys.exit("crossings: no module %s" % top)
    end = text.index("endmodule", start.start())
    return start.start(), end


def without_port(text, top, port):
    begin, end = top_span(text, top)
    body = text[begin:end]

    # Take the port off the header
    header = re.compile(r"(module\s+" + re.escape(top) + r"\s*\()(.*?)(\)\s*;)", re.S)
    match = header.search(body)
    ports = [name.strip() for name in match.group(2).split(",")]
    if port not in ports:
        sys.exit("crossings: %s has no port %s" % (top, port))
    ports.remove(port)
    body = body[:match.start(2)] + ", ".join(ports) + body[match.end(2):]

    # Turn its declaration into a wire, once
    declaration = re.compile(r"\boutput(\s+\[\d+:\d+\])?\s+" + re.escape(port) + r"\s*;")
    found = declaration.search(body)
    if not found:
        sys.exit("crossings: no output declaration of %s" % port)
    if re.search(r"\bwire(\s+\[\d+:\d+\])?\s+" + re.escape(port) + r"\s*;", body):
        body = body[:found.start()] + body[found.end():]
    else:
        body = body[:found.start()] + "wire%s %s;" % (found.group(1) or "", port) + body[found.end():]
    return text[:begin] + body + text[end:]


def inputs(words, netlist, folder, top):
    golden = open(words).read()
    candidate = open(netlist).read()

    # Copy the black boxes of the reference for the netlist
    boxes = re.findall(r"\(\*\s*blackbox\s*\*\)\s*module\b.*?endmodule", golden, re.S)
    if not boxes:
        sys.exit("crossings: the reference holds no black box")
    open(folder + "/boxes.v", "w").write("\n".join(boxes) + "\n")

    # Leave the scan outputs, which the layout stitches, out of both
    open(folder + "/words.v", "w").write(without_port(golden, top, "scan_out"))
    open(folder + "/netlist.v", "w").write(without_port(candidate, top, "scan_out"))
    print("crossings: wrote %d black boxes, the reference and the netlist into %s" % (len(boxes), folder))


def registers(text):
    return set(re.findall(r"^\s*(?:DFF|SDF|ICG)\w*\s+(\S+)\s*\(", text, re.M))


def names(synthesized, routed):
    # Pair every register and clock gate of the synthesized top with one of
    # the routed netlist, by instance name
    before = registers(open(synthesized).read())
    after = registers(open(routed).read())
    for name in sorted(before - after)[:10]:
        print("crossings: %s is missing from the routed netlist" % name)
    for name in sorted(after - before)[:10]:
        print("crossings: %s is new in the routed netlist" % name)
    if before != after:
        sys.exit("crossings: %d registers lost and %d added by the layout"
                 % (len(before - after), len(after - before)))
    print("crossings: all %d registers and clock gates keep their names in the routed netlist" % len(before))


def function_copy(netlist, target):
    # Tie every scan input to 0. With scan_en held at 0 the scan inputs carry
    # no function, but the control rule still counts them as readers and data.
    text, count = re.subn(r"\.SI\(\s*[^\s)]+\s*\)", ".SI(1'b0)", open(netlist).read())
    if count == 0:
        sys.exit("crossings: %s has no scan input to tie" % netlist)
    open(target, "w").write(text)
    print("crossings: tied %d scan inputs to 0 in %s" % (count, target))


def instance(text, name):
    start = text.find(name + " ")
    if start < 0:
        sys.exit("crossings: no instance %s" % name)
    end = text.index(");", start) + 2
    return start, end


def pin_net(block, pin):
    match = re.search(r"\." + pin + r"\(\s*([^\s)]+)\s*\)", block)
    if not match:
        sys.exit("crossings: no pin %s in %s" % (pin, block[:80]))
    return match.group(1)


def mutant(kind, netlist, target):
    text = open(netlist).read()
    begin, end = instance(text, REQUEST_STAGE)
    stage = text[begin:end]
    data = pin_net(stage, "D")

    if kind == "gate":
        # Turn the cell that drives the first request stage into its opposite
        driver = re.search(r"\n\s*(\w+)\s+(\S+)\s*\(([^;]*?)\.Y\(\s*" + re.escape(data) + r"\s*\)", text)
        if not driver:
            sys.exit("crossings: no cell drives %s" % data)
        cell = driver.group(1)
        if cell.startswith("INV"):
            swapped = "BUFx2_ASAP7_75t_R"
        elif cell.startswith(("BUF", "HB")):
            swapped = "INVx1_ASAP7_75t_R"
        else:
            sys.exit("crossings: %s drives %s, neither an inverter nor a buffer" % (cell, data))
        text = text[:driver.start(1)] + swapped + text[driver.end(1):]
        print("crossings: %s %s now %s, on the request synchronizer input" % (cell, driver.group(2), swapped))
    elif kind == "pulse":
        # Rebuild the first request stage's data as (d & reg_req) | (d & !reg_req), the
        # same value with a pulse on every edge of reg_req
        stage = stage.replace(".D(%s)" % data, ".D(crossing_mutant_d)", 1)
        stage += ("\n  INVx1_ASAP7_75t_R crossing_mutant_inv (.A(reg_req), .Y(crossing_mutant_n));"
                  "\n  AO22x1_ASAP7_75t_R crossing_mutant_ao (.A1(%s), .A2(reg_req), .B1(%s),"
                  " .B2(crossing_mutant_n), .Y(crossing_mutant_d));" % (data, data))
        text = text[:begin] + stage + text[end:]
        first_wire = re.search(r"\n(\s*)wire\b", text)
        text = (text[:first_wire.start() + 1] + "  wire crossing_mutant_n;\n  wire crossing_mutant_d;\n"
                + text[first_wire.start() + 1:])
        print("crossings: %s takes its data through an AO22 with reg_req" % REQUEST_STAGE)
    else:
        sys.exit("crossings: unknown mutant %s" % kind)
    open(target, "w").write(text)


if __name__ == "__main__":
    if len(sys.argv) == 6 and sys.argv[1] == "inputs":
        inputs(*sys.argv[2:])
    elif len(sys.argv) == 5 and sys.argv[1] == "mutant":
        mutant(*sys.argv[2:])
    elif len(sys.argv) == 4 and sys.argv[1] == "names":
        names(*sys.argv[2:])
    elif len(sys.argv) == 4 and sys.argv[1] == "function":
        function_copy(*sys.argv[2:])
    else:
        sys.exit("usage: crossings.py inputs WORDS NETLIST FOLDER TOP | mutant gate|pulse NETLIST TARGET"
                 " | names SYNTHESIZED ROUTED | function NETLIST TARGET")
