#!/usr/bin/env python3
# ============================================================================
# flat_excerpts.py : worst paths and tree tables from the flat reports
# ============================================================================

# python3 scripts/flat_excerpts.py FLAT_DIR OUTPUT RUN
# Reads the logs that tests/flat/run.sh leaves in FLAT_DIR and writes the
# worst setup and hold paths of each corner and mode, the boundary hold
# tables, the clock tree tables of each corner, the clock trunk layers and
# the scan_en distribution, as a plain-text excerpt.

import os
import re
import sys

PATHS = 3

if len(sys.argv) != 4:
    print("usage: python3 scripts/flat_excerpts.py FLAT_DIR OUTPUT RUN", file=sys.stderr)
    sys.exit(2)
flat_dir, output, run = sys.argv[1:4]


def fail(message):
    print(f"flat_excerpts: {message}", file=sys.stderr)
    sys.exit(1)


def paths_of(path):
    """(type, slack, startpoint, endpoint, group) of every reported path."""
    found = []
    start = end = group = kind = None
    for line in open(path):
        if line.startswith("Startpoint:"):
            start = line.split(":", 1)[1].strip().split(" ")[0]
        elif line.startswith("Endpoint:"):
            end = line.split(":", 1)[1].strip().split(" ")[0]
        elif line.startswith("Path Group:"):
            group = line.split(":", 1)[1].strip()
        elif line.startswith("Path Type:"):
            kind = line.split(":", 1)[1].strip()
        else:
            match = re.match(r"\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", line)
            if match and start and kind:
                found.append((kind, float(match.group(1)), start, end, group))
                start = end = group = kind = None
    return found


def section(path, first, last):
    """Lines of the log from the one starting with first to the one starting with last."""
    if not os.path.exists(path):
        fail(f"no {path}")
    text = open(path).read().splitlines()
    begin = next((i for i, line in enumerate(text) if line.startswith(first)), None)
    if begin is None:
        fail(f"no '{first}' in {path}")
    end = next((i for i in range(begin, len(text)) if text[i].startswith(last)), None)
    if end is None:
        fail(f"no '{last}' after '{first}' in {path}")
    return text[begin:end + 1]


lines = [f"Flat timing and clock tree excerpts of run {run}, written by",
         "scripts/flat_excerpts.py from the logs of tests/flat/run.sh; the tree",
         "figures come from scripts/clock_tree_report.tcl, the trunk layers from",
         "scripts/clock_trunk_layers.py, the scan_en figures from",
         "scripts/scan_enable_report.tcl, and the top's tree from",
         "flow/murrelet_hmu/htree.tcl.", ""]


# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------
for corner in ("slow", "fast"):
    for mode in ("func", "shift"):
        path = os.path.join(flat_dir, f"timing_{corner}_{mode}.log")
        if not os.path.exists(path):
            fail(f"no {path}")
        found = paths_of(path)
        if not found:
            fail(f"no paths in {path}")
        for kind, label in (("max", "setup"), ("min", "hold")):
            worst = sorted(p for p in found if p[0] == kind)
            worst = sorted(worst, key=lambda p: p[1])[:PATHS]
            if not worst:
                fail(f"no {label} paths in {path}")
            lines.append(f"== {label}, {corner} corner, {mode} mode: worst {len(worst)} paths (ps)")
            for _, slack, start, end, group in worst:
                lines.append(f"  {slack:>8.1f}  {group:<10} {start}  ->  {end}")
            lines.append("")

# ----------------------------------------------------------------------------
# Clock tree tables
# ----------------------------------------------------------------------------
for corner in ("slow", "fast"):
    path = os.path.join(flat_dir, f"tree_{corner}.log")
    if not os.path.exists(path):
        fail(f"no {path}")
    text = open(path).read().splitlines()
    begin = next((i for i, line in enumerate(text) if line.startswith("Clock ")), None)
    if begin is None:
        fail(f"no clock table in {path}")
    lines.append(f"== clock tree, {corner} corner")
    skipping = False
    for line in text[begin:]:
        if line.startswith("SRAM clock pins against"):
            skipping = True
            lines.append(line)
            continue
        if skipping:
            if re.match(r"(min|mean|max)\s", line):
                lines.append(line)
            if line.startswith("max"):
                skipping = False
            continue
        if line.startswith(("logs in", "Command being timed")) or "Elapsed" in line:
            break
        lines.append(line)
    lines.append("")

# ----------------------------------------------------------------------------
# Hold across partition boundaries
# ----------------------------------------------------------------------------
for mode in ("func", "shift"):
    path = os.path.join(flat_dir, f"timing_fast_{mode}.log")
    lines.append(f"== hold across partition boundaries, fast corner, {mode} mode")
    lines.extend(section(path, "Hold across partition boundaries", "BOUNDARY "))
    lines.append("")

# ----------------------------------------------------------------------------
# Clock trunk layers
# ----------------------------------------------------------------------------
lines.append("== clock trunk and arm nets, wire by layer")
lines.extend(section(os.path.join(flat_dir, "tree_trunks.log"), "Clock trunk and arm nets", "TRUNKS "))
lines.append("")

# ----------------------------------------------------------------------------
# scan_en distribution
# ----------------------------------------------------------------------------
path = os.path.join(flat_dir, "scan_en_slow.log")
lines.append("== scan_en distribution, slow corner")
lines.extend(section(path, "scan_en distribution", "worst arrival"))
lines.extend(section(path, "SCAN_EN ", "SCAN_EN "))
lines.append("")

with open(output, "w") as handle:
    handle.write("\n".join(lines).rstrip() + "\n")
print(f"flat_excerpts: {output}")
