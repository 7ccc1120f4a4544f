#!/usr/bin/env python3
# ============================================================================
# grid_sections.py : static drop of a supply net by grid section
# ============================================================================
"""Solve one supply net of a routed level and split its drop by section.

The resistor network comes from write_pg_spice on the database that the
sign-off's static drop analysis read, with the same layer resistances and
bumps. The sinks are the instance powers of that analysis, at the nodes of
its voltage file, so the solution can be compared node by node with the
sign-off's own voltages before any section is reported.
"""

import argparse
import collections
import os
import re
import subprocess
import sys

import numpy
import scipy.sparse
import scipy.sparse.csgraph
import scipy.sparse.linalg

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
NODE = re.compile(r"(?:ITerm|BPin)?Node_(M\d)_(-?\d+)_(-?\d+)$")


def fail(message):
    print(f"grid_sections: {message}")
    print("GRID_SECTIONS FAIL")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Inputs of the sign-off analysis
# ----------------------------------------------------------------------------
def read_analysis(script):
    text = open(script).read()
    values = {}
    for name in ("net", "volts", "odb"):
        match = re.search(rf'set ::so::{name} "([^"]*)"', text)
        if not match:
            fail(f"no {name} in {script}")
        values[name] = match.group(1)
    watts_line = re.search(r"set ::so::watts \[list (.*)\]\n", text)
    ohms_line = re.search(r"set ::so::ohms \[list (.*)\]\n", text)
    if not watts_line or not ohms_line:
        fail(f"no power or resistance list in {script}")
    # Tcl quoting: a backslash escapes the next character
    words = [re.sub(r"\\(.)", r"\1", word) for word in re.findall(r'"((?:[^"\\]|\\.)*)"', watts_line.group(1))]
    values["watts"] = {words[i]: float(words[i + 1]) for i in range(0, len(words), 2)}
    words = re.findall(r'"([^"]*)"', ohms_line.group(1))
    values["ohms"] = words
    values["sources"] = [
        (layer, tuple(int(v) for v in box))
        for layer, *box in re.findall(
            r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', text)
    ]
    if not values["sources"]:
        fail(f"no sources in {script}")
    return values


def read_sources(path, net):
    """Bump points of a [power] table, as the sign-off draws them."""
    import tomllib
    with open(path, "rb") as file:
        table = tomllib.load(file)
    points = table.get("power", {}).get("sources", {}).get(net)
    if not points:
        fail(f"no sources.{net} in {path}")
    half = 800
    return [(layer, (round(x * 1000) - half, round(y * 1000) - half, round(x * 1000) + half, round(y * 1000) + half))
            for layer, x, y in points]


def read_voltages(path):
    sinks = []
    with open(path) as file:
        header = file.readline().strip().split(",")
        if header[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail(f"unexpected header in {path}")
        for line in file:
            fields = line.strip().split(",")
            if len(fields) != 6:
                fail(f"unparsed line in {path}: {line.strip()}")
            name, _, layer, x, y, volts = fields
            sinks.append((name, layer, round(float(x) * 1000), round(float(y) * 1000), float(volts)))
    return sinks


# ----------------------------------------------------------------------------
# Network
# ----------------------------------------------------------------------------
def write_network(analysis, database, work):
    params = os.path.join(work, f"{analysis['net']}.params.tcl")
    spice = os.path.join(work, f"{analysis['net']}.sp")
    blocks = os.path.join(work, "blocks.txt")
    with open(params, "w") as file:
        file.write(f"set database {{{database}}}\n")
        file.write(f"set net_name {analysis['net']}\n")
        file.write(f"set ohms {{{' '.join(analysis['ohms'])}}}\n")
        file.write("set sources {" + " ".join(
            f"{{{layer} {{{' '.join(map(str, box))}}}}}" for layer, box in analysis["sources"]) + "}\n")
        file.write(f"set output {{{spice}}}\n")
        file.write(f"set blocks {{{blocks}}}\n")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "grid_network.tcl")
    log = os.path.join(work, f"{analysis['net']}.network.log")
    with open(log, "w") as file:
        result = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", script],
                                env=dict(os.environ, GRID_PARAMS=params), stdout=file, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"openroad failed, see {log}")
    return spice, blocks


def read_network(spice):
    resistors = []
    complete = False
    with open(spice) as file:
        for line in file:
            if line.startswith("R"):
                name, first, second, value = line.split()
                resistors.append((first, second, float(value[2:])))
            elif line.startswith("* Sinks"):
                complete = True
                break
    if not complete or not resistors:
        fail(f"resistor list of {spice} is incomplete")
    return resistors


def parse_node(name):
    match = NODE.match(name)
    if not match:
        fail(f"unparsed node {name}")
    return match.group(1), int(match.group(2)), int(match.group(3))


def solve(resistors, sinks, watts, volts, sources, ground, strict=True):
    index = {}
    for first, second, _ in resistors:
        for node in (first, second):
            if node not in index:
                index[node] = len(index)
    count = len(index)
    rows = numpy.array([index[r[0]] for r in resistors])
    cols = numpy.array([index[r[1]] for r in resistors])
    conductance = 1.0 / numpy.array([r[2] for r in resistors])
    matrix = scipy.sparse.coo_matrix(
        (numpy.concatenate([conductance, conductance, -conductance, -conductance]),
         (numpy.concatenate([rows, cols, rows, cols]), numpy.concatenate([rows, cols, cols, rows]))),
        shape=(count, count)).tocsr()

    # Sinks at the nodes of the sign-off's voltage file
    injected = numpy.zeros(count)
    names = {}
    missing = 0
    for name, layer, x, y, _ in sinks:
        node = f"ITermNode_{layer}_{x}_{y}"
        if node not in index:
            node = f"Node_{layer}_{x}_{y}"
        if node not in index:
            if strict:
                fail(f"no node for {name} at {layer} {x} {y}")
            missing += 1
            continue
        names[name] = node
        power = watts.get(name.replace("\\", ""), 0.0)
        injected[index[node]] += (power / volts) * (1 if ground else -1)

    # Bumps: the nodes of the source pin
    fixed = numpy.zeros(count, dtype=bool)
    for node, position in index.items():
        if node.startswith("BPinNode_"):
            fixed[position] = True
    if not fixed.any():
        fail("no network node lies inside a bump")
    # Nodes that no path joins to a bump (unplaced cells) are left out

    _, component = scipy.sparse.csgraph.connected_components(matrix, directed=False)
    fed = numpy.isin(component, numpy.unique(component[fixed]))
    if (~fed).any():
        print(f"{int((~fed).sum())} nodes have no path to a bump: left out")
    supply = 0.0 if ground else volts
    free = ~fixed & fed
    voltage = numpy.full(count, numpy.nan)
    voltage[fixed] = supply
    reduced = matrix[free][:, free].tocsc()
    right = injected[free] - matrix[free][:, fixed] @ voltage[fixed]
    voltage[free] = scipy.sparse.linalg.spsolve(reduced, right)
    if missing:
        print(f"{missing} instances of the voltage file have no node in this database: left without current")
    return index, voltage, names, int(fixed.sum())


# ----------------------------------------------------------------------------
# Sections
# ----------------------------------------------------------------------------
def sections(resistors, index, voltage, box, supply, ground, label, cut_ohms):
    """Current-weighted voltage at each layer's via landings inside box."""
    x0, y0, x1, y1 = box
    top_side = collections.defaultdict(lambda: [0.0, 0.0])
    bottom_side = collections.defaultdict(lambda: [0.0, 0.0])
    cuts = collections.defaultdict(lambda: [0, 0, 0.0])
    for first, second, ohms in resistors:
        layer_a, xa, ya = parse_node(first)
        layer_b, xb, yb = parse_node(second)
        if layer_a == layer_b or first[0] in "IB" or second[0] in "IB":
            continue
        if not (x0 <= xa <= x1 and y0 <= ya <= y1):
            continue
        upper, lower = (first, second) if LAYERS.index(layer_a) > LAYERS.index(layer_b) else (second, first)
        upper_layer = parse_node(upper)[0]
        current = abs(voltage[index[upper]] - voltage[index[lower]]) / ohms
        top_side[upper_layer][0] += current * voltage[index[upper]]
        top_side[upper_layer][1] += current
        lower_layer = parse_node(lower)[0]
        bottom_side[lower_layer][0] += current * voltage[index[lower]]
        bottom_side[lower_layer][1] += current
        cuts[upper_layer][0] += 1
        cuts[upper_layer][1] += round(cut_ohms.get(f"V{LAYERS.index(upper_layer)}", ohms) / ohms)
        cuts[upper_layer][2] = max(cuts[upper_layer][2], current)

    def drop(value):
        return value if ground else supply - value

    rows = []
    previous = 0.0
    for layer in reversed(LAYERS):
        if bottom_side[layer][1] > 0:
            level = drop(bottom_side[layer][0] / bottom_side[layer][1])
            rows.append((f"{label}: vias onto {layer}", level - previous, level))
            previous = level
        if top_side[layer][1] > 0:
            level = drop(top_side[layer][0] / top_side[layer][1])
            name = "bumps to M9" if layer == "M9" and not rows else f"along {layer}"
            rows.append((f"{label}: {name}", level - previous, level))
            previous = level
    return rows, previous, cuts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("ir_dir", help="the sign-off's ir folder of the level")
    parser.add_argument("--net", required=True)
    parser.add_argument("--database", help="database to read in place of the analysis's own")
    parser.add_argument("--trial", action="store_true",
                        help="the database or bumps differ from the analysis's: skip the comparison")
    parser.add_argument("--sources", help="TOML with [power] sources in place of the analysis's bumps")
    parser.add_argument("--work", required=True)
    parser.add_argument("--tolerance", type=float, default=1e-3,
                        help="largest difference from the sign-off's voltages, in volts")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    script = os.path.join(args.ir_dir, f"{args.net}.tcl")
    if not os.path.isfile(script):
        fail(f"no {script}")
    analysis = read_analysis(script)
    if args.sources:
        analysis["sources"] = read_sources(args.sources, args.net)
    volts = float(analysis["volts"])
    ground = args.net == "VSS"
    sinks = read_voltages(os.path.join(args.ir_dir, f"{args.net}.voltage.csv"))
    spice, blocks_file = write_network(analysis, args.database or analysis["odb"], args.work)
    resistors = read_network(spice)
    index, voltage, names, bumps = solve(resistors, sinks, analysis["watts"], volts,
                                         analysis["sources"], ground, strict=not args.trial)

    # Agreement with the sign-off's own voltages, on its own grid and bumps
    print(f"network: {len(resistors)} resistors, {len(index)} nodes, {bumps} bump nodes")
    if args.trial:
        print("trial grid or bumps: not compared with the sign-off's voltages")
    else:
        worst = max(abs(voltage[index[names[name]]] - seen) for name, _, _, _, seen in sinks)
        print(f"largest difference from the sign-off's voltages: {worst * 1000:.3f} mV")
        if worst > args.tolerance:
            fail(f"solution differs from the sign-off's voltages by {worst * 1000:.3f} mV")

    def drop_of(value):
        return value if ground else volts - value

    words = analysis["ohms"]
    cut_ohms = {words[i]: float(words[i + 1]) for i in range(0, len(words), 2) if words[i].startswith("V")}

    # Partitions and macros
    blocks = []
    for line in open(blocks_file):
        name, *box = line.split()
        blocks.append((name, tuple(int(v) for v in box)))
    print()
    print(f"{'block':<16} {'current mA':>10} {'drop mV':>8} {'M5/M6 vias':>10} {'cuts':>6} {'mA/via max':>10}")
    report = []
    for name, box in blocks:
        node = names.get(name)
        if node is None:
            continue
        current = analysis["watts"].get(name, 0.0) / volts * 1000
        rows, _, cuts = sections(resistors, index, voltage, box, volts, ground, name, cut_ohms)
        v5 = cuts.get("M6", [0, 0, 0.0])
        cut_count = v5[1]
        report.append((name, current, drop_of(voltage[index[node]]), rows, v5))
        print(f"{name:<16} {current:>10.2f} {drop_of(voltage[index[node]]) * 1000:>8.2f} "
              f"{v5[0]:>10d} {cut_count:>6} {v5[2] * 1000:>10.3f}")

    # Worst partition and the worst standard cell, by section
    block_names = {name for name, _ in blocks}
    worst_block = max(report, key=lambda entry: entry[2])
    cells = [(drop_of(voltage[index[names[name]]]), name, x, y) for name, _, x, y, _ in sinks
             if name not in block_names and name in names]
    cell_drop, cell_name, cell_x, cell_y = max(cells)
    window = 5000
    cell_rows, _, _ = sections(resistors, index, voltage,
                               (cell_x - window, cell_y - window, cell_x + window, cell_y + window),
                               volts, ground, cell_name, cut_ohms)
    for label, rows, total in ((worst_block[0], worst_block[3], worst_block[2]),
                               (cell_name, cell_rows, cell_drop)):
        print()
        print(f"{'section':<40} {'drop mV':>8} {'total mV':>9}")
        for section, step, level in rows:
            print(f"{section:<40} {step * 1000:>8.2f} {level * 1000:>9.2f}")
        print(f"{label + ': node':<40} {(total - rows[-1][2]) * 1000:>8.2f} {total * 1000:>9.2f}")
    print()
    print(f"worst partition {worst_block[0]}: {worst_block[2] * 1000:.2f} mV "
          f"({worst_block[2] / volts * 100:.2f}%), worst cell {cell_name}: {cell_drop * 1000:.2f} mV "
          f"({cell_drop / volts * 100:.2f}%)")
    print("GRID_SECTIONS DONE")


if __name__ == "__main__":
    main()
