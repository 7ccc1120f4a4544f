#!/usr/bin/env python3
# ============================================================================
# duty_table.py : load duty of every register bank in the workload run
# ============================================================================

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
GATE_MODEL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "kit_icg_model.v")
GATE_CELL = "ICGx2_ASAP7_75t_L"
BENCH = "tb/murrelet_hmu_tb.sv"
BENCH_TOP = "murrelet_hmu_tb"
PARTITIONS = ["hmu_ingress", "hmu_slice"]

# level, module, instance under the bench, design description
LEVELS = [
    ("slice",   "hmu_slice",    "dut.u_slice0", "designs/hmu_slice.json"),
    ("ingress", "hmu_ingress",  "dut.u_ingress", "designs/hmu_ingress.json"),
    ("top",     "murrelet_hmu", "dut",           "designs/murrelet_hmu.json"),
]
CLOCKS = ["clk", "ring_clk"]

FLOP_TYPES = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe",
              "$aldff", "$aldffe", "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr",
              "$ff", "$mem", "$mem_v2"}
NAME = re.compile(r"^[A-Za-z_]\w*(\[\d+\])*(\.[A-Za-z_]\w*(\[\d+\])*)*$")
WINDOW = re.compile(r"^measured \d+ records in cycles (\d+) to (\d+)\s*$")


class DutyError(Exception):
    pass


def run(command, log, cwd=None, timeout=900):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                timeout=timeout)
    if result.returncode != 0:
        tail = open(log).read().splitlines()[-15:]
        raise DutyError("%s failed (exit %d), see %s:\n  %s" % (command[0], result.returncode, log,
                                                               "\n  ".join(tail)))


# ============================================================================
# Sources
# ============================================================================

def extract_commit(commit, work):
    rtl = os.path.join(work, "rtl_" + commit)
    if os.path.isdir(rtl):
        shutil.rmtree(rtl)
    listing = subprocess.run(["git", "-C", ROOT, "ls-tree", "-r", "--name-only", commit, "rtl/"],
                             capture_output=True, text=True)
    if listing.returncode != 0 or not listing.stdout.strip():
        raise DutyError("no rtl/ at commit %s: %s" % (commit, listing.stderr.strip()))
    for path in listing.stdout.split():
        target = os.path.join(rtl, os.path.relpath(path, "rtl"))
        os.makedirs(os.path.dirname(target), exist_ok=True)
        content = subprocess.run(["git", "-C", ROOT, "show", "%s:%s" % (commit, path)],
                                 capture_output=True, check=True).stdout
        with open(target, "wb") as handle:
            handle.write(content)
    return rtl


def level_files(rtl, design):
    with open(os.path.join(ROOT, design)) as handle:
        patterns = json.load(handle)["files"]
    files = []
    for pattern in patterns:
        if not pattern.startswith("rtl/"):
            raise DutyError("%s: source %s is outside rtl/" % (design, pattern))
        files += sorted(glob.glob(os.path.join(rtl, pattern[4:])))
    if not files:
        raise DutyError("%s names no file that exists in %s" % (design, rtl))
    return sorted(set(files))


# ============================================================================
# Registers and enables from Yosys
# ============================================================================

def synthesize(level, module, files, rtl, work):
    models = sorted(glob.glob(os.path.join(rtl, "models", "*.v")))
    script = os.path.join(work, "%s.ys" % level)
    netlist = os.path.join(work, "%s.json" % level)
    lines = ["read_verilog -lib %s" % " ".join(models + [GATE_MODEL]),
             "read_verilog %s" % " ".join(files),
             "hierarchy -check -top %s" % module]
    if module == "murrelet_hmu":
        lines += ["blackbox %s" % " ".join(PARTITIONS),
                  "hierarchy -top %s" % module]
    # Tag each register before flattening: afterwards a net carries the
    # names of every port it passes, and only the tag tells the register.
    lines += ["proc",
              "setattr -set duty_register 1 t:$*dff* %co:+[Q] w:* %i",
              "flatten",
              "memory -nordff",
              "opt",
              "opt_dff",
              "opt_clean",
              "write_json %s" % netlist]
    with open(script, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    run(["yosys", "-q", "-l", os.path.join(work, "%s_yosys.log" % level), script],
        os.path.join(work, "%s_yosys.out" % level))
    with open(netlist) as handle:
        return json.load(handle)["modules"][module]


class Level:
    def __init__(self, name, module, instance, netlist):
        self.name = name
        self.module = module
        self.instance = instance
        self.cells = netlist["cells"]
        self.names = {}
        self.wires = {}
        self.driver = {}
        for wire, entry in netlist["netnames"].items():
            if entry.get("hide_name") or not NAME.match(wire):
                continue
            tagged = str(entry["attributes"].get("duty_register", "0")).strip("0") != ""
            self.wires[wire] = entry
            for position, bit in enumerate(entry["bits"]):
                if isinstance(bit, int):
                    self.names.setdefault(bit, []).append((wire, position, tagged))
        for cell, entry in self.cells.items():
            directions = entry.get("port_directions", {})
            for port, bits in entry["connections"].items():
                if directions.get(port) == "output":
                    for position, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.driver[bit] = (cell, port, position)

    def public(self, bit):
        candidates = self.names.get(bit, [])
        if not candidates:
            return None
        return min(candidates, key=lambda item: (not item[2], item[0].count("."), len(item[0]), item[0]))

    def reference(self, wire, position):
        entry = self.wires[wire]
        width = len(entry["bits"])
        offset = entry.get("offset", 0)
        index = offset + (width - 1 - position if entry.get("upto") else position)
        return wire, index


def register_of(level, bit, memories):
    candidates = level.names.get(bit, [])
    tagged = sorted(item for item in candidates if item[2])
    if tagged:
        return tagged
    words = sorted(item for item in candidates if re.sub(r"\[\d+\]$", "", item[0]) in memories)
    return words


class Probe:
    """Copies the logic cones of load conditions into a module of its own."""

    def __init__(self, level):
        self.level = level
        self.cells = {}
        self.inputs = {}
        self.next_bit = 1 + max([b for e in level.cells.values() for bits in e["connections"].values()
                                 for b in bits if isinstance(b, int)] + [1])
        self.outputs = {"load": [], "check": []}

    def fresh(self, count=1):
        bits = list(range(self.next_bit, self.next_bit + count))
        self.next_bit += count
        return bits

    def source(self, bit, owner):
        if not isinstance(bit, int):
            return bit
        named = self.level.public(bit)
        if named:
            wire, position, _ = named
            if wire not in self.inputs:
                self.inputs[wire] = self.fresh(len(self.level.wires[wire]["bits"]))
            return self.inputs[wire][position]
        self.copy_cone(bit, owner)
        return bit

    def copy_cone(self, start, owner):
        stack = [start]
        while stack:
            bit = stack.pop()
            if bit not in self.level.driver:
                raise DutyError("%s: cannot resolve the load of %s: net %d has no driver and no name"
                                % (self.level.name, owner, bit))
            cell, port, _ = self.level.driver[bit]
            if cell in self.cells:
                continue
            entry = self.level.cells[cell]
            kind = entry["type"]
            if not kind.startswith("$") or kind in FLOP_TYPES or "port_directions" not in entry:
                raise DutyError("%s: cannot resolve the load of %s: it depends on %s output %s of %s, "
                                "which has no name in the RTL" % (self.level.name, owner, kind, port, cell))
            connections = {}
            for name, bits in entry["connections"].items():
                if entry["port_directions"][name] == "output":
                    connections[name] = bits
                    continue
                mapped = []
                for b in bits:
                    if isinstance(b, int) and self.level.public(b) is None:
                        stack.append(b)
                        mapped.append(b)
                    else:
                        mapped.append(self.source(b, owner))
                connections[name] = mapped
            self.cells[cell] = {"type": kind, "parameters": entry["parameters"],
                                "port_directions": entry["port_directions"], "connections": connections}

    def cell(self, kind, parameters, inputs, width=1):
        output = self.fresh(width)
        name = "$duty$%d" % len(self.cells)
        directions = {port: "input" for port in inputs}
        directions["Y"] = "output"
        connections = dict(inputs)
        connections["Y"] = output
        self.cells[name] = {"type": kind, "parameters": parameters,
                            "port_directions": directions, "connections": connections}
        return output

    def unary(self, kind, bits):
        return self.cell(kind, {"A_SIGNED": 0, "A_WIDTH": len(bits), "Y_WIDTH": 1}, {"A": bits})

    def binary(self, kind, a, b):
        return self.cell(kind, {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": len(a), "B_WIDTH": len(b),
                                "Y_WIDTH": 1}, {"A": a, "B": b})

    def active(self, bit, polarity, owner):
        mapped = [self.source(bit, owner)]
        return mapped if polarity else self.unary("$not", mapped)

    def module_json(self, name):
        ports = {}
        netnames = {}
        for index, (wire, bits) in enumerate(sorted(self.inputs.items())):
            ports["i%d" % index] = {"direction": "input", "bits": bits}
            netnames["i%d" % index] = {"hide_name": 0, "bits": bits, "attributes": {}}
        for port, bits in self.outputs.items():
            ports[port] = {"direction": "output", "bits": bits or ["0"]}
            netnames[port] = {"hide_name": 0, "bits": bits or ["0"], "attributes": {}}
        return {"creator": "duty_table.py", "modules": {name: {
            "attributes": {}, "ports": ports, "cells": self.cells, "netnames": netnames}}}


def parameter_bits(value, width):
    if isinstance(value, int):
        text = format(value, "0%db" % width)[-width:]
    else:
        text = str(value).rjust(width, "0")[-width:]
    return [c if c in "01" else "0" for c in reversed(text)]


def describe(level, bit, polarity, depth=3):
    """Short readable form of a one-bit condition, in the level's own names."""
    unary = {"$not": "!", "$logic_not": "!", "$reduce_or": "|", "$reduce_bool": "|",
             "$reduce_and": "&", "$reduce_xor": "^"}
    binary = {"$and": "&", "$logic_and": "&&", "$or": "|", "$logic_or": "||", "$xor": "^",
              "$eq": "==", "$ne": "!=", "$lt": "<", "$le": "<=", "$gt": ">", "$ge": ">="}

    def signal(bits, depth):
        if all(not isinstance(b, int) for b in bits):
            return "%d'b%s" % (len(bits), "".join(reversed(bits)))
        named = [level.public(b) if isinstance(b, int) else None for b in bits]
        if all(named) and len({n[0] for n in named}) == 1:
            wire = named[0][0]
            indices = [level.reference(wire, n[1])[1] for n in named]
            if len(indices) == len(level.wires[wire]["bits"]):
                return wire
            if len(indices) == 1:
                return "%s[%d]" % (wire, indices[0])
            return "%s[%d:%d]" % (wire, max(indices), min(indices))
        if len(bits) == 1:
            return expression(bits[0], depth)
        wires = []
        for n in named:
            label = n[0] if n else "..."
            if label not in wires:
                wires.append(label)
        return "{%s}" % ", ".join(wires[:3] + (["..."] if len(wires) > 3 else []))

    def expression(bit, depth):
        if not isinstance(bit, int):
            return "1'b" + bit
        named = level.public(bit)
        if named:
            return signal([bit], depth)
        if depth == 0 or bit not in level.driver:
            return "..."
        cell, _, _ = level.driver[bit]
        entry = level.cells[cell]
        kind = entry["type"]
        connections = entry["connections"]
        if kind in unary:
            return "%s%s" % (unary[kind], signal(connections["A"], depth - 1))
        if kind in binary:
            return "(%s %s %s)" % (signal(connections["A"], depth - 1), binary[kind],
                                   signal(connections["B"], depth - 1))
        if kind == "$mux":
            return "(%s ? %s : %s)" % (signal(connections["S"], depth - 1), signal(connections["B"], depth - 1),
                                       signal(connections["A"], depth - 1))
        return "%s(...)" % kind[1:]

    text = expression(bit, depth)
    if text.startswith("(") and text.endswith(")") and text.count("(") == 1:
        text = text[1:-1]
    return text if polarity else "!" + text


def collect(level):
    """Registers of the level, each with its load condition added to a probe."""
    memories = set()
    for wire in level.wires:
        match = re.match(r"^(.*)\[\d+\]$", wire)
        if match and match.group(1) not in level.wires:
            memories.add(match.group(1))
    probe = Probe(level)
    flops = []
    for cell in sorted(level.cells):
        entry = level.cells[cell]
        kind = entry["type"]
        if kind in ("$mem", "$mem_v2", "$dlatch", "$adlatch", "$dlatchsr", "$ff"):
            raise DutyError("%s: %s %s is not a register bank that this table can measure"
                            % (level.name, kind, cell))
        if kind not in FLOP_TYPES:
            continue
        p = entry["parameters"]
        c = entry["connections"]
        q = c["Q"]

        # register name of every bit
        parts = {}
        for position, bit in enumerate(q):
            owners = register_of(level, bit, memories)
            if not owners:
                raise DutyError("%s: flop %s (%s) drives bits with no register name: %s"
                                % (level.name, cell, kind, [n[0] for n in level.names.get(bit, [])]))
            parts.setdefault(owners[0][0], []).append(position)
        merged = sorted({o[0] for bit in q for o in register_of(level, bit, memories)} - set(parts))
        owner = "/".join(sorted(parts))

        if int(p.get("CLK_POLARITY", 1)) != 1:
            raise DutyError("%s: %s is clocked on the falling edge" % (level.name, owner))

        # clock, plain or through a clock gate
        clock_bit = c["CLK"][0]
        gate = None
        named = level.public(clock_bit)
        if not (named and named[0] in CLOCKS):
            if clock_bit not in level.driver or level.cells[level.driver[clock_bit][0]]["type"] != GATE_CELL:
                raise DutyError("%s: %s is clocked by %s, neither a clock port nor a %s output"
                                % (level.name, owner, named[0] if named else "net %s" % clock_bit, GATE_CELL))
            gate = level.driver[clock_bit][0]
            root = level.public(level.cells[gate]["connections"]["CLK"][0])
            if not (root and root[0] in CLOCKS):
                raise DutyError("%s: clock gate %s of %s is not fed by a clock port" % (level.name, gate, owner))
            named = root
        clock = named[0]

        # load condition of the flop itself
        d = [probe.source(b, owner) for b in c["D"]]
        q_mapped = [probe.source(b, owner) for b in q]
        enable_text = None
        exact = False
        if kind in ("$dff", "$adff"):
            own = probe.binary("$ne", d, q_mapped)
            if kind == "$adff":
                reset = probe.active(c["ARST"][0], int(p["ARST_POLARITY"]), owner)
                own = probe.binary("$and", own, probe.unary("$not", reset))
            exact = True
        elif kind == "$sdff":
            reset = probe.active(c["SRST"][0], int(p["SRST_POLARITY"]), owner)
            value = parameter_bits(p["SRST_VALUE"], len(q))
            after = probe.cell("$mux", {"WIDTH": len(q)}, {"A": d, "B": value, "S": reset}, len(q))
            own = probe.binary("$ne", after, q_mapped)
            exact = True
        elif kind in ("$dffe", "$sdffe", "$sdffce", "$adffe"):
            polarity = int(p["EN_POLARITY"])
            own = probe.active(c["EN"][0], polarity, owner)
            enable_text = describe(level, c["EN"][0], polarity)
            if kind == "$sdffe":
                reset = probe.active(c["SRST"][0], int(p["SRST_POLARITY"]), owner)
                own = probe.binary("$or", own, reset)
                enable_text += " (or reset)"
            if kind == "$adffe":
                reset = probe.active(c["ARST"][0], int(p["ARST_POLARITY"]), owner)
                own = probe.binary("$and", own, probe.unary("$not", reset))
        else:
            raise DutyError("%s: %s is a %s, whose load this table does not resolve" % (level.name, owner, kind))

        if gate:
            gate_enable = level.cells[gate]["connections"]["ENA"][0]
            load = probe.active(gate_enable, 1, owner)
            check = probe.binary("$and", load, own)
            source = "gate"
            gate_name = re.sub(r"\.u_icg$", "", gate)
            enable_text = "%s: %s" % (gate_name, describe(level, gate_enable, 1))
        else:
            load = check = own
            source = "change" if enable_text is None else "enable"
            if enable_text is None:
                enable_text = "next != current"

        flops.append({"cell": cell, "kind": kind, "clock": clock, "source": source, "enable": enable_text,
                      "exact": exact, "parts": parts, "merged": merged, "width": len(q),
                      "async": kind.startswith("$ad"),
                      "q": [level.reference(*register_of(level, b, memories)[0][:2]) + (
                          len(level.wires[register_of(level, b, memories)[0][0]]["bits"]) == 1,) for b in q]})
        probe.outputs["load"] += load
        probe.outputs["check"] += check
    if not flops:
        raise DutyError("%s: Yosys found no register" % level.name)
    return flops, probe


# ============================================================================
# Simulation
# ============================================================================

def selects(instance, bits):
    """Concatenation of hierarchical bit selects, most significant first."""
    runs = []
    for wire, index, scalar in bits:
        if runs and runs[-1][0] == wire and runs[-1][2] == index - 1:
            runs[-1][2] = index
        else:
            runs.append([wire, index, index, scalar])
    terms = []
    for wire, low, high, scalar in reversed(runs):
        path = "tb.%s.%s" % (instance, wire)
        if scalar:
            terms.append(path)
        else:
            terms.append("%s[%d]" % (path, low) if low == high else "%s[%d:%d]" % (path, high, low))
    return "{%s}" % ", ".join(terms)


def harness(levels, work, trace):
    lines = ["module duty_harness;", "", "  %s tb ();" % BENCH_TOP, "",
             "  wire clk = tb.clk;", "  wire ring_clk = tb.ring_clk;", "  wire [31:0] cycle = tb.cycle;", ""]
    for level in levels:
        count = len(level.flops)
        lines.append("  wire [%d:0] %s_load;" % (count - 1, level.name))
        lines.append("  wire [%d:0] %s_check;" % (count - 1, level.name))
        ports = ["    .i%d (tb.%s.%s)" % (index, level.instance, wire)
                 for index, wire in enumerate(sorted(level.probe.inputs))]
        ports += ["    .load (%s_load)" % level.name, "    .check (%s_check)" % level.name]
        lines.append("  duty_probe_%s u_%s (\n%s\n  );" % (level.name, level.name, ",\n".join(ports)))
        for index, flop in enumerate(level.flops):
            lines.append("  wire [%d:0] %s_q%d = %s;" % (flop["width"] - 1, level.name, index,
                                                         selects(level.instance, flop["q"])))
        lines.append("")
    lines += ["  initial begin", '    $dumpfile("%s");' % trace, "    $dumpvars(1, duty_harness);", "  end",
              "", "endmodule"]
    path = os.path.join(work, "duty_harness.sv")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


def simulate(rtl, levels, work, plusargs):
    for tool in ("verilator", "yosys"):
        if shutil.which(tool) is None:
            raise DutyError("%s is not on PATH" % tool)
    probes = []
    for level in levels:
        name = "duty_probe_%s" % level.name
        source = os.path.join(work, name + ".json")
        with open(source, "w") as handle:
            json.dump(level.probe.module_json(name), handle)
        probes.append(os.path.join(work, name + ".v"))
        run(["yosys", "-q", "-p", "read_json %s; write_verilog -noattr %s" % (source, probes[-1])],
            os.path.join(work, name + ".log"))
    trace = os.path.join(work, "duty.vcd")
    top = harness(levels, work, trace)
    sources = sorted(glob.glob(os.path.join(rtl, "*.v"))) + sorted(glob.glob(os.path.join(rtl, "models", "*.v")))
    if any(GATE_CELL in open(f).read() for f in sources):
        sources.append(GATE_MODEL)
    objects = os.path.join(work, "obj")
    if os.path.isdir(objects):
        shutil.rmtree(objects)
    # Verilator dumps every scope whatever $dumpvars asks, so tracing is
    # switched off in every file but the harness to keep the trace small.
    config = os.path.join(work, "tracing.vlt")
    with open(config, "w") as handle:
        handle.write("`verilator_config\n")
        for path in sources + [os.path.join(ROOT, BENCH)] + probes:
            handle.write('tracing_off -file "%s"\n' % path)
    run(["verilator", "--binary", "--timing", "--trace", config, "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--top-module", "duty_harness", "-Mdir", objects, "-o", "duty_sim"]
        + sources + [os.path.join(ROOT, BENCH), top] + probes,
        os.path.join(work, "verilator.log"))
    log = os.path.join(work, "bench.log")
    if os.path.exists(trace):
        os.remove(trace)
    result = subprocess.run([os.path.join(objects, "duty_sim")] + plusargs, cwd=ROOT,
                            capture_output=True, text=True, timeout=600)
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    printed = [line.strip() for line in result.stdout.splitlines() if line.strip()]
    bench_lines = [line for line in printed if not line.startswith("- ")]
    if "BENCH FAIL" in printed or not bench_lines or bench_lines[-1] != "BENCH PASS":
        raise DutyError("the bench did not print BENCH PASS (exit %d), see %s:\n  %s"
                        % (result.returncode, log, "\n  ".join(printed[-8:])))
    window = None
    for line in printed:
        match = WINDOW.match(line)
        if match:
            window = (int(match.group(1)), int(match.group(2)))
    return trace, window, log


# ============================================================================
# Trace
# ============================================================================

def count(trace, levels, window):
    ids = {}
    widths = {}
    scope = []
    with open(trace) as handle:
        number = 0
        for line in handle:
            number += 1
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                widths[words[3]] = int(words[2])
                if scope and scope[-1] == "duty_harness":
                    ids[words[4]] = words[3]
            elif words[0] == "$enddefinitions":
                break
        else:
            raise DutyError("trace %s: no $enddefinitions" % trace)

        wanted = ["clk", "ring_clk", "cycle"]
        for level in levels:
            wanted += ["%s_load" % level.name, "%s_check" % level.name]
            wanted += ["%s_q%d" % (level.name, i) for i in range(len(level.flops))]
        missing = [name for name in wanted if name not in ids]
        if missing:
            raise DutyError("trace %s lacks %s" % (trace, ", ".join(missing[:5])))

        state = {code: "0" * widths[code] for code in widths}
        q_index = {}
        for li, level in enumerate(levels):
            for i in range(len(level.flops)):
                # Verilator gives one code to signals it finds equal
                q_index.setdefault(ids["%s_q%d" % (level.name, i)], []).append((li, i))
            level.domain = {clock: np.array([f["clock"] == clock for f in level.flops]) for clock in CLOCKS}
            level.exact = np.array([f["exact"] for f in level.flops])
            level.asynchronous = np.array([f["async"] for f in level.flops])
            level.violations = np.zeros(len(level.flops), dtype=np.int64)
            level.overshoot = np.zeros(len(level.flops), dtype=np.int64)
            level.stray = np.zeros(len(level.flops), dtype=np.int64)
            level.first = {}

            # A register loads on an edge when any of its flop cells loads
            members = {}
            for i, flop in enumerate(level.flops):
                for register in flop["parts"]:
                    members.setdefault(register, []).append(i)
            level.registers = sorted(members)
            level.order = np.array([i for r in level.registers for i in members[r]])
            level.starts = np.cumsum([0] + [len(members[r]) for r in level.registers[:-1]])
            for register in level.registers:
                clocks = {level.flops[i]["clock"] for i in members[register]}
                if len(clocks) != 1:
                    raise DutyError("%s: register %s spans clocks %s" % (level.name, register, sorted(clocks)))
            level.register_domain = {clock: np.array([level.flops[members[r][0]]["clock"] == clock
                                                      for r in level.registers]) for clock in CLOCKS}
            level.tally = {scope_name: {key: np.zeros(len(level.registers), dtype=np.int64)
                                        for key in ("load", "change", "edges")}
                           for scope_name in ("run", "window")}
        clock_ids = {ids[clock]: clock for clock in CLOCKS}
        cycle_id = ids["cycle"]

        def bits(code):
            value = state[code]
            return np.frombuffer(value[::-1].encode(), dtype=np.uint8) == 49

        edges = {clock: 0 for clock in CLOCKS}
        changes = []
        now = ["0"]

        def settle():
            rising = [clock_ids[c] for c, v in changes if c in clock_ids and v == "1" and state[c] == "0"]
            changed = [[] for _ in levels]
            for code, value in changes:
                if code in q_index and value != state[code]:
                    for li, i in q_index[code]:
                        changed[li].append(i)
            cycle_value = int(state[cycle_id], 2)
            inside = window is not None and window[0] <= cycle_value < window[1]
            seen = [np.zeros(len(level.flops), dtype=bool) for level in levels]
            for clock in rising:
                edges[clock] += 1
                for li, level in enumerate(levels):
                    mask = level.domain[clock]
                    if not mask.any():
                        continue
                    load = bits(ids["%s_load" % level.name]) & mask
                    check = bits(ids["%s_check" % level.name]) & mask
                    moved = np.zeros(len(level.flops), dtype=bool)
                    moved[changed[li]] = True
                    moved &= mask
                    seen[li] |= mask
                    register_mask = level.register_domain[clock]
                    register_load = np.logical_or.reduceat(load[level.order], level.starts) & register_mask
                    register_moved = np.logical_or.reduceat(moved[level.order], level.starts) & register_mask
                    for scope_name in (("run", "window") if inside else ("run",)):
                        tally = level.tally[scope_name]
                        tally["load"] += register_load
                        tally["change"] += register_moved
                        tally["edges"] += register_mask
                    for counter, hits in ((level.violations, moved & ~check),
                                          (level.overshoot, check & ~moved & level.exact)):
                        for i in np.flatnonzero(hits & (counter == 0)):
                            level.first.setdefault(i, now[0])
                        counter += hits
            for li, level in enumerate(levels):
                stray = np.zeros(len(level.flops), dtype=bool)
                stray[changed[li]] = True
                level.stray += stray & ~seen[li] & ~level.asynchronous
            for code, value in changes:
                state[code] = value
            changes.clear()

        for line in handle:
            number += 1
            line = line.strip()
            if not line:
                continue
            head = line[0]
            if head == "#":
                if changes:
                    settle()
                now[0] = line[1:]
            elif head in "01":
                code = line[1:]
                if code not in widths:
                    raise DutyError("trace %s line %d: unknown signal %r" % (trace, number, code))
                changes.append((code, head))
            elif head == "b":
                value, _, code = line[1:].partition(" ")
                if code not in widths or not value or set(value) - set("01"):
                    raise DutyError("trace %s line %d: cannot read %r" % (trace, number, line))
                changes.append((code, value.rjust(widths[code], "0")))
            elif head == "r" and " " in line:
                continue
            elif line in ("$dumpvars", "$end") or line.startswith("$comment"):
                continue
            else:
                raise DutyError("trace %s line %d: cannot read %r" % (trace, number, line))
        if changes:
            settle()
    if edges["clk"] < 1000:
        raise DutyError("trace %s holds only %d clk edges" % (trace, edges["clk"]))
    for level in levels:
        problems = []
        for i, flop in enumerate(level.flops):
            name = "/".join(sorted(flop["parts"]))
            if level.violations[i]:
                problems.append("%s changed on %d edges with its load condition low, first at %s ps"
                                % (name, level.violations[i], level.first.get(i)))
            if level.overshoot[i]:
                problems.append("%s held on %d edges where next != current, first at %s ps"
                                % (name, level.overshoot[i], level.first.get(i)))
            if level.stray[i]:
                problems.append("%s changed %d times off its clock edges" % (name, level.stray[i]))
        if problems:
            raise DutyError("%s: the traced registers disagree with their load conditions:\n  %s"
                            % (level.name, "\n  ".join(problems[:10])))
    return edges


# ============================================================================
# Table
# ============================================================================

def family(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def banks(level, scope_name, group):
    tally = level.tally[scope_name]
    index = {register: i for i, register in enumerate(level.registers)}
    rows = {}
    for flop in level.flops:
        for register, positions in flop["parts"].items():
            key = family(register) if group else register
            row = rows.setdefault(key, {"flops": 0, "sources": set(), "enables": set(), "clocks": set(),
                                        "members": {}, "merged": set()})
            row["flops"] += len(positions)
            row["members"][register] = row["members"].get(register, 0) + len(positions)
            row["sources"].add(flop["source"])
            row["enables"].add(flop["enable"])
            row["clocks"].add(flop["clock"])
            row["merged"].update(flop["merged"])
    for row in rows.values():
        loaded = changed = 0.0
        for register, width in row["members"].items():
            i = index[register]
            edges = max(int(tally["edges"][i]), 1)
            loaded += width * tally["load"][i] / edges
            changed += width * tally["change"][i] / edges
        row["duty"] = loaded / row["flops"]
        row["change"] = changed / row["flops"]
        row["idle"] = row["flops"] - loaded
    return rows


MARKS = {"enable": "E", "change": "N", "gate": "G"}


def render(levels, window, edges, command, source, plusargs):
    scope_name = "window" if window else "run"
    ruler = "=" * 150
    out = ["# " + "-" * 76,
           "# duty_table.txt : load duty of the register banks in the workload run",
           "# " + "-" * 76,
           "# Generated by scripts/duty/duty_table.py, do not edit. Regenerate with:",
           "#   " + command,
           "# RTL: %s" % source,
           "# Bench: %s (top %s), run %s" % (BENCH, BENCH_TOP, " ".join(plusargs)),
           "# Edges: %d of clk and %d of ring_clk in the whole run" % (edges["clk"], edges["ring_clk"]),
           "# Steady window: %s" % ("bench cycles %d to %d, the records_per_kcycle measurement" % window
                                    if window else "not printed by the bench, the whole run is used"),
           "",
           "Duty is the share of the bank's clock edges (clk, or ring_clk where listed) on which the bank",
           "loads. Source E is the flop enable found by Yosys (proc, flatten, memory, opt, opt_dff), with a",
           "synchronous reset counted as a load. Source G is the enable pin of the clock gate that clocks",
           "the bank. Source N marks a bank without an enable, whose duty is the share of edges on which its",
           "next value differs from its current value. A bank whose flops Yosys keeps in several cells loads",
           "when any of them loads. Change is the share of edges on which the stored value changed. The",
           "saving is flops x (1 - duty). Banks are sorted by the saving in the %s, and the instances" %
           ("steady window" if window else "whole run"),
           "of a generate loop or array form one row, whose duty is their flop-weighted mean and whose",
           "members follow each level's table. On every edge the traced register values were checked",
           "against the load conditions, and no change without a load was found.",
           ""]
    for level in levels:
        rows = banks(level, scope_name, True)
        whole = banks(level, "run", True)
        total = sum(r["flops"] for r in rows.values())
        saving = sum(r["idle"] for r in rows.values())
        saving_run = sum(r["idle"] for r in whole.values())
        out += [ruler,
                "Level %s: %s, instance %s, %d flops in %d banks, saving %.0f in the %s and %.0f in the run"
                % (level.name, level.module, level.instance, total, len(rows), saving,
                   "window" if window else "run", saving_run),
                ruler,
                "%-4s  %-56s  %-8s  %5s  %3s  %7s  %7s  %7s  %8s  %8s  %s" % (
                    "rank", "bank", "clock", "flops", "src", "duty", "duty", "change", "saving", "saving",
                    "enable"),
                "%-4s  %-56s  %-8s  %5s  %3s  %7s  %7s  %7s  %8s  %8s" % (
                    "", "", "", "", "", "window", "run", "window", "window", "run"),
                "-" * 150]
        order = sorted(rows, key=lambda k: (-rows[k]["idle"], k))
        for rank, key in enumerate(order, 1):
            row = rows[key]
            enables = sorted(row["enables"])
            enable = enables[0] if len(enables) == 1 else "%d conditions, such as %s" % (len(enables), enables[0])
            if row["merged"]:
                merged = sorted(row["merged"])
                enable += " [Yosys merged %s%s into it]" % (", ".join(merged[:2]),
                                                           " and %d more" % (len(merged) - 2) if len(merged) > 2 else "")
            label = key + (" (x%d)" % len(row["members"]) if len(row["members"]) > 1 else "")
            out.append("%-4d  %-56s  %-8s  %5d  %3s  %7.4f  %7.4f  %7.4f  %8.1f  %8.1f  %s" % (
                rank, label, "/".join(sorted(row["clocks"])), row["flops"],
                "".join(MARKS[s] for s in sorted(row["sources"])), row["duty"], whole[key]["duty"],
                row["change"], row["idle"], whole[key]["idle"], enable))
        out += ["-" * 150, "%-4s  %-56s  %-8s  %5d  %3s  %7s  %7s  %7s  %8.1f  %8.1f" % (
            "", "total", "", total, "", "", "", "", saving, saving_run)]
        singles = banks(level, scope_name, False)
        single_run = banks(level, "run", False)
        grouped = [k for k in order if len(rows[k]["members"]) > 1]
        if grouped:
            out += ["", "Members of the %s level's families, in the order of the table above:" % level.name, ""]
            for key in grouped:
                for member in sorted(rows[key]["members"], key=lambda m: [int(x) if x.isdigit() else x
                                                                           for x in re.split(r"(\d+)", m)]):
                    row = singles[member]
                    out.append("      %-56s  %-8s  %5d  %3s  %7.4f  %7.4f  %7.4f  %8.1f  %8.1f" % (
                        member, "/".join(sorted(row["clocks"])), row["flops"],
                        "".join(MARKS[s] for s in sorted(row["sources"])), row["duty"],
                        single_run[member]["duty"], row["change"], row["idle"], single_run[member]["idle"]))
        out.append("")
    return "\n".join(out)


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Load duty of the register banks in the workload run.")
    origin = parser.add_mutually_exclusive_group(required=True)
    origin.add_argument("--rtl", help="RTL folder, relative to the repository or absolute")
    origin.add_argument("--commit", help="take rtl/ of this commit (git show)")
    parser.add_argument("--out", required=True, help="table file to write")
    parser.add_argument("--work", default=None, help="folder for intermediate files")
    parser.add_argument("--test", default="workload", help="bench run (+test=)")
    args = parser.parse_args()

    start = time.time()
    work = os.path.abspath(args.work or os.path.join("/tmp", "duty_%d" % os.getpid()))
    os.makedirs(work, exist_ok=True)
    try:
        if args.commit:
            rtl = extract_commit(args.commit, work)
            source = "rtl/ of commit %s" % args.commit
        else:
            rtl = os.path.abspath(os.path.join(ROOT, args.rtl) if not os.path.isabs(args.rtl) else args.rtl)
            if not os.path.isdir(rtl):
                raise DutyError("no RTL folder %s" % rtl)
            source = "%s (working tree)" % os.path.relpath(rtl, ROOT)
        for tool in ("verilator", "yosys"):
            if shutil.which(tool) is None:
                raise DutyError("%s is not on PATH" % tool)
        with open(os.path.join(ROOT, "designs", "murrelet_hmu.json")) as handle:
            design = json.load(handle)
        period = design["clocks"][0]["period_ns"]
        plusargs = ["+test=%s" % args.test, "+period_ns=%s" % period]

        # registers per level, in parallel
        jobs = [(name, module, instance, level_files(rtl, design_file))
                for name, module, instance, design_file in LEVELS]
        with ThreadPoolExecutor(max_workers=3) as pool:
            netlists = list(pool.map(lambda j: synthesize(j[0], j[1], j[3], rtl, work), jobs))
        levels = []
        for (name, module, instance, _), netlist in zip(jobs, netlists):
            level = Level(name, module, instance, netlist)
            level.flops, level.probe = collect(level)
            levels.append(level)
            print("%s: %d flops in %d flop cells, probe of %d cells on %d named signals"
                  % (name, sum(f["width"] for f in level.flops), len(level.flops), len(level.probe.cells),
                     len(level.probe.inputs)))

        trace, window, log = simulate(rtl, levels, work, plusargs)
        print("bench passed, steady window %s" % (window,))
        edges = count(trace, levels, window)
        command = "python3 scripts/duty/duty_table.py %s --out %s" % (
            "--commit %s" % args.commit if args.commit else "--rtl %s" % args.rtl, args.out)
        table = render(levels, window, edges, command, source, plusargs)
        with open(os.path.join(ROOT, args.out) if not os.path.isabs(args.out) else args.out, "w") as handle:
            handle.write(table)
        print("wrote %s in %.0f s" % (args.out, time.time() - start))
    except (DutyError, subprocess.TimeoutExpired, OSError, KeyError) as error:
        print("duty_table: error: %s" % error, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
