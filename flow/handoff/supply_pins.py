# ============================================================================
# supply_pins.py : top abstract with its M8 and M9 straps as pins
# ============================================================================

# openroad -python -exit flow/handoff/supply_pins.py TOP_ODB RAW_LEF LEF
# write_abstract_lef takes supply pins only from block pins, which pdngen put
# on M9 alone, and -bloat_occupied_layers blocks M8 and M9 whole, so this
# script makes every M8 and M9 strap a supply pin and drops both blockages.

import sys

import odb

STRAP_LAYERS = ("M8", "M9")


def fail(message):
    print(f"supply_pins: {message}", file=sys.stderr)
    sys.exit(1)


if len(sys.argv) != 4:
    print("usage: openroad -python -exit flow/handoff/supply_pins.py TOP_ODB RAW_LEF LEF", file=sys.stderr)
    sys.exit(2)
odb_path, raw_path, lef_path = sys.argv[1:4]

db = odb.dbDatabase.create()
odb.read_db(db, odb_path)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDefUnits()
decimals = len(str(dbu)) - 1

# ----------------------------------------------------------------------------
# Nothing but straps above M7
# ----------------------------------------------------------------------------
lowest_strap = min(tech.findLayer(name).getRoutingLevel() for name in STRAP_LAYERS)
if block.getMaxRoutingLayer() >= lowest_strap:
    fail(f"signal routing reaches level {block.getMaxRoutingLayer()}, so {' and '.join(STRAP_LAYERS)} are not straps alone")

for master in {inst.getMaster() for inst in block.getInsts()}:
    shapes = [obs.getTechLayer() for obs in master.getObstructions()]
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            shapes += [box.getTechLayer() for box in mpin.getGeometry()]
    for layer in shapes:
        if layer is not None and layer.getName() in STRAP_LAYERS:
            fail(f"{master.getName()} has shapes on {layer.getName()}")

# ----------------------------------------------------------------------------
# Straps
# ----------------------------------------------------------------------------
straps = {}
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() not in STRAP_LAYERS:
                continue
            straps.setdefault(net.getName(), {}).setdefault(box.getTechLayer().getName(), []).append(
                (box.xMin(), box.yMin(), box.xMax(), box.yMax()))

for name in ("VDD", "VSS"):
    for layer in STRAP_LAYERS:
        if not straps.get(name, {}).get(layer):
            fail(f"no {layer} straps on {name}")


def microns(value):
    return f"{value / dbu:.{decimals}f}"


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
# Supply pins get the straps as their ports; in OBS, the strap layers' lines
# are left out.
with open(raw_path) as handle:
    lines = handle.read().splitlines()

written = []
pin = None
in_port = False
in_obs = False
skipping = False
for line in lines:
    words = line.split()
    if words[:1] == ["PIN"]:
        pin = words[1]
    elif pin is not None and words == ["END", pin]:
        pin = None

    if pin in straps:
        if words == ["PORT"]:
            in_port = True
            written.append(line)
            for layer in STRAP_LAYERS:
                written.append(f"      LAYER {layer} ;")
                for box in sorted(straps[pin][layer]):
                    written.append("        RECT  " + " ".join(microns(value) for value in box) + " ;")
            continue
        if in_port:
            if words == ["END"]:
                in_port = False
                written.append(line)
            continue

    if words == ["OBS"]:
        in_obs = True
    elif in_obs and words == ["END"]:
        in_obs = False
        skipping = False
    elif in_obs and words[:1] == ["LAYER"]:
        skipping = words[1] in STRAP_LAYERS
    if not skipping:
        written.append(line)

with open(lef_path, "w") as handle:
    handle.write("\n".join(written) + "\n")

counts = ", ".join(f"{name} {sum(len(boxes) for boxes in layers.values())}" for name, layers in sorted(straps.items()))
print(f"supply_pins: straps on {' and '.join(STRAP_LAYERS)} as pins ({counts}) in {lef_path}")
