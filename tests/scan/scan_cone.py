#!/usr/bin/env python3
# ============================================================================
# scan_cone.py : netlists cut to the fan-in of scan_out
# ============================================================================

# With scan_en held at 1 a scan flop's D input cannot reach its output, so
# the fan-in of scan_out stops there. Every other pin is followed: SI, SE and
# CLK, buffers, and the scan ports of a partition instance. Cells outside
# that fan-in are dropped, and the modules keep their ports and wires.

import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}   # port bit -> input or output
        self.ports = {}        # port name -> list of bits, most significant first
        self.wires = {}        # bus wire name -> list of bits
        self.statements = []   # (kind, text, details)


def bits(name, bounds):
    if bounds is None:
        return [name]
    msb, lsb = bounds
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def parse(text):
    tokens = [(match.group(), match.start(), match.end()) for match in TOKEN.finditer(text)]
    modules = {}
    position = 0

    def take():
        nonlocal position
        token = tokens[position][0]
        position += 1
        return token

    def peek():
        return tokens[position][0]

    def reference(module):
        """One connection: a list of net bits."""
        token = take()
        if token == "{":
            found = []
            while True:
                found += reference(module)
                separator = take()
                if separator == "}":
                    return found
        if re.match(r"\d+'", token) or token.isdigit():
            return [None]
        if peek() == "[":
            take()
            index = take()
            if peek() == ":":
                take()
                low = take()
                take()
                return bits(token, (int(index), int(low)))
            take()
            return [f"{token}[{index}]"]
        if token in module.ports:
            return module.ports[token]
        if token in module.wires:
            return module.wires[token]
        return [token]

    while position < len(tokens):
        if take() != "module":
            continue
        module = Module(take())
        modules[module.name] = module
        while take() != ";":
            pass
        while True:
            start = tokens[position][1]
            keyword = take()
            if keyword == "endmodule":
                break
            if keyword in ("input", "output", "inout", "wire"):
                bounds = None
                if peek() == "[":
                    take()
                    msb = int(take())
                    take()
                    lsb = int(take())
                    take()
                    bounds = (msb, lsb)
                names = []
                while True:
                    names.append(take())
                    if take() == ";":
                        break
                for name in names:
                    if keyword == "wire":
                        if bounds is not None:
                            module.wires[name] = bits(name, bounds)
                    else:
                        module.ports[name] = bits(name, bounds)
                        for bit in module.ports[name]:
                            module.directions[bit] = keyword
                module.statements.append(("declaration", text[start:tokens[position - 1][2]], None))
                continue
            if keyword == "assign":
                target = reference(module)
                take()
                source = reference(module)
                take()
                module.statements.append(("assign", text[start:tokens[position - 1][2]], (target, source)))
                continue
            master = keyword
            instance = take()
            take()
            pins = {}
            while peek() != ")":
                take()
                pin = take()
                take()
                pins[pin] = reference(module) if peek() != ")" else []
                take()
                if peek() == ",":
                    take()
            take()
            take()
            module.statements.append(("instance", text[start:tokens[position - 1][2]], (master, instance, pins)))
    return modules


def cell_directions(paths):
    """Pin directions of the leaf models, plain or ANSI port lists."""
    directions = {}
    declaration = re.compile(r"^\s*(input|output)\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?(\w+)")
    for path in paths.split(","):
        module = None
        for line in open(path):
            words = line.replace("(", " ").split()
            if words and words[0] == "module":
                module = directions.setdefault(words[1], {})
                continue
            match = declaration.match(line)
            if match and module is not None:
                module[match.group(2)] = match.group(1)
    return directions


def reduce(module, cells, reaches, needed):
    """Keep the statements that drive the needed bits; return the input bits reached."""
    drivers = {}
    for number, (kind, _, details) in enumerate(module.statements):
        if kind == "assign":
            for target, source in zip(details[0], details[1]):
                drivers[target] = (number, [source])
        elif kind == "instance":
            master, instance, pins = details
            if master in cells:
                for pin, nets in pins.items():
                    if cells[master].get(pin) == "output":
                        for net in nets:
                            drivers[net] = (number, None)
            elif master in reaches:
                ports = modules[master].ports
                for pin, nets in pins.items():
                    for bit, net in zip(ports[pin], nets):
                        if modules[master].directions.get(bit) == "output":
                            drivers[net] = (number, bit)
            elif pins:
                sys.exit(f"scan_cone: no model for {master} ({instance}) in {module.name}")

    kept = set()
    reached = set()
    pending = list(needed)
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        if module.directions.get(net) == "input":
            reached.add(net)
            continue
        if net not in drivers:
            continue
        number, detail = drivers[net]
        kept.add(number)
        kind, _, details = module.statements[number]
        if kind == "assign":
            pending += detail
            continue
        master, instance, pins = details
        if master in cells:
            scan_flop = "SE" in cells[master]
            for pin, nets in pins.items():
                if cells[master].get(pin) == "input" and not (scan_flop and pin == "D"):
                    pending += nets
        else:
            if detail not in reaches[master]["outputs"]:
                sys.exit(f"scan_cone: {module.name} needs {instance}/{detail}, outside its scan fan-in")
            ports = modules[master].ports
            for pin, nets in pins.items():
                for bit, net in zip(ports[pin], nets):
                    if bit in reaches[master]["inputs"]:
                        pending.append(net)

    lines = []
    for number, (kind, text, _) in enumerate(module.statements):
        if kind == "declaration" or number in kept:
            lines.append("  " + text)
    port_names = ", ".join(module.ports)
    body = "\n".join(lines)
    return reached, f"module {module.name} ({port_names});\n{body}\nendmodule\n", len(kept)


if len(sys.argv) != 5:
    sys.exit("usage: scan_cone.py MODELS,... TOP OUTPUT_DIR NETLIST,...")
cells = cell_directions(sys.argv[1])
top = sys.argv[2]
output = sys.argv[3]
modules = {}
for path in sys.argv[4].split(","):
    modules.update(parse(open(path).read()))
if top not in modules:
    sys.exit(f"scan_cone: no module {top}")

# Partitions first, each cut to its own scan outputs
reaches = {}
order = [name for name in modules if name != top] + [top]
for name in order:
    module = modules[name]
    needed = [bit for port, port_bits in module.ports.items() if port == "scan_out" for bit in port_bits]
    if not needed:
        sys.exit(f"scan_cone: {name} has no scan_out")
    reached, text, count = reduce(module, cells, reaches, needed)
    reaches[name] = {"inputs": reached, "outputs": set(needed)}
    with open(f"{output}/{name}.v", "w") as handle:
        handle.write(text)
    print(f"scan_cone: {name} keeps {count} of {sum(kind == 'instance' for kind, _, _ in module.statements)} cells,"
          f" reached from {' '.join(sorted({bit.split('[')[0] for bit in reached}))}")
