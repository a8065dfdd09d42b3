#!/usr/bin/env python3
# Scan chain tracer

import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_PASS_PINS = ("CLK", "A")


def bare(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = []
        self.aliases = []

    def port_bits(self, port):
        """Return the bits of a port, most significant first."""
        width = self.ports[port][1]
        if width is None:
            return [port]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{port}[{bit}]" for bit in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, cell, name, start):
        self.cell = cell
        self.name = name
        self.pins = {}
        self.start = start
        self.end = None


def parse_expression(tokens, index):
    """Return the nets of one connection, most significant first, and the next index."""
    if tokens[index][0] == "{":
        nets = []
        index += 1
        while tokens[index][0] != "}":
            if tokens[index][0] == ",":
                index += 1
                continue
            part, index = parse_expression(tokens, index)
            nets.extend(part)
        return nets, index + 1
    name = bare(tokens[index][0])
    index += 1
    if index < len(tokens) and tokens[index][0] == "[":
        name += "[" + tokens[index + 1][0] + "]"
        index += 3
    return [name], index


def parse_netlist(path):
    """Read a structural netlist into modules of ports, instances and assigns."""
    try:
        text = open(path).read()
    except OSError as error:
        raise SystemExit(f"trace: cannot read {path}: {error}")
    text = re.sub(r"//[^\n]*", lambda match: " " * len(match.group(0)), text)
    tokens = [(match.group(0), match.start(), match.end()) for match in TOKEN.finditer(text)]
    modules = {}
    index = 0
    while index < len(tokens):
        if tokens[index][0] != "module":
            index += 1
            continue
        module = Module(bare(tokens[index + 1][0]))
        modules[module.name] = module
        while tokens[index][0] != ";":
            index += 1
        index += 1
        while tokens[index][0] != "endmodule":
            word = tokens[index][0]
            if word in ("input", "output", "inout", "wire"):
                index += 1
                width = None
                if tokens[index][0] == "[":
                    width = (int(tokens[index + 1][0]), int(tokens[index + 3][0]))
                    index += 5
                while tokens[index][0] != ";":
                    if tokens[index][0] != "," and word != "wire":
                        module.ports[bare(tokens[index][0])] = (word, width)
                    index += 1
                index += 1
            elif word == "assign":
                left, index = parse_expression(tokens, index + 1)
                right, index = parse_expression(tokens, index + 1)
                module.aliases.extend(zip(left, right))
                index += 1
            else:
                if tokens[index + 1][0] == "#" or tokens[index + 2][0] != "(":
                    raise SystemExit(f"trace: cannot read the instance of {word} in {path}")
                instance = Instance(word, bare(tokens[index + 1][0]), tokens[index][1])
                index += 3
                while tokens[index][0] != ")":
                    if tokens[index][0] == ",":
                        index += 1
                        continue
                    pin = bare(tokens[index + 1][0])
                    index += 3
                    nets = []
                    if tokens[index][0] != ")":
                        nets, index = parse_expression(tokens, index)
                    instance.pins[pin] = nets
                    index += 1
                instance.end = tokens[index + 1][2]
                module.instances.append(instance)
                index += 2
        index += 1
    return modules, text


class Design:
    """Connectivity of one module, with the modules it instantiates as blocks."""

    def __init__(self, modules, name):
        self.modules = modules
        self.module = modules[name]
        self.alias = {}
        for left, right in self.module.aliases:
            self.alias[self.find(left)] = self.find(right)
        self.loads = defaultdict(list)
        self.drivers = {}
        for instance in self.module.instances:
            block = modules.get(instance.cell)
            for pin, nets in instance.pins.items():
                if block is not None:
                    bits = block.port_bits(pin)
                    direction = block.ports[pin][0]
                else:
                    bits = [pin] * len(nets)
                    direction = "output" if pin in OUTPUT_PINS else "input"
                for bit, net in zip(bits, nets):
                    net = self.find(net)
                    if direction == "output":
                        self.drivers[net] = instance
                    else:
                        self.loads[net].append((instance, bit))
        self.out_ports = defaultdict(list)
        for port, (direction, _) in self.module.ports.items():
            if direction == "output":
                for bit in self.module.port_bits(port):
                    self.out_ports[self.find(bit)].append(bit)

    def find(self, net):
        while net in self.alias and self.alias[net] != net:
            net = self.alias[net]
        return net

    def successors(self, net, out_prefix):
        """Follow a net through buffers and inverters to scan inputs and scan outputs."""
        found = []
        pending = [(self.find(net), 0)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.out_ports.get(net, []):
                if port.startswith(out_prefix + "["):
                    found.append(("port", port, inverted))
            for instance, pin in self.loads.get(net, []):
                output = instance.pins.get("Y") or []
                if SCAN_FLOP.match(instance.cell) and pin == "SI":
                    found.append(("flop", instance, inverted))
                elif instance.cell in self.modules and pin.startswith("scan_in["):
                    found.append(("block", (instance, pin), inverted))
                elif BUFFER.match(instance.cell) and pin == "A" and output:
                    pending.append((self.find(output[0]), inverted))
                elif INVERTER.match(instance.cell) and pin == "A" and output:
                    pending.append((self.find(output[0]), inverted ^ 1))
        return found

    def clock_source(self, net):
        """Follow a clock net back through buffers and clock gates to a port."""
        net = self.find(net)
        for _ in range(64):
            if net in self.module.ports or re.sub(r"\[\d+\]$", "", net) in self.module.ports:
                return net
            driver = self.drivers.get(net)
            if driver is None:
                return None
            sources = [driver.pins[pin] for pin in CLOCK_PASS_PINS if driver.pins.get(pin)]
            if not sources:
                return None
            net = self.find(sources[0][0])
        return None


def trace_chain(designs, name, in_bit, visited, scope=""):
    """Return the flops, the inversion, the end port, the clocks and any fault of one chain."""
    design = designs[name]
    expected_out = "scan_out" + in_bit[in_bit.index("["):]
    net = in_bit
    flops = 0
    inverted = 0
    clocks = set()
    while True:
        found = design.successors(net, "scan_out")
        if len(found) != 1:
            kind = "breaks" if not found else "forks"
            return flops, inverted, None, clocks, f"{kind} after {flops} flops at net {net}"
        kind, item, parity = found[0]
        inverted ^= parity

        # End at the chain's own scan output
        if kind == "port":
            if item != expected_out:
                return flops, inverted, item, clocks, f"ends at {item}"
            return flops, inverted, item, clocks, None

        # Pass through a block's chain and come out at its scan output
        if kind == "block":
            instance, pin = item
            block_flops, block_inverted, block_end, block_clocks, fault = trace_chain(
                designs, instance.cell, pin, visited, f"{scope}{instance.name}/")
            flops += block_flops
            inverted ^= block_inverted
            for clock in block_clocks:
                source = None
                if clock in instance.pins and instance.pins[clock]:
                    source = design.clock_source(instance.pins[clock][0])
                clocks.add(source or f"{instance.name}/{clock}")
            if fault:
                return flops, inverted, None, clocks, f"inside {instance.name}: {fault}"
            block_bits = designs[instance.cell].module.port_bits("scan_out")
            net = instance.pins["scan_out"][block_bits.index(block_end)]
            continue

        # Step through one scan flop, which inverts
        key = scope + item.name
        if key in visited:
            return flops, inverted, None, clocks, f"loops back at {item.name}"
        visited.add(key)
        flops += 1
        inverted ^= 1
        clocks.add(design.clock_source(item.pins["CLK"][0]) or "no port")
        net = item.pins["QN"][0]


def count_flops(designs, name):
    count = 0
    for instance in designs[name].module.instances:
        if SCAN_FLOP.match(instance.cell):
            count += 1
        elif instance.cell in designs:
            count += count_flops(designs, instance.cell)
    return count


def load_designs(paths, top):
    modules = {}
    for path in paths:
        modules.update(parse_netlist(path)[0])
    if top not in modules:
        raise SystemExit(f"trace: no module {top}")
    return {name: Design(modules, name) for name in modules}


def trace(args):
    designs = load_designs(args.netlist, args.top)
    chains = designs[args.top].module.port_bits("scan_in")[::-1]
    lengths = []
    inversions = []
    faults = 0
    visited = set()
    print(f"trace: {args.top}, {len(chains)} chains", flush=True)

    # Trace each chain from its scan input
    for index, port in enumerate(chains):
        flops, inverted, _, clocks, fault = trace_chain(designs, args.top, port, visited)
        if fault:
            faults += 1
            lengths.append(-1)
            inversions.append(0)
            print(f"trace: chain {index} FAULT, {fault}")
            continue
        lengths.append(flops)
        inversions.append(inverted)
        if len(clocks) != 1:
            faults += 1
            print(f"trace: chain {index} FAULT, crosses clocks {', '.join(sorted(clocks))}")
        state = "inverted" if inverted else "true"
        print(f"trace: chain {index}, {flops} flops, {state}, clock {', '.join(sorted(clocks))}")

    # Count every scan flop of the hierarchy against those on chains
    total = count_flops(designs, args.top)
    print(f"trace: {len(visited)} of {total} scan flops lie on the chains")
    if len(visited) != total:
        faults += 1
        print("trace: FAULT, scan flops off every chain")

    # Write the chains for the testbench
    if args.svh:
        with open(args.svh, "w") as out:
            out.write(f"localparam int CHAIN_COUNT = {len(chains)};\n")
            out.write("localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{"
                      + ", ".join(str(value) for value in lengths) + "};\n")
            out.write("localparam bit CHAIN_INVERTED [CHAIN_COUNT] = '{"
                      + ", ".join(str(value) for value in inversions) + "};\n")
    return 1 if faults else 0


def escape(net):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?", net):
        return net
    return "\\" + net + " "


def break_chain(args):
    """Move the SI pin of one flop of chain 0 to the output of a flop of chain 1."""
    modules, text = parse_netlist(args.netlist[0])
    design = Design(modules, args.top)

    # Walk the first flops of chains 0 and 1
    flops = {}
    for chain in (0, 1):
        net = f"scan_in[{chain}]"
        order = []
        for _ in range(args.position + 1):
            found = design.successors(net, "scan_out")
            if len(found) != 1 or found[0][0] != "flop":
                raise SystemExit(f"break: chain {chain} has no flop {len(order)} of its own")
            order.append(found[0][1])
            net = found[0][1].pins["QN"][0]
        flops[chain] = order

    # Rewrite the SI connection of the victim in the netlist text
    victim = flops[0][args.position // 4]
    source = flops[1][args.position]
    old_net = victim.pins["SI"][0]
    new_net = source.pins["QN"][0]
    block = text[victim.start:victim.end]
    pattern = re.compile(r"\.SI\(\s*" + re.escape(escape(old_net)) + r"\s*\)")
    changed, count = pattern.subn(lambda match: ".SI(" + escape(new_net) + ")", block)
    if count != 1:
        raise SystemExit(f"break: SI of {victim.name} not found once")
    with open(args.output, "w") as out:
        out.write(text[:victim.start] + changed + text[victim.end:])
    print(f"break: {victim.name} SI moved from {old_net} to {new_net} ({source.name} QN)")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["trace", "break"])
    parser.add_argument("--top", required=True)
    parser.add_argument("--svh")
    parser.add_argument("--output")
    parser.add_argument("--position", type=int, default=400)
    parser.add_argument("netlist", nargs="+")
    args = parser.parse_args()
    if args.action == "trace":
        return trace(args)
    return break_chain(args)


if __name__ == "__main__":
    sys.exit(main())
