# ============================================================================
# clock_trunk_layers.py : wire by layer on the top's clock trunks
# ============================================================================

# openroad -python -exit -threads 1 scripts/clock_trunk_layers.py
# Reads murrelet_hmu/6_final.odb under FLAT_INPUTS (default build).

import collections
import fnmatch
import os
import sys

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# ----------------------------------------------------------------------------
# Trunk selection
# ----------------------------------------------------------------------------
# A trunk net is the net of a clock port, a net driven by a buffer named as
# below for its clock and not a tree root, or a net driven by a repair
# repeater whose input is on a trunk. The tree roots' nets are expanded by
# the tree builder and end the trunk.
PORTS = ("clk", "ring_clk")
TRUNK_BUFFERS = {
    "clk":      ("clk_htree_*",),
    "ring_clk": ("ring_htree_*", "ring_clk_tap_*", "ring_clk_delay_*"),
}
TREE_ROOTS = ("clk_htree_top", "clk_htree_channel", "ring_htree_top", "ring_clk_top")
REPEATERS = ("wire*", "load_slew*", "place*")
PARTITION_PINS = ("clk", "ring_clk")

# ----------------------------------------------------------------------------
# Allowance
# ----------------------------------------------------------------------------
# Trunks belong on M6 and M7. Below M6 a net may carry only the via stacks
# at its pins, and a stack may step over by up to one cell row on each
# layer it passes, from the pin's own layer to M5, to reach a free track.
# A partition's clock pin stands on its edge and is driven by an arm buffer
# in the channel, so its landing may also run across the halo and half the
# channel (1.08 + 10.8 / 2 um, Murrelet-HMU Plan, section 6). The tree's
# buffers stand up to 3 um off the trunk's line (the pin buffer below the
# clk pin, the branch and delay buffers beside the root), and the router
# reaches them by a vertical spur on M5 as readily as on M7, so each other
# pin may add a 3 um spur.
TRUNK_BOTTOM = "M6"
PARTITION_LANDING = 1.08 + 10.8 / 2
BUFFER_SPUR = 3.0
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


def fail(message):
    print(f"TRUNKS FAIL: {message}")
    sys.exit(1)


inputs = os.path.abspath(os.environ.get("FLAT_INPUTS") or os.path.join(ROOT, "build"))
path = os.path.join(inputs, "murrelet_hmu", "6_final.odb")
if not os.path.isfile(path):
    fail(f"{path} does not exist")
db = odb.dbDatabase.create()
try:
    odb.read_db(db, path)
except Exception as error:
    fail(f"{path} cannot be read ({error})")
block = db.getChip().getBlock() if db.getChip() else None
if block is None:
    fail(f"{path} holds no block")

dbu = block.getDefUnits()
tech = db.getTech()
routing = {layer.getName(): layer.getRoutingLevel() for layer in tech.getLayers()
           if layer.getType() == "ROUTING"}
missing = [name for name in LAYERS if name not in routing]
if missing:
    fail(f"the technology has no layers {missing}")
bottom = routing[TRUNK_BOTTOM]

rows = block.getRows()
if not rows:
    fail("the block has no rows")
landing = rows[0].getSite().getHeight() / dbu

# ----------------------------------------------------------------------------
# Trunk nets
# ----------------------------------------------------------------------------
def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def input_net(inst):
    for iterm in inst.getITerms():
        if iterm.isInputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


trunks = {}
for port in PORTS:
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        fail(f"no net on port {port}")
    trunks[bterm.getNet().getName()] = (port, f"port {port}")

for net in block.getNets():
    driver = driver_of(net)
    if driver is None:
        continue
    name = driver.getInst().getName()
    if matches(name, TREE_ROOTS):
        continue
    for clock, patterns in TRUNK_BUFFERS.items():
        if matches(name, patterns):
            trunks[net.getName()] = (clock, name)

# Repeaters that repair put on a trunk carry it on
growing = True
while growing:
    growing = False
    for net in block.getNets():
        driver = driver_of(net)
        if net.getName() in trunks or driver is None or not matches(driver.getInst().getName(), REPEATERS):
            continue
        upstream = input_net(driver.getInst())
        if upstream is not None and upstream.getName() in trunks:
            trunks[net.getName()] = (trunks[upstream.getName()][0], driver.getInst().getName())
            growing = True

# ----------------------------------------------------------------------------
# Wire by layer
# ----------------------------------------------------------------------------
def layer_lengths(net):
    lengths = collections.Counter()
    wire = net.getWire()
    if wire is None:
        return None
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    last = None
    while True:
        code = decoder.next()
        if code == odb.dbWireDecoder.END_DECODE:
            break
        if code in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                    odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            last = None
        elif code in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getTechVia() if code == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            if via.getBottomLayer().getName() == layer.getName():
                layer = via.getTopLayer()
            else:
                layer = via.getBottomLayer()
        elif code in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = decoder.getPoint()[:2]
            if last is not None:
                lengths[layer.getName()] += (abs(x - last[0]) + abs(y - last[1])) / dbu
            last = (x, y)
    return lengths


def pin_level(shapes):
    levels = [shape.getTechLayer().getRoutingLevel() for shape in shapes
              if shape.getTechLayer() is not None and shape.getTechLayer().getType() == "ROUTING"]
    return max(levels) if levels else None


def pins_of(net):
    pins = []
    for iterm in net.getITerms():
        shapes = [box for mpin in iterm.getMTerm().getMPins() for box in mpin.getGeometry()]
        pins.append((f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}", pin_level(shapes)))
    for bterm in net.getBTerms():
        shapes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        pins.append((bterm.getName(), pin_level(shapes)))
    return pins


report = []
problems = []
for name, (clock, driver) in trunks.items():
    net = block.findNet(name)
    pins = pins_of(net)
    unknown = [pin for pin, level in pins if level is None]
    if unknown:
        problems.append(f"{name}: no routing layer for {unknown}")
        continue
    lengths = layer_lengths(net)
    if lengths is None or sum(lengths.values()) == 0:
        problems.append(f"{name}: not routed")
        continue
    below = sum(length for layer, length in lengths.items() if routing[layer] < bottom)
    allowance = sum(max(0, bottom - level) * landing for pin, level in pins)
    partition_pins = sum(1 for iterm in net.getITerms()
                         if iterm.getInst().getMaster().isBlock()
                         and iterm.getInst().getMaster().getName().startswith("hmu_"))
    allowance += PARTITION_LANDING * partition_pins + BUFFER_SPUR * (len(pins) - partition_pins)
    report.append((clock, name, driver, len(pins), lengths, below, allowance))

# Every partition clock pin hangs on a trunk
for inst in block.getInsts():
    master = inst.getMaster()
    if not (master.isBlock() and master.getName().startswith("hmu_")):
        continue
    for port in PARTITION_PINS:
        iterm = inst.findITerm(port)
        if iterm is None or iterm.getNet() is None or iterm.getNet().getName() not in trunks:
            problems.append(f"{inst.getName()}/{port} is on no trunk net")

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
print(f"Clock trunk and arm nets of {path}, wire length by layer (um)")
print()
print(f"Allowance below {TRUNK_BOTTOM}: {landing:.2f} um (one cell row) at each pin for every layer from "
      f"the pin's layer to M5,")
print(f"so {5 * landing:.2f} um at a buffer pin on M1, {2 * landing:.2f} um at a partition pin on M4 and "
      f"{landing:.2f} um at a partition or port pin on M5,")
print(f"and a landing of {PARTITION_LANDING:.2f} um at each partition clock pin and a spur of {BUFFER_SPUR:.2f} um "
      f"at each other pin.")
print()
header = f"{'clock':<9}{'net':<36}{'driver':<32}{'pins':>5}" + "".join(f"{layer:>8}" for layer in LAYERS)
header += f"{'below ' + TRUNK_BOTTOM:>10}{'allowed':>9}  verdict"
print(header)

failed = []
for clock, name, driver, pins, lengths, below, allowance in sorted(report, key=lambda row: (row[0], row[1])):
    verdict = "PASS" if below <= allowance else "FAIL"
    if verdict == "FAIL":
        failed.append((below - allowance, name))
    columns = "".join(f"{lengths[layer]:8.1f}" if lengths[layer] else f"{'--':>8}" for layer in LAYERS)
    print(f"{clock:<9}{name:<36}{driver:<32}{pins:>5}{columns}{below:10.2f}{allowance:9.2f}  {verdict}")

for problem in problems:
    print(f"problem: {problem}")

print()
for clock in PORTS:
    if not any(row[0] == clock for row in report):
        problems.append(f"no routed trunk net for {clock}")
verdict = "PASS" if report and not failed and not problems else "FAIL"
summary = f"TRUNKS nets {len(report)} over {len(failed)} problems {len(problems)}"
if failed:
    excess, name = max(failed)
    summary += f" worst {name} {excess:.1f} um over"
print(f"{summary} {verdict}")
sys.exit(0 if verdict == "PASS" else 1)
