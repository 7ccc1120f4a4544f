#!/usr/bin/env python3
# ============================================================================
# gate_count.py : clock gate instances in the elaborated top
# ============================================================================

import json
import subprocess
import sys
import tempfile


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: gate_count.py TOP VERILOG...")
    top = sys.argv[1]
    sources = " ".join(sys.argv[2:])
    with tempfile.NamedTemporaryFile(suffix=".json") as netlist:
        script = f"read_verilog {sources}; hierarchy -top {top}; proc; write_json {netlist.name}"
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit("gate_count: yosys failed\n" + result.stderr[-2000:])
        modules = json.load(open(netlist.name))["modules"]

    def base(name):
        return name.split("\\")[1] if name.startswith("$paramod") else name

    def gates(name):
        total = 0
        for cell in modules[name]["cells"].values():
            kind = cell["type"]
            if base(kind) == "hmu_clock_gate":
                total += 1
            elif kind in modules:
                total += gates(kind)
        return total

    print(gates(top))


if __name__ == "__main__":
    main()
