# ============================================================================
# count_placed.py : placed cells of every level and the block
# ============================================================================

# openroad -python -exit scripts/count_placed.py [BUILD]
# Each level's final database is read from BUILD/LEVEL/6_final.odb, with
# build/ as the default.

import collections
import os
import re
import sys

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOP = "murrelet_hmu"
PARTITIONS = ("hmu_ingress", "hmu_slice")
LEVELS = PARTITIONS + (TOP,)

# Macros of each level (Murrelet-HMU Plan, section 1)
SRAMS = {"hmu_ingress": {}, "hmu_slice": {"fakeregfile_128x64": 4},
         TOP: {"fakeram_256x64": 2}}
COPIES = {"hmu_ingress": 1, "hmu_slice": 4}
ALL_SRAMS = {cell for cells in SRAMS.values() for cell in cells}

CLASSES = ("logic", "clock tree", "hold and repair", "taps, fill, decaps")
CELL_CLASSES = CLASSES[:3]

STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL_MASTER = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BUFFER_MASTER = re.compile(r"^(BUF|INV|CKINVDC|HB)")

# Synthesis names its cells _N_ and its flops after the register, with $
SYNTHESIS_NAME = re.compile(r"^_\d+_$|\$")

# The H-tree (flow/murrelet_hmu/htree.tcl) and the tree builder's buffers
CLOCK_NAME = re.compile(r"htree|^clkbuf_")

# Buffers that repair and the eco stage insert, by the names they get
REPAIR_NAMES = {
    "hold":        re.compile(r"^hold\d+$"),         # repair_timing -hold
    "hold_eco":    re.compile(r"^hold_eco_\d+$"),    # eco stage, hold
    "place":       re.compile(r"^place\d+$"),        # timing-driven global placement
    "rebuffer":    re.compile(r"^rebuffer\d+$"),     # repair_timing
    "split":       re.compile(r"^split\d+$"),        # repair_timing
    "clone":       re.compile(r"^clone\d+$"),        # repair_timing, gate cloning
    "scan_en":     re.compile(r"^scan_en_tree_"),     # scan_en tree of the place stage
    "wire":        re.compile(r"^wire\d+$"),         # repair_design, long wires
    "load_slew":   re.compile(r"^load_slew\d+$"),    # repair_design, slew and load
    "fanout":      re.compile(r"^fanout\d+$"),       # repair_design, fanout
    "max_cap":     re.compile(r"^max_cap\d+$"),      # repair_design, capacitance
    "input":       re.compile(r"^input\d+$"),        # buffer_ports
    "output":      re.compile(r"^output\d+$"),       # buffer_ports
    "port_buffer": re.compile(r"^port_buffer_\d+$"), # eco stage, ports
    "slew_clone":  re.compile(r"^slew_clone_\d+$"),  # eco stage, slew
    "slew_repeater": re.compile(r"^slew_repeater_\d+$"),  # eco stage, slew at a partition pin
    "port_repeater": re.compile(r"^port_repeater_\d+$"),  # place stage, far output ports of the top
}

failures = []


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def give_up(message):
    print(f"FAIL  {message}")
    print("count_placed: FAILED")
    sys.exit(1)


if len(sys.argv) > 2:
    print("usage: openroad -python -exit scripts/count_placed.py [BUILD]")
    sys.exit(2)
build = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "build")

paths = {level: os.path.join(build, level, "6_final.odb") for level in LEVELS}
missing = [path for path in paths.values() if not os.path.isfile(path)]
if missing:
    give_up(f"no database: {', '.join(missing)}")


def on_clock_net(inst):
    return any(iterm.getNet() is not None and iterm.getNet().getSigType() == "CLOCK"
               for iterm in inst.getITerms())


def repair_name(name):
    for kind, pattern in REPAIR_NAMES.items():
        if pattern.match(name):
            return kind
    return None


# ----------------------------------------------------------------------------
# Instances by class
# ----------------------------------------------------------------------------
# A buffer or inverter on a clock net belongs to the tree even under a repair
# name, because repair_design buffers the long ring_clk input of the top
# (wire*). Any other buffer must carry a synthesis or repair name, so that a
# new naming fails here rather than passing as logic.
def count(level, path):
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, path)
    except Exception as error:
        give_up(f"{path} cannot be read ({error})")
    chip = db.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        give_up(f"{path} holds no block")
    check(block.getName() == level, f"{level}: block {block.getName()} in {path}")

    classes = collections.Counter({name: 0 for name in CLASSES})
    repairs = collections.Counter()
    srams = collections.Counter()
    partitions = collections.Counter()
    unknown = collections.Counter()
    gates = 0

    for inst in block.getInsts():
        master = inst.getMaster()
        cell = master.getName()
        name = inst.getName()
        if master.isBlock():
            if cell in ALL_SRAMS:
                srams[cell] += 1
            elif cell in PARTITIONS:
                partitions[cell] += 1
            else:
                unknown[f"macro {cell}"] += 1
            continue
        if PHYSICAL_MASTER.match(cell):
            classes["taps, fill, decaps"] += 1
            continue
        if not STANDARD_CELL.search(cell):
            unknown[f"cell {cell}"] += 1
            continue

        if cell.startswith("ICG"):
            gates += 1
        buffer = BUFFER_MASTER.match(cell) is not None
        kind = repair_name(name)
        if buffer and (CLOCK_NAME.search(name) or on_clock_net(inst)):
            classes["clock tree"] += 1
        elif kind and buffer:
            classes["hold and repair"] += 1
            repairs[kind] += 1
        elif kind or (buffer and not SYNTHESIS_NAME.search(name)):
            unknown[f"{name} ({cell})"] += 1
        else:
            classes["logic"] += 1

    check(not unknown, f"{level}: every instance classified" +
          (f", not {sum(unknown.values())}: {', '.join(list(unknown)[:4])}" if unknown else ""))
    for name in CLASSES:
        check(classes[name] > 0, f"{level}: {name} not empty ({classes[name]})")
    check(dict(srams) == SRAMS[level], f"{level}: SRAMs {dict(srams) or 'none'}, "
          f"planned {SRAMS[level] or 'none'}")
    planned = COPIES if level == TOP else {}
    check(dict(partitions) == planned, f"{level}: partitions {dict(partitions) or 'none'}, "
          f"planned {planned or 'none'}")
    print(f"info  {level}: {gates} clock gates, counted as logic")
    if repairs:
        print(f"info  {level}: hold and repair by name, " +
              ", ".join(f"{kind} {repairs[kind]}" for kind in REPAIR_NAMES if repairs[kind]))
    odb.dbDatabase.destroy(db)
    return classes, sum(srams.values()), partitions


results = {level: count(level, paths[level]) for level in LEVELS}

# ----------------------------------------------------------------------------
# Block
# ----------------------------------------------------------------------------
# Every partition copy placed in the top counts once more.
copies = {level: 1 for level in LEVELS}
copies.update(results[TOP][2])
block_classes = collections.Counter()
block_srams = 0
for level in LEVELS:
    classes, srams, _ = results[level]
    for name in CLASSES:
        block_classes[name] += copies[level] * classes[name]
    block_srams += copies[level] * srams

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
print()
header = ["level", "copies"] + list(CLASSES) + ["cells", "SRAMs"]
widths = [14, 6, 8, 10, 15, 18, 8, 5]
print("  ".join(f"{text:>{width}}" if index else f"{text:<{width}}"
                for index, (text, width) in enumerate(zip(header, widths))))
rows = [(level, copies[level], results[level][0], results[level][1]) for level in LEVELS]
rows.append(("block", "", block_classes, block_srams))
for level, number, classes, srams in rows:
    values = [level, str(number)] + [f"{classes[name]:,}" for name in CLASSES]
    values += [f"{sum(classes[name] for name in CELL_CLASSES):,}", str(srams)]
    print("  ".join(f"{text:>{width}}" if index else f"{text:<{width}}"
                    for index, (text, width) in enumerate(zip(values, widths))))
print()
print("cells: logic, clock tree, hold and repair; taps, fill and decaps, SRAMs "
      "and partitions apart")

if failures:
    print(f"count_placed: FAILED, {len(failures)} item(s)")
    sys.exit(1)
print("count_placed: passed")
