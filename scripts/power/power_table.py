#!/usr/bin/env python3
# ============================================================================
# power_table.py : block power as placed, against a baseline release
# ============================================================================

import argparse
import csv
import json
import sys

LEVELS = (("hmu_slice", 4), ("hmu_ingress", 1), ("murrelet_hmu", 1))
SPLIT  = ("clock_power_mw", "sequential_power_mw", "combinational_power_mw",
          "macro_power_mw", "leakage_power_mw", "power_mw")


def fail(message):
    print(f"power_table: FAIL: {message}")
    sys.exit(1)


def level_figures(report_path):
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"{report_path}: {error}")
    power = report.get("checks", {}).get("power")
    if not power or power.get("status") != "pass":
        fail(f"{report_path}: no passed power check")
    figures = power.get("figures", {})
    missing = [name for name in SPLIT if name not in figures]
    if missing:
        fail(f"{report_path}: no {', '.join(missing)}")
    return {name: figures[name]["value"] for name in SPLIT}


def sram_mw(table_path):
    total = 0.0
    found = 0
    try:
        with open(table_path) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                if row["cell"].startswith(("fakeram", "fakeregfile")):
                    total += 1e3 * float(row["total_w"])
                    found += 1
    except (OSError, KeyError, ValueError) as error:
        fail(f"{table_path}: {error}")
    if not found:
        fail(f"{table_path}: no SRAM rows")
    return total


def block_table(folder):
    rows = {}
    for level, count in LEVELS:
        figures = level_figures(f"{folder}/{level}/report.json")
        if level == "murrelet_hmu":
            figures["sram_mw"] = sram_mw(f"{folder}/{level}/power/instances.tsv")
        rows[level] = (count, figures)
    return rows


def block_sum(rows, name):
    # The top's macro power also holds its partitions, so the top adds only
    # its own cells and its report SRAMs to the partitions' figures.
    total = 0.0
    for level, (count, figures) in rows.items():
        if level == "murrelet_hmu" and name == "macro_power_mw":
            total += figures["sram_mw"]
        elif level == "murrelet_hmu" and name == "power_mw":
            total += figures["power_mw"] - figures["macro_power_mw"] + figures["sram_mw"]
        else:
            total += count * figures[name]
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="folder of this release's signoff reports")
    parser.add_argument("--base", required=True, help="JSON of the baseline release's level figures")
    parser.add_argument("--target", default="30", help="least saving of clock plus sequential power in %, or none")
    args = parser.parse_args()

    new = block_table(args.new)
    try:
        with open(args.base) as handle:
            base_levels = json.load(handle)["levels"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"{args.base}: {error}")
    base = {}
    for level, count in LEVELS:
        needed = SPLIT + (("sram_mw",) if level == "murrelet_hmu" else ())
        if level not in base_levels or any(name not in base_levels[level] for name in needed):
            fail(f"{args.base}: incomplete figures for {level}")
        base[level] = (count, base_levels[level])

    print(f"{'level':14s} {'figure':24s} {'baseline':>10s} {'new':>10s}")
    for level, count in LEVELS:
        for name in SPLIT:
            print(f"{level:14s} {name:24s} {base[level][1][name]:10.3f} {new[level][1][name]:10.3f}")

    print()
    print(f"{'block as placed':38s} {'baseline':>10s} {'new':>10s}")
    labels = {"clock_power_mw": "clock network", "sequential_power_mw": "sequential",
              "combinational_power_mw": "combinational", "macro_power_mw": "SRAMs (estimate)",
              "power_mw": "total"}
    for name in labels:
        print(f"{labels[name]:38s} {block_sum(base, name):10.3f} {block_sum(new, name):10.3f}")
    before = block_sum(base, "clock_power_mw") + block_sum(base, "sequential_power_mw")
    after  = block_sum(new, "clock_power_mw") + block_sum(new, "sequential_power_mw")
    saving = 100.0 * (before - after) / before
    print(f"{'clock plus sequential':38s} {before:10.3f} {after:10.3f}")
    if args.target == "none":
        print(f"saving {saving:.1f}% (no target)")
        return
    target = float(args.target)
    print(f"saving {saving:.1f}% (target at least {target:.1f}%)")
    if saving < target:
        print("power_table: FAIL: clock plus sequential saving under target")
        sys.exit(1)
    print("power_table: PASS")


if __name__ == "__main__":
    main()
