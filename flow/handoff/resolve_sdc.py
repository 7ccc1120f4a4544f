# ============================================================================
# resolve_sdc.py : hand-off SDC with its port budgets resolved
# ============================================================================

# python3 flow/handoff/resolve_sdc.py LEVEL MODE CORNER FLOW_SDC OUTPUT ARRIVALS
# ARRIVALS is the file of flow/handoff/arrivals.tcl for this mode and
# corner. The flow's SDC is copied as sign-off reads it, with scan_en held
# and the input drivers set. The sign-off helper is left out, and each
# at_mean_arrival becomes the reference pin that it picks at this corner.
# One SDC a corner: where a clock's registers spread unevenly, no register
# lies near the mean at every corner (the top's ring_clk registers in run
# 021 came no nearer than 7.7 ps at the fast corner).

import re
import sys

# scan_en in each mode (Murrelet-HMU Interface, section 2.1)
SCAN_ENABLE = {"func": "0", "shift": "1"}

# Switches of the layout flow and the abstract views, off in sign-off
SWITCHES = {"scan_free": False, "no_driver": False}

LEFT_OVER = (r"\bsource\b", r"::env", r"/opt/", r"at_mean_arrival", r"mean_clock_arrival",
             r"clock_tree_built", r"\{\*\}", r"^\s*if\b", r"\$scan_free", r"\$no_driver")


def fail(message):
    print(f"resolve_sdc: {message}", file=sys.stderr)
    sys.exit(1)


if len(sys.argv) != 7:
    print("usage: python3 flow/handoff/resolve_sdc.py LEVEL MODE CORNER FLOW_SDC OUTPUT ARRIVALS", file=sys.stderr)
    sys.exit(2)
level, mode, corner_named, flow_sdc, output = sys.argv[1:6]
if mode not in SCAN_ENABLE:
    fail(f"unknown mode {mode}")

# ============================================================================
# Reference pins
# ============================================================================
# means[clock][corner] = (ps, registers), rising[clock][pin][corner] = ps
means = {}
rising = {}
corners = []
for path in sys.argv[6:]:
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.rstrip("\n").split("\t")
            if words[0] == "mean" and len(words) == 5:
                clock, corner = words[1], words[2]
                means.setdefault(clock, {})[corner] = (float(words[3]), int(words[4]))
                if corner not in corners:
                    corners.append(corner)
            elif words[0] == "register" and len(words) == 5:
                rising.setdefault(words[1], {}).setdefault(words[3], {})[words[2]] = float(words[4])
            else:
                fail(f"{path}:{number}: cannot read '{line.rstrip()}'")
if not means:
    fail("no arrivals were read")
if corners != [corner_named]:
    fail(f"the arrivals are of {', '.join(corners)}, not of {corner_named} alone")

# The register whose rising arrival lies nearest the mean at this corner,
# ties going to the first name, as at_mean_arrival ranks them.
references = {}
for clock, at_corner in means.items():
    if sorted(at_corner) != sorted(corners):
        fail(f"{clock} is measured at {', '.join(sorted(at_corner))} only")
    ranked = []
    for pin, times in rising.get(clock, {}).items():
        if sorted(times) == sorted(corners):
            ranked.append((max(abs(times[corner] - at_corner[corner][0]) for corner in corners), pin))
    if not ranked:
        fail(f"{clock} reaches no register uninverted at every corner")
    pin = min(ranked)[1]
    if "{" in pin or "}" in pin:
        fail(f"{pin} cannot be named in braces")
    references[clock] = pin

order = sorted(references, key=lambda clock: (clock != "clk", clock))
name_width = max(len(clock) for clock in order) + len("_reference")

reference_lines = [
    "# Reference pins",
    f"# Each clock's budgets count from the register nearest the mean arrival",
    f"# of its tree at the {corner_named} corner, measured in the final database with",
    f"# that corner alone loaded. This file is for the {corner_named} corner only. The",
    f"# mean arrival and the reference pin's offset from it are given in ps.",
    "#   " + "clock".ljust(10) + "registers  " + "".join(corner.ljust(16) for corner in corners).rstrip(),
]
for clock in order:
    cells = ""
    for corner in corners:
        mean = means[clock][corner][0]
        cells += f"{mean:.2f} ({rising[clock][references[clock]][corner] - mean:+.2f})".ljust(16)
    reference_lines.append("#   " + clock.ljust(10) + str(means[clock][corners[0]][1]).ljust(11) + cells.rstrip())
for clock in order:
    reference_lines.append(f"set {(clock + '_reference').ljust(name_width)} [get_pins {{{references[clock]}}}]")


def clock_words(clock):
    return f"-clock {clock} -reference_pin ${clock}_reference"


# ============================================================================
# Constraints
# ============================================================================
with open(flow_sdc) as handle:
    lines = handle.read().splitlines()

written = []
arrivals = {}
blocks = []
in_switch_comment = False
uncertainty_at = None

for number, line in enumerate(lines, 1):
    stripped = line.strip()
    where = f"{flow_sdc}:{number}"

    # Banner, then the file's origin
    if number == 3 and stripped.startswith("# ===="):
        written += [line, "",
                    f"# Written by flow/handoff/resolve_sdc.py from flow/sdc/{level}_{mode}.sdc and",
                    f"# the final database of {level}, for the {corner_named} corner. It sources no",
                    f"# other file."]
        continue

    # A comment on the switches goes with them.
    if stripped.startswith("#") and re.search(r"SDC_SCAN_FREE|SDC_NO_DRIVER", stripped):
        in_switch_comment = True
        continue
    if in_switch_comment and stripped.startswith("#"):
        continue
    in_switch_comment = False

    # Switches and the blocks that they guard
    switch = re.fullmatch(r"set (\w+)\s+\[expr \{\[info exists ::env\(\w+\)\] && \$::env\(\w+\)\}\]", stripped)
    if switch:
        if switch.group(1) not in SWITCHES:
            fail(f"{where}: unknown switch {switch.group(1)}")
        continue
    condition = re.fullmatch(r"if \{(!?)\$(\w+)\} \{", stripped)
    if condition:
        if condition.group(2) not in SWITCHES:
            fail(f"{where}: unknown switch {condition.group(2)}")
        keep = SWITCHES[condition.group(2)] != (condition.group(1) == "!")
        blocks.append((keep, len(line) - len(line.lstrip())))
        continue
    if blocks and stripped == "}" and len(line) - len(line.lstrip()) == blocks[-1][1]:
        blocks.pop()
        continue
    if blocks:
        if not all(keep for keep, _ in blocks):
            continue
        indent = "  " * len(blocks)
        line = line[len(indent):] if line.startswith(indent) else line.lstrip()

    # Sign-off helper and its arrivals
    if stripped == "source /opt/signoff/sdc.tcl":
        continue
    arrival = re.fullmatch(r"set (\w+)\s+\[at_mean_arrival (\w+)\]", stripped)
    if arrival:
        if arrival.group(2) not in references:
            fail(f"{where}: no arrivals of {arrival.group(2)}")
        if not arrivals:
            written += reference_lines
        arrivals[arrival.group(1)] = arrival.group(2)
        continue

    # Where the flow's SDC aligns the words after an arrival, the clock's
    # words are padded to keep the column.
    def expand(match):
        if match.group(1) not in arrivals:
            fail(f"{where}: ${match.group(1)} is no at_mean_arrival")
        words = clock_words(arrivals[match.group(1)])
        if len(match.group(2)) > 1:
            words = words.ljust(max(len(clock_words(clock)) for clock in arrivals.values()))
        return words + " "

    line = re.sub(r"\{\*\}\$(\w+)( +)", expand, line)

    if stripped.startswith("set_clock_uncertainty"):
        uncertainty_at = len(written)
    written.append(line)

if blocks:
    fail(f"{flow_sdc}: an if block is left open")
if uncertainty_at is None:
    fail(f"{flow_sdc}: no set_clock_uncertainty to put the propagated clocks after")

# The flow's SDC leaves this to at_mean_arrival once the tree is built.
written[uncertainty_at + 1:uncertainty_at + 1] = ["", "# Routed clock trees", "set_propagated_clock [all_clocks]"]

# ============================================================================
# Checks
# ============================================================================
text = re.sub(r"\n{3,}", "\n\n", "\n".join(written) + "\n")
for number, line in enumerate(text.splitlines(), 1):
    if line.lstrip().startswith("#"):
        continue
    for pattern in LEFT_OVER:
        if re.search(pattern, line):
            fail(f"{output}:{number}: '{line.strip()}' is left from the flow's SDC")

cases = [line.strip() for line in text.splitlines() if line.strip().startswith("set_case_analysis")]
if cases != [f"set_case_analysis {SCAN_ENABLE[mode]} [get_ports scan_en]"]:
    fail(f"{output}: case analysis {cases} is not {mode} mode's scan_en {SCAN_ENABLE[mode]} alone")
if not re.search(r"^set_driving_cell ", text, re.MULTILINE):
    fail(f"{output}: the input drivers are missing")

with open(output, "w") as handle:
    handle.write(text)

print(f"resolve_sdc: {output} counts from " + ", ".join(f"{clock} {references[clock]}" for clock in order))
