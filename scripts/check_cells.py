# ============================================================================
# check_cells.py : hold-buffer and SLVT shares of a level
# ============================================================================

# openroad -python -exit scripts/check_cells.py LEVEL [ODB]
# The routed database of the level is read by default.

import collections
import os
import re
import sys

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LEVELS = ("hmu_ingress", "hmu_slice", "murrelet_hmu")
MACROS = ("fakeregfile_128x64", "fakeram_256x64", "hmu_slice", "hmu_ingress")

HOLD_SHARE_LIMIT = 10.0     # % of standard-cell area, exclusive
SLVT_SHARE_LIMIT = 28.0     # % of standard-cell instances, inclusive

# repair_timing -hold names each new buffer "hold" and a serial number, and
# the eco stage names its own "hold_eco_" and a serial number.
HOLD_NAME = re.compile(r"(^|/)hold\d+$")
ECO_HOLD_NAME = re.compile(r"(^|/)hold_eco_\d+$")
ECO_HOLD_LINE = re.compile(r"^eco: (hold_eco_\d+) in front of ", re.M)
AFTER_ECO = ("5_3_eco.odb", "6_final.odb")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
SLVT_CELL = re.compile(r"_ASAP7_75t_SL$")
PHYSICAL_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST",
                  "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT", "ENDCAP_BOTTOMRIGHT")
PHYSICAL_NAMES = re.compile(r"^(FILLER|DECAP|TAPCELL)")

# Clock-tree buffers are found as drivers of clock nets, since the flow adds
# its own beside those of clock_tree_synthesis (clkbuf_). They are counted by
# name group, and the tree builder's dummy loads (clkload) by name.
CLOCK_GROUP = re.compile(r"[A-Za-z]+_?[A-Za-z]*")
DUMMY_LOAD = re.compile(r"(^|/)clkload\d*$")

failures = []


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def give_up(message):
    print(f"FAIL  {message}")
    print(f"check_cells: {level or '-'} FAILED")
    sys.exit(1)


level = sys.argv[1] if len(sys.argv) > 1 else ""
if level not in LEVELS or len(sys.argv) > 3:
    print("usage: openroad -python -exit scripts/check_cells.py LEVEL [ODB]")
    sys.exit(2)
path = sys.argv[2] if len(sys.argv) > 2 else os.path.join(ROOT, "build", level, "6_final.odb")

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
if not os.path.isfile(path):
    give_up(f"{path} does not exist")
db = odb.dbDatabase.create()
try:
    odb.read_db(db, path)
except Exception as error:
    give_up(f"{path} cannot be read ({error})")
chip = db.getChip()
block = chip.getBlock() if chip else None
if block is None:
    give_up(f"{path} holds no block")
check(block.getName() == level, f"block {block.getName()} in {os.path.basename(path)}")

dbu = block.getDefUnits()


def area_um2(master):
    return master.getWidth() * master.getHeight() / dbu / dbu


# ----------------------------------------------------------------------------
# Instances by class
# ----------------------------------------------------------------------------
# Fillers, decaps and tap cells carry no logic, so they stay out of the
# standard-cell area that both shares are taken of, and so do the macros.
cells = 0
cell_area = 0.0
macro_area = 0.0
slvt = 0
slvt_area = 0.0
hold = 0
eco_hold = 0
hold_area = 0.0
hold_masters = collections.Counter()
physical = 0
clock_tree = collections.Counter()
dummy_loads = 0
unknown = collections.Counter()
foreign_macros = collections.Counter()

for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock():
        macro_area += area_um2(master)
        if name not in MACROS:
            foreign_macros[name] += 1
        continue
    if master.getType() in PHYSICAL_TYPES or PHYSICAL_NAMES.match(name):
        physical += 1
        continue
    if not STANDARD_CELL.search(name):
        unknown[name] += 1
        continue

    area = area_um2(master)
    cells += 1
    cell_area += area
    if SLVT_CELL.search(name):
        slvt += 1
        slvt_area += area
    instance = inst.getName()
    if HOLD_NAME.search(instance) or ECO_HOLD_NAME.search(instance):
        hold += 1
        hold_area += area
        hold_masters[name] += 1
        if ECO_HOLD_NAME.search(instance):
            eco_hold += 1
    if any(iterm.isOutputSignal() and iterm.getNet() is not None
           and iterm.getNet().getSigType() == "CLOCK" for iterm in inst.getITerms()):
        clock_tree[CLOCK_GROUP.match(instance.split("/")[-1]).group(0)] += 1
    if DUMMY_LOAD.search(instance):
        dummy_loads += 1

check(not unknown, f"every instance is a standard cell, macro or physical cell" +
      (f", not {dict(unknown.most_common(4))}" if unknown else ""))
check(not foreign_macros, f"every macro is an SRAM or a partition" +
      (f", not {dict(foreign_macros)}" if foreign_macros else ""))
if cells == 0:
    give_up("no standard cell found")

# ----------------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------------
core = block.getCoreArea()
core_area = core.dx() * core.dy() / dbu / dbu
if core_area <= 0:
    give_up("core area is empty")
utilization = 100.0 * (cell_area + macro_area) / core_area

print(f"info  standard cells  {cells:8d}  {cell_area:10.2f} um2")
print(f"info  macros                    {macro_area:10.2f} um2")
print(f"info  core                      {core_area:10.2f} um2")
print(f"info  utilization               {utilization:10.1f} %  (standard cells and macros)")
print(f"info  left out        {physical:8d}  fillers, decaps and tap cells")

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------
hold_share = 100.0 * hold_area / cell_area
print(f"info  hold buffers    {hold:8d}  {hold_area:10.2f} um2  ({hold - eco_hold} of hold repair, {eco_hold} of the eco stage)" +
      (f"  {', '.join(f'{m} {n}' for m, n in hold_masters.most_common(4))}" if hold else ""))
check(hold_share < HOLD_SHARE_LIMIT,
      f"hold buffers {hold_share:.2f}% of standard-cell area, limit under {HOLD_SHARE_LIMIT:.0f}%")

# A change of the naming would read as no hold buffers at all, so a database
# with a clock tree is held to the hold repair reported in the stage logs
# beside it.
logged = None
for stage in ("cts", "grt"):
    log_path = os.path.join(os.path.dirname(path), f"{stage}.log")
    if os.path.isfile(log_path):
        with open(log_path, errors="replace") as handle:
            reports = re.findall(r"RSZ-0032\] Inserted (\d+) hold buffers", handle.read())
        logged = (logged or 0) + sum(int(count) for count in reports)
if not clock_tree:
    print("info  no clock tree yet, hold names not compared with the logs")
elif logged is None:
    print("info  no cts.log or grt.log beside the database, hold names not compared")
else:
    check(hold - eco_hold > 0 or logged == 0,
          f"hold buffers found by name ({hold - eco_hold}), stage logs report {logged} inserted")

# The eco stage's buffers are held to the ones its log names. A database
# written by the eco stage or after it must have that log beside it.
eco_log = os.path.join(os.path.dirname(path), "eco.log")
if os.path.isfile(eco_log):
    with open(eco_log, errors="replace") as handle:
        eco_logged = len(set(ECO_HOLD_LINE.findall(handle.read())))
    check(eco_hold == eco_logged,
          f"eco hold buffers found by name ({eco_hold}), eco log reports {eco_logged} inserted")
elif os.path.basename(path) in AFTER_ECO:
    check(False, f"eco.log beside {os.path.basename(path)} to compare the eco stage's hold buffers with")
else:
    print("info  no eco.log beside the database, eco hold names not compared")

# ----------------------------------------------------------------------------
# SLVT
# ----------------------------------------------------------------------------
slvt_share = 100.0 * slvt / cells
print(f"info  SLVT            {slvt:8d}  {slvt_area:10.2f} um2  "
      f"{100.0 * slvt_area / cell_area:.1f}% of standard-cell area")
check(slvt_share <= SLVT_SHARE_LIMIT,
      f"SLVT {slvt_share:.2f}% of standard cells, limit {SLVT_SHARE_LIMIT:.0f}%")

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
print(f"info  clock buffers   {sum(clock_tree.values()):8d}" +
      (f"  {', '.join(f'{g} {n}' for g, n in sorted(clock_tree.items()))}" if clock_tree else ""))
print(f"info  dummy loads     {dummy_loads:8d}")

if failures:
    print(f"check_cells: {level} FAILED, {len(failures)} item(s)")
    sys.exit(1)
print(f"check_cells: {level} passed")
