#!/usr/bin/env python3
# ============================================================================
# cell_models.py : zero-delay Verilog models from Liberty functions
# ============================================================================
import gzip
import re
import sys


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    return re.sub(r"/\*.*?\*/", "", text, flags=re.S)


HEADER = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{")
BRACE = re.compile(r"[{}]")


def groups(text, start, end):
    """Yield (kind, argument, body start, body end) of the groups in a span."""
    position = start
    while True:
        match = HEADER.search(text, position, end)
        if not match:
            return
        depth = 1
        for brace in BRACE.finditer(text, match.end()):
            depth += 1 if brace.group() == "{" else -1
            if not depth:
                break
        yield match.group(1), match.group(2).strip().strip('"'), match.end(), brace.start()
        position = brace.end()


def attribute(text, start, end, name):
    match = re.compile(r"(?:^|[\s;{])" + name + r'\s*:\s*"?([^";]*)"?\s*;').search(text, start, end)
    return match.group(1).strip() if match else None


def expression(liberty):
    """Liberty boolean syntax to Verilog."""
    text = liberty.replace("!", "~").replace("*", "&").replace("+", "|")
    # Juxtaposition is also an AND in Liberty.
    text = re.sub(r"(\w|\))\s+(?=[\w(~])", r"\1 & ", text)
    return text


# Integrated clock gates, whose latch Liberty gives only as a statetable.
# Precontrol gates latch the test pin with the enable, postcontrol gates
# add it after the latch.
def clock_gate_module(text, name, start, end, style):
    pins = {}
    for kind, argument, body, close in groups(text, start, end):
        if kind != "pin":
            continue
        for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
            if attribute(text, body, close, role) == "true":
                pins[role] = argument
    clock = pins.get("clock_gate_clock_pin")
    enable = pins.get("clock_gate_enable_pin")
    test = pins.get("clock_gate_test_pin")
    output = pins.get("clock_gate_out_pin")
    if not (clock and enable and output) or not style.startswith("latch_posedge"):
        return None
    latched = enable
    after = ""
    if test and style.endswith("postcontrol"):
        after = f" | {test}"
    elif test:
        latched = f"{enable} | {test}"
    inputs = [pin for pin in (clock, enable, test) if pin]
    lines = [f"module {name} ({', '.join(inputs + [output])});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {output};", "  reg enabled;"]
    lines.append(f"  always @({' or '.join(inputs)})")
    lines.append(f"    if (!{clock}) enabled = {latched};")
    gate = f"(enabled{after})" if after else "enabled"
    lines.append(f"  assign {output} = {clock} & {gate};")
    lines.append("endmodule")
    return "\n".join(lines)


def cell_module(text, name, start, end):
    inputs, outputs, functions = [], [], {}
    flop = None
    style = attribute(text, start, end, "clock_gating_integrated_cell")
    if style:
        return clock_gate_module(text, name, start, end, style)
    # Other latches have no model here, so a netlist that holds one fails
    # to elaborate.
    for kind, argument, body, close in groups(text, start, end):
        if kind == "pin":
            direction = attribute(text, body, close, "direction")
            function = attribute(text, body, close, "function")
            if direction == "input":
                inputs.append(argument)
            elif direction == "output":
                outputs.append(argument)
                functions[argument] = function
        elif kind == "ff":
            names = [part.strip() for part in argument.split(",")]
            flop = {
                "state": names[0],
                "inverse": names[1] if len(names) > 1 else None,
                "clock": attribute(text, body, close, "clocked_on"),
                "next": attribute(text, body, close, "next_state"),
                "clear": attribute(text, body, close, "clear"),
                "preset": attribute(text, body, close, "preset"),
            }
        elif kind in ("latch", "statetable"):
            return None
    if not outputs or any(functions[pin] is None for pin in outputs):
        return None

    lines = [f"module {name} ({', '.join(inputs + outputs)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]
    if flop:
        state = flop["state"]
        lines.append(f"  reg {state};")
        if flop["inverse"]:
            lines.append(f"  wire {flop['inverse']} = ~{state};")
        clock = expression(flop["clock"])
        if flop["clear"] or flop["preset"]:
            events = [f"posedge {clock}"]
            branch = "if"
            body = []
            for kind, value in (("clear", "1'b0"), ("preset", "1'b1")):
                if flop[kind]:
                    lines.append(f"  wire {kind} = {expression(flop[kind])};")
                    events.append(f"posedge {kind}")
                    body.append(f"    {branch} ({kind}) {state} <= {value};")
                    branch = "else if"
            lines.append(f"  always @({' or '.join(events)})")
            lines += body
            lines.append(f"    else {state} <= {expression(flop['next'])};")
        else:
            lines.append(f"  always @(posedge {clock})")
            lines.append(f"    {state} <= {expression(flop['next'])};")
    for pin in outputs:
        lines.append(f"  assign {pin} = {expression(functions[pin])};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: cell_models.py OUTPUT LIBERTY...")
    written = set()
    modules = []
    for path in sys.argv[2:]:
        text = read(path)
        for library_kind, _, body, close in groups(text, 0, len(text)):
            if library_kind != "library":
                continue
            for kind, name, start, end in groups(text, body, close):
                if kind != "cell" or name in written:
                    continue
                module = cell_module(text, name, start, end)
                if module:
                    modules.append(module)
                    written.add(name)
    with open(sys.argv[1], "w") as handle:
        handle.write("// Zero-delay models written from Liberty functions\n\n")
        handle.write("\n\n".join(modules) + "\n")
    print(f"cell_models: {len(modules)} cells")


if __name__ == "__main__":
    main()
