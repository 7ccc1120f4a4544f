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
# Hand-built nets
# ----------------------------------------------------------------------------
# flow/murrelet_hmu/htree.tcl places every buffer from the clock pins to the
# leaf buffers by hand, and so every net between them: the trunks, the
# arms, the branches and delay chains ahead of the tree builder's roots, and
# ring_top from the top's ring tap to its leaf buffers. The nets are found
# by following each clock pin through those buffers and through repeaters
# that repair put on them. The walk ends at the tree builder's buffers, the
# leaf buffers, the SRAM branch of cts.tcl, partition pins and registers.
PORTS = ("clk", "ring_clk")
# The gate branch's delay chain (clk_gates_delay_*) stands between the arms
# and clk_htree_gates; left out, the walk stopped at it and reported the
# gate branch as not reached from a clock pin (run 025).
HAND_BUILT = ("clk_htree_*", "clk_channel_delay_*", "clk_gates_delay_*", "ring_htree_*", "ring_top_delay_*")
REPEATERS = ("wire*", "max_length*", "load_slew*", "split*", "rebuffer*", "place*")
PARTITION_PINS = ("clk", "ring_clk")

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
# A net over 20 um must keep 80% of its wire on M6 and M7. Below 20 um a net
# is mostly the via stacks at its pins (up to 1.35 um each from M1) and the
# spurs to buffers that stand up to 3 um off the trunk's line, so its layers
# say little about its delay. The 20% left below M6 gives a 20 um net one
# stack and one spur, and grows with the net. The routed trunks of release
# 1.0.1 keep 96% or more of their wire on M6 and M7 (run 021).
# The legs from an arm buffer on the channel's centre line to the partitions'
# clock pins on the channel's edges run below M6 by design, so a net that
# drives partition pins only is listed as a landing while it is short.
UPPER_LAYERS = ("M6", "M7")
SHORT_NET = 20.0
UPPER_SHARE = 0.80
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
routing = {layer.getName() for layer in db.getTech().getLayers() if layer.getType() == "ROUTING"}
missing = [name for name in LAYERS if name not in routing]
if missing:
    fail(f"the technology has no layers {missing}")


# ----------------------------------------------------------------------------
# Walk from the clock pins
# ----------------------------------------------------------------------------
def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def is_partition(inst):
    master = inst.getMaster()
    return master.isBlock() and master.getName().startswith("hmu_")


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst().getName()
    return None


trunks = {}
problems = []
for port in PORTS:
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        fail(f"no net on port {port}")
    pending = [bterm.getNet()]
    while pending:
        net = pending.pop()
        if net.getName() in trunks:
            continue
        trunks[net.getName()] = (port, driver_of(net) or f"port {port}")
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if not iterm.isInputSignal() or not matches(inst.getName(), HAND_BUILT + REPEATERS):
                continue
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    pending.append(output.getNet())

# A hand-built buffer off the walk has lost its place in the tree
for inst in block.getInsts():
    if matches(inst.getName(), HAND_BUILT):
        outputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal()]
        if not any(net is not None and net.getName() in trunks for net in outputs):
            problems.append(f"{inst.getName()} is not reached from a clock pin")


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


report = []
for name, (clock, driver) in trunks.items():
    net = block.findNet(name)
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    lengths = layer_lengths(net)
    if lengths is None or sum(lengths.values()) == 0:
        problems.append(f"{name}: not routed")
        continue
    total = sum(lengths.values())
    share = sum(lengths[layer] for layer in UPPER_LAYERS) / total
    landing = bool(loads) and all(is_partition(iterm.getInst()) for iterm in loads)
    if total <= SHORT_NET:
        verdict = "landing" if landing else "short"
    else:
        verdict = "PASS" if share >= UPPER_SHARE else "FAIL"
    pins = len(net.getITerms()) + len(net.getBTerms())
    report.append((clock, name, driver, pins, lengths, total, share, verdict))

# Every partition clock pin hangs on a hand-built net
for inst in block.getInsts():
    if not is_partition(inst):
        continue
    for port in PARTITION_PINS:
        iterm = inst.findITerm(port)
        if iterm is None or iterm.getNet() is None or iterm.getNet().getName() not in trunks:
            problems.append(f"{inst.getName()}/{port} is on no hand-built clock net")

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
print(f"Hand-built clock nets of {path}, wire length by layer (um)")
print()
print(f"A net over {SHORT_NET:.0f} um fails with less than {UPPER_SHARE:.0%} of its wire on "
      f"{' and '.join(UPPER_LAYERS)}. Shorter nets are listed as short,")
print("and those that drive partition clock pins only as landings.")
print()
header = f"{'clock':<9}{'net':<28}{'driver':<22}{'pins':>5}" + "".join(f"{layer:>8}" for layer in LAYERS)
header += f"{'total':>9}{'M6+M7':>8}  verdict"
print(header)

failed = []
for clock, name, driver, pins, lengths, total, share, verdict in sorted(report, key=lambda row: (row[0], row[1])):
    if verdict == "FAIL":
        failed.append((share, name))
    columns = "".join(f"{lengths[layer]:8.1f}" if lengths[layer] else f"{'--':>8}" for layer in LAYERS)
    print(f"{clock:<9}{name:<28}{driver:<22}{pins:>5}{columns}{total:9.1f}{share:8.1%}  {verdict}")

for problem in problems:
    print(f"problem: {problem}")

print()
for clock in PORTS:
    if not any(row[0] == clock and row[7] in ("PASS", "FAIL") for row in report):
        problems.append(f"no net of {clock} over {SHORT_NET:.0f} um")
judged = sum(1 for row in report if row[7] in ("PASS", "FAIL"))
landings = sum(1 for row in report if row[7] == "landing")
verdict = "PASS" if report and not failed and not problems else "FAIL"
summary = (f"TRUNKS nets {len(report)} judged {judged} landings {landings} failed {len(failed)} "
           f"problems {len(problems)}")
if failed:
    share, name = min(failed)
    summary += f" worst {name} {share:.1%} on M6+M7"
print(f"{summary} {verdict}")
sys.exit(0 if verdict == "PASS" else 1)
