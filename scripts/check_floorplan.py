# ============================================================================
# check_floorplan.py : placed level held to its floorplan
# ============================================================================

# openroad -python -exit scripts/check_floorplan.py LEVEL [PLACED_ODB]
# The floorplan database is read from beside the placed one.

import os
import re
import sys
import tomllib

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PARTITIONS = ("hmu_slice", "hmu_ingress")
# Frozen outlines, Murrelet-HMU Integration, section 1.1: die and core as
# (x0, y0, x1, y1) in um
OUTLINES = {
    "hmu_slice":    ((0, 0, 89.424, 92.880), (1.08, 2.16, 88.344, 90.720)),
    "hmu_ingress":  ((0, 0, 48.168, 196.560), (1.08, 2.16, 47.088, 194.400)),
    "murrelet_hmu": ((0, 0, 286.848, 200.880), (2.16, 2.16, 284.688, 198.720)),
}
OUTLINE_TOLERANCE = 0.0005      # um
FLUSH_TOLERANCE = 0.001         # um
CHANNEL_MAX = 12.0              # um
CHAIN_MAX = 1000                # flops in the longest chain

failures = []


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def read_block(path):
    if not os.path.exists(path):
        print(f"FAIL  {path} does not exist")
        sys.exit(1)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


level = sys.argv[1] if len(sys.argv) > 1 else ""
if level not in PARTITIONS + ("murrelet_hmu",):
    print("usage: openroad -python -exit scripts/check_floorplan.py LEVEL [PLACED_ODB]")
    sys.exit(2)
placed_path = sys.argv[2] if len(sys.argv) > 2 else os.path.join(ROOT, "build", level, "3_place.odb")
floorplan_path = os.path.join(os.path.dirname(placed_path), "2_floorplan.odb")

block = read_block(placed_path)
tech = block.getTech()
dbu = block.getDefUnits()
die = block.getDieArea()
core = block.getCoreArea()


def um(value):
    return value / dbu


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
def pin_of(bterm):
    """Layer, centre and die edge of a port's first pin shape."""
    box = bterm.getBPins()[0].getBoxes()[0]
    x = (box.xMin() + box.xMax()) / 2
    y = (box.yMin() + box.yMax()) / 2
    if box.xMin() <= die.xMin():
        edge = "west"
    elif box.xMax() >= die.xMax():
        edge = "east"
    elif box.yMin() <= die.yMin():
        edge = "south"
    elif box.yMax() >= die.yMax():
        edge = "north"
    else:
        edge = "inside"
    return box.getTechLayer().getName(), um(x), um(y), edge


pins = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    if not bterm.getBPins() or bterm.getBPins()[0].getPlacementStatus() == "NONE":
        check(False, f"port {bterm.getName()} has no placed pin")
        continue
    pins[bterm.getName()] = pin_of(bterm)


def matching(*patterns):
    return sorted(name for name in pins if any(re.fullmatch(p, name) for p in patterns))


def check_edge(edge, names, label):
    wrong = [n for n in names if pins[n][3] != edge]
    check(names and not wrong, f"{label}: {len(names)} pins on the {edge} edge" +
          (f", not {wrong[:4]}" if wrong else ""))


def along(names, axis):
    index = 1 if axis == "x" else 2
    return [pins[n][index] for n in names]


def check_west_to_east(groups):
    for (label_a, names_a), (label_b, names_b) in zip(groups, groups[1:]):
        check(names_a and names_b and max(along(names_a, "x")) < min(along(names_b, "x")),
              f"{label_a} pins lie west of {label_b} pins")


def check_head_bands():
    for head in range(3):
        upper = matching(rf"head{head}_.*")
        lower = matching(rf"head{head + 1}_.*")
        check(upper and lower and min(along(upper, "y")) > max(along(lower, "y")),
              f"head {head} band lies north of head {head + 1} band")


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
with open(os.path.join(ROOT, "signoff", f"{level}.limits.toml"), "rb") as handle:
    limits = tomllib.load(handle)
top_layer = limits["routing"]["top_layer"]
max_level = block.getMaxRoutingLayer()
max_layer = tech.findRoutingLayer(max_level).getName() if max_level > 0 else "unset"
check(max_layer == top_layer, f"max routing layer {max_layer}, limits say {top_layer}")

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
unplaced = [i.getName() for i in block.getInsts() if not i.isPlaced()]
check(not unplaced, f"every instance placed ({len(unplaced)} not)")

macros = [i for i in block.getInsts() if i.getMaster().isBlock()]
no_halo = [m.getName() for m in macros
           if m.getMaster().getName() not in PARTITIONS and m.getHalo() is None]
check(not no_halo, f"every SRAM has a halo ({len(no_halo)} without)")

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------
# The outline is frozen, so the utilization is what the present netlist gives
# in it: reported, not judged.
def box_um(box):
    return (um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax()))


def same(a, b):
    return all(abs(x - y) <= OUTLINE_TOLERANCE for x, y in zip(a, b))


frozen_die, frozen_core = OUTLINES[level]
check(same(box_um(die), frozen_die),
      "die %.3f x %.3f um, frozen %.3f x %.3f um" % (um(die.dx()), um(die.dy()), frozen_die[2], frozen_die[3]))
check(same(box_um(core), frozen_core),
      "core (%.3f %.3f %.3f %.3f) um, frozen (%.3f %.3f %.3f %.3f) um" % (box_um(core) + frozen_core))

# Standard cells and macros over the core; taps and endcaps are left out.
floorplan = read_block(floorplan_path)
area = 0
for inst in floorplan.getInsts():
    master = inst.getMaster()
    if master.getType() in ("CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"):
        continue
    area += master.getWidth() * master.getHeight()
fp_core = floorplan.getCoreArea()
utilization = 100.0 * area / (fp_core.dx() * fp_core.dy())
print(f"info  utilization at floorplan {utilization:.1f}% of the frozen core")

# ----------------------------------------------------------------------------
# Level plans
# ----------------------------------------------------------------------------
if level in PARTITIONS:
    layers = sorted({p[0] for p in pins.values()})
    check(set(layers) <= {"M4", "M5"}, f"partition pins on M4/M5 ({', '.join(layers)})")

if level == "hmu_slice":
    check_edge("south", list(pins), "every signal")
    check_west_to_east([
        ("upd", matching(r"upd_.*")),
        ("quota", matching(r"quota_.*")),
        ("clk", ["clk"]),
        ("lst", matching(r"lst_.*")),
    ])
    middle = um(die.xMin() + die.xMax()) / 2
    check(abs(pins["clk"][1] - middle) < 1.0, f"clk at the middle of the south edge ({pins['clk'][1]:.2f} um)")

    centre = (core.xMin() + core.xMax()) / 2
    for sram in macros:
        box = sram.getBBox()
        name = sram.getName()
        if (box.xMin() + box.xMax()) / 2 < centre:
            check(sram.getOrient() == "MY", f"{name} in the west stack is MY ({sram.getOrient()})")
            check(abs(um(box.xMin() - core.xMin())) < FLUSH_TOLERANCE, f"{name} flush with the west core edge")
        else:
            check(sram.getOrient() == "R0", f"{name} in the east stack is R0 ({sram.getOrient()})")
            check(abs(um(box.xMax() - core.xMax())) < FLUSH_TOLERANCE, f"{name} flush with the east core edge")
    check(len(macros) == 4, f"four SRAMs ({len(macros)})")

if level == "hmu_ingress":
    check_edge("west", matching(r"head\d_.*"), "head")
    check_head_bands()
    east = matching(r"upd\d_.*", r"clk", r"ring_.*", r"scan_.*", r"rst_n", r"epoch_end")
    check_edge("east", east, "update, clock, ring, scan and reset")
    channel = um(die.yMin() + die.yMax()) / 2
    clock_y = pins["clk"][2]
    check(abs(clock_y - channel) < CHANNEL_MAX / 2, f"clk at the channel height ({clock_y:.2f} um)")
    north = matching(r"upd[01]_.*")
    south = matching(r"upd[23]_.*")
    check(min(along(north, "y")) > clock_y > max(along(south, "y")),
          "upd0/upd1 above clk, upd2/upd3 below")

if level == "murrelet_hmu":
    check_edge("west", matching(r"head\d_.*"), "head")
    check_head_bands()
    check_edge("east", matching(r"mig_.*"), "migration")
    check_edge("south", matching(r"ring_.*"), "ring")
    check_edge("north", matching(r"clk", r"rst_n", r"scan_.*"), "clk, rst_n and scan")
    layers = sorted({p[0] for p in pins.values()})
    check(max(int(layer[1:]) for layer in layers) <= int(top_layer[1:]), f"pins at or below {top_layer}")

    slices = {}
    for inst in macros:
        found = re.search(r"(\d)$", inst.getName())
        if inst.getMaster().getName() == "hmu_slice" and found:
            slices[int(found.group(1))] = inst
    ingress = [i for i in macros if i.getMaster().getName() == "hmu_ingress"]
    check(sorted(slices) == [0, 1, 2, 3] and len(ingress) == 1, "four slices and one ingress")
    if sorted(slices) == [0, 1, 2, 3] and len(ingress) == 1:
        box = {s: inst.getBBox() for s, inst in slices.items()}
        for s, orient in ((0, "R0"), (1, "R0"), (2, "MX"), (3, "MX")):
            check(slices[s].getOrient() == orient, f"slice {s} is {orient} ({slices[s].getOrient()})")
        check(box[0].xMax() <= box[1].xMin() and box[2].xMax() <= box[3].xMin(), "slices 0 and 2 west of 1 and 3")
        check(box[2].yMax() <= box[0].yMin() and box[3].yMax() <= box[1].yMin(), "slices 2 and 3 south of 0 and 1")
        ingress_box = ingress[0].getBBox()
        check(ingress[0].getOrient() == "R0", f"ingress is R0 ({ingress[0].getOrient()})")
        gaps = {
            "ingress to slice 0": box[0].xMin() - ingress_box.xMax(),
            "ingress to slice 2": box[2].xMin() - ingress_box.xMax(),
            "slice 0 to 1": box[1].xMin() - box[0].xMax(),
            "slice 2 to 3": box[3].xMin() - box[2].xMax(),
            "slice 2 to 0": box[0].yMin() - box[2].yMax(),
            "slice 3 to 1": box[1].yMin() - box[3].yMax(),
        }
        for label, gap in gaps.items():
            check(0 <= um(gap) <= CHANNEL_MAX, f"channel {label} {um(gap):.2f} um")
        blockages = [b for b in block.getBlockages() if b.isSoft()]
        check(len(blockages) >= 3, f"soft blockages over the slice channels ({len(blockages)})")
        trunk = um(box[0].xMax() + box[1].xMin()) / 2
        check(abs(pins["clk"][1] - trunk) < CHANNEL_MAX / 2, f"clk over the vertical channel ({pins['clk'][1]:.2f} um)")

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# The stitch report beside the placed database: the last chain of a level
# takes its ring_clk flops, the others share its clk flops evenly.
chains_path = os.path.join(os.path.dirname(placed_path), "scan_chains.txt")
chains = []
if os.path.exists(chains_path):
    for line in open(chains_path):
        if line.startswith("chain "):
            fields = line.split()
            chains.append((int(fields[1]), fields[2], int(fields[3])))
check(len(chains) >= 2, f"scan chains listed in {os.path.basename(chains_path)} ({len(chains)})")
if len(chains) >= 2:
    check([c[0] for c in chains] == list(range(len(chains))), "chains numbered from 0 without a gap")
    check(chains[-1][1] == "ring_clk" and all(c[1] == "clk" for c in chains[:-1]),
          "last chain on ring_clk, the others on clk")
    clk_lengths = [c[2] for c in chains if c[1] == "clk"]
    check(max(clk_lengths) - min(clk_lengths) <= 1,
          f"clk chains balanced ({min(clk_lengths)} to {max(clk_lengths)} flops)")
    check(max(c[2] for c in chains) <= CHAIN_MAX,
          f"longest chain {max(c[2] for c in chains)} flops, at most {CHAIN_MAX}")
    scan_flops = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH"))
    check(sum(c[2] for c in chains) == scan_flops,
          f"chains hold every scan flop ({sum(c[2] for c in chains)} of {scan_flops})")

if failures:
    print(f"check_floorplan: {level} FAILED, {len(failures)} item(s)")
    sys.exit(1)
print(f"check_floorplan: {level} passed")
