#!/usr/bin/env python3
# ============================================================================
# count_cells.py : cell counts of a netlist by class and Vt
# ============================================================================

import argparse
import re
import sys

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CLASSES = ["flops", "logic", "buffers", "SRAMs", "blocks"]

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg",
            "assign", "parameter", "localparam", "supply0", "supply1", "tri"}

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][\w$]*)")
STANDARD_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(L|R|SL|SRAM)$")


def classify(cell):
    match = STANDARD_CELL.match(cell)
    if match:
        base = match.group(1)
        if re.match(r"(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)", base):
            kind = "flops"
        elif re.match(r"(BUF|HB)", base):
            kind = "buffers"
        else:
            kind = "logic"
        return kind, FLAVOURS.get(match.group(2), match.group(2))
    if cell.startswith(("fakeram", "fakeregfile")):
        return "SRAMs", None
    # hardened partitions and any other macro
    return "blocks", None


def read_netlist(path):
    try:
        with open(path, encoding="utf-8") as netlist:
            text = netlist.read()
    except (OSError, UnicodeDecodeError) as error:
        sys.exit(f"count_cells: cannot read {path}: {error}")

    modules = set()
    cells = []
    statement = ""
    for line in text.splitlines():
        line = line.split("//", 1)[0]
        module = MODULE.match(line)
        if module:
            modules.add(module.group(1))
            continue
        match = INSTANCE.match(line)
        if match and match.group(1) not in KEYWORDS:
            cells.append(match.group(1))

    if not modules:
        sys.exit(f"count_cells: {path} holds no Verilog module")
    if not cells:
        sys.exit(f"count_cells: {path} holds no cell instance")
    # Instances of modules defined in the same file are hierarchy, not cells.
    return [cell for cell in cells if cell not in modules]


def main():
    parser = argparse.ArgumentParser(
        description="Count the cells of a netlist by class and Vt.")
    parser.add_argument("netlist")
    parser.add_argument("--max-slvt", type=float, metavar="PCT",
                        help="fail when SLVT exceeds this share of standard cells")
    arguments = parser.parse_args()

    cells = read_netlist(arguments.netlist)

    table = {kind: {"cells": 0, "LVT": 0, "RVT": 0, "SLVT": 0} for kind in CLASSES}
    for cell in cells:
        kind, flavour = classify(cell)
        table[kind]["cells"] += 1
        if flavour in ("LVT", "RVT", "SLVT"):
            table[kind][flavour] += 1

    total = {column: sum(row[column] for row in table.values())
             for column in ("cells", "LVT", "RVT", "SLVT")}
    standard = total["LVT"] + total["RVT"] + total["SLVT"]

    print(f"{arguments.netlist}")
    print(f"{'class':<10}{'cells':>9}{'LVT':>9}{'RVT':>9}{'SLVT':>9}")
    for kind in CLASSES:
        row = table[kind]
        print(f"{kind:<10}{row['cells']:>9}{row['LVT']:>9}{row['RVT']:>9}{row['SLVT']:>9}")
    print(f"{'total':<10}{total['cells']:>9}{total['LVT']:>9}{total['RVT']:>9}{total['SLVT']:>9}")
    if standard:
        shares = [100.0 * total[flavour] / standard for flavour in ("LVT", "RVT", "SLVT")]
        print(f"{'share %':<10}{'':>9}{shares[0]:>9.1f}{shares[1]:>9.1f}{shares[2]:>9.1f}")

    if arguments.max_slvt is not None:
        share = 100.0 * total["SLVT"] / standard if standard else 0.0
        if share > arguments.max_slvt:
            sys.exit(f"count_cells: SLVT is {share:.1f}% of standard cells, "
                     f"above {arguments.max_slvt:g}%")


if __name__ == "__main__":
    main()
