# ============================================================================
# compare.py : hand-off against flow constraints, session by session
# ============================================================================

# python3 tests/handoff/compare.py LOG_DIR LEVEL:MODE:CORNER...
# Each LEVEL:MODE:CORNER has two logs of tests/handoff/timing.tcl in LOG_DIR,
# LEVEL_MODE_CORNER_handoff.log and LEVEL_MODE_CORNER_flow.log, each with its
# exit code in a .rc file beside it.

import math
import re
import sys

TOLERANCE_PS = 2.0

# scan_en in each mode (Murrelet-HMU Interface, section 2.1)
SCAN_ENABLE = {"func": "0", "shift": "1"}

# check_setup reports each finding as one warning, with its objects indented
# below it under -verbose.
SETUP_FINDING = re.compile(r"Warning: There (?:is|are) (\d+) (.+?)\.")
UNCONSTRAINED = ("unconstrained endpoint", "unconstrained endpoints")


class Session:
    def __init__(self, path):
        self.path = path
        self.problems = []
        self.clocks = {}
        self.constants = {}
        self.means = {}
        self.references = {}
        self.worst = {}
        self.ports = {}
        self.findings = {}
        self.unconstrained = None
        self.ended = False
        self.read()

    def read(self):
        try:
            with open(self.path, errors="replace") as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            self.problems.append(f"no log ({error.strerror})")
            return
        try:
            with open(self.path + ".rc") as handle:
                code = handle.read().strip()
        except OSError:
            code = "missing"
        if code != "0":
            self.problems.append(f"exit code {code}")

        in_sdc = False
        in_setup = False
        finding = None
        for line in lines:
            words = line.split("\t")
            if words[0] != "RESULT":
                if in_sdc and re.search(r"\b(Warning|Error)\b", line):
                    self.problems.append(f"while the SDC was read: {line.strip()}")
                elif re.match(r"Error\b", line):
                    self.problems.append(line.strip())
                continue
            kind, fields = words[1], words[2:]
            try:
                if kind == "sdc_begin":
                    in_sdc = True
                elif kind == "sdc_end":
                    in_sdc = False
                elif kind == "clock":
                    self.clocks[fields[0]] = (fields[1], round(float(fields[2]), 3))
                elif kind == "constant":
                    self.constants[fields[0]] = fields[1]
                elif kind == "mean":
                    self.means[fields[0]] = float(fields[1])
                elif kind == "reference":
                    role, clock, pin, early, late = fields
                    self.references.setdefault(role, {})[clock] = (pin, float(early), float(late))
                elif kind == "check_setup":
                    in_setup = True
                    text = fields[0]
                    match = SETUP_FINDING.fullmatch(text.strip())
                    if match:
                        finding = match.group(2)
                        self.findings[finding] = int(match.group(1))
                    elif text.startswith(" ") and finding is not None:
                        pass
                    else:
                        self.problems.append(f"cannot read check_setup line '{text}'")
                elif kind == "check_setup_end":
                    in_setup = False
                    self.unconstrained = sum(count for name, count in self.findings.items() if name in UNCONSTRAINED)
                elif kind == "worst":
                    self.worst[fields[0]] = slack(fields[1])
                elif kind == "port":
                    self.ports[fields[0]] = (slack(fields[2]), slack(fields[3]))
                elif kind == "end":
                    self.ended = True
                elif kind != "session":
                    self.problems.append(f"cannot read '{line}'")
            except (IndexError, ValueError):
                self.problems.append(f"cannot read '{line}'")
        if in_sdc or in_setup or not self.ended:
            self.problems.append("the session stopped before its end")
        elif self.unconstrained is None:
            self.problems.append("no check_setup report")
        for side in ("setup", "hold"):
            if side not in self.worst:
                self.problems.append(f"no worst {side} slack")


def slack(text):
    if re.fullmatch(r"-?INF", text, re.IGNORECASE):
        return math.copysign(math.inf, -1.0 if text.startswith("-") else 1.0)
    return float(text)


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def ps(value):
    return f"{value:+.2f}" if math.isfinite(value) else "none"


# ----------------------------------------------------------------------------
# Listed reasons
# ----------------------------------------------------------------------------
# A reason returns the largest difference that it explains in a session pair
# and its cause, or None where it does not apply.

def reference_pins(flow):
    """The hand-off SDC of a corner names the register that OpenROAD finds
    nearest the mean at that corner. The flow's SDC picks the one nearest the
    mean in this session, and in OpenSTA alone it counts the macros' clock
    pins into the mean, because it cannot tell macros there. Port paths then
    move by the distance between the two."""
    bound = 0.0
    causes = []
    for clock, (flow_pin, flow_early, flow_late) in flow.references.get("flow", {}).items():
        handoff_pin, handoff_early, handoff_late = flow.references["handoff"][clock]
        if handoff_pin == flow_pin:
            continue
        mean = flow.means[clock]
        flow_off = abs((flow_early + flow_late) / 2 - mean)
        handoff_off = abs((handoff_early + handoff_late) / 2 - mean)

        # A hand-off pin far from this corner's mean is an error, not a choice.
        if handoff_off > flow_off + TOLERANCE_PS:
            continue
        apart = max(abs(handoff_early - flow_early), abs(handoff_late - flow_late))
        bound = max(bound, apart)
        causes.append(f"{clock} counts from {handoff_pin} in the hand-off SDC and from {flow_pin} "
                      f"in the flow's, {apart:.2f} ps apart")
    if not causes:
        return None
    return bound + TOLERANCE_PS, "reference pins: " + "; ".join(causes)


REASONS = [reference_pins]


def explain(difference, flow):
    for reason in REASONS:
        found = reason(flow)
        if found and difference <= found[0]:
            return found[1]
    return None


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
if len(sys.argv) < 3:
    print("usage: python3 tests/handoff/compare.py LOG_DIR LEVEL:MODE:CORNER...", file=sys.stderr)
    sys.exit(2)
log_dir = sys.argv[1]

failed = False
rows = []
differences = []
references = []
for name in sys.argv[2:]:
    level, mode, corner = name.split(":")
    stem = f"{log_dir}/{level}_{mode}_{corner}"
    handoff = Session(f"{stem}_handoff.log")
    flow = Session(f"{stem}_flow.log")
    where = f"{level} {mode} {corner}"

    problems = [f"hand-off session: {problem}" for problem in handoff.problems]
    problems += [f"flow session: {problem}" for problem in flow.problems]

    if not handoff.problems and not flow.problems:
        for role, session in (("hand-off", handoff), ("flow", flow)):
            for finding, count in session.findings.items():
                problems.append(f"{role} session: check_setup finds {count} {finding}")
            if session.constants.get("scan_en") != SCAN_ENABLE[mode]:
                problems.append(f"{role} session: scan_en is {session.constants.get('scan_en', 'free')}, "
                                f"not {SCAN_ENABLE[mode]} as in {mode} mode")
            for clock, (propagated, _) in session.clocks.items():
                if propagated != "1":
                    problems.append(f"{role} session: {clock} is ideal")
        if handoff.constants != flow.constants:
            problems.append(f"ports held by case analysis differ: hand-off {handoff.constants}, flow {flow.constants}")
        if handoff.clocks != flow.clocks:
            problems.append(f"clocks differ: hand-off {handoff.clocks}, flow {flow.clocks}")
        if sorted(handoff.ports) != sorted(flow.ports):
            problems.append("the sessions time different ports")

        for clock, (flow_pin, flow_early, flow_late) in flow.references.get("flow", {}).items():
            handoff_pin, handoff_early, handoff_late = flow.references["handoff"][clock]
            mean = flow.means[clock]
            references.append((where, clock, mean, (handoff_early + handoff_late) / 2 - mean,
                               (flow_early + flow_late) / 2 - mean, handoff_pin == flow_pin))

        # Figures: worst setup and hold, then the worst slack through each port
        figures = [(f"worst {side}", handoff.worst[side], flow.worst[side]) for side in ("setup", "hold")]
        for port in sorted(set(handoff.ports) & set(flow.ports), key=natural):
            for index, side in enumerate(("setup", "hold")):
                figures.append((f"{port} {side}", handoff.ports[port][index], flow.ports[port][index]))
        count = 0
        for label, mine, theirs in figures:
            if mine == theirs:
                continue
            difference = abs(mine - theirs) if math.isfinite(mine) and math.isfinite(theirs) else math.inf
            if difference <= TOLERANCE_PS:
                continue
            count += 1
            cause = explain(difference, flow)
            if cause is None:
                failed = True
                cause = "unexplained"
            differences.append(f"{where:26} {label:28} hand-off {ps(mine):>9}  flow {ps(theirs):>9}  {cause}")
        rows.append(f"{level:14} {mode:6} {corner:7} {ps(handoff.worst['setup']):>9} {ps(flow.worst['setup']):>9} "
                    f"{ps(handoff.worst['hold']):>9} {ps(flow.worst['hold']):>9} "
                    f"{handoff.unconstrained:>6} {flow.unconstrained:>6} {len(handoff.ports):>6} {count:>6}")
    else:
        rows.append(f"{level:14} {mode:6} {corner:7} {'no result':>9}")

    if problems:
        failed = True
        for problem in problems:
            differences.append(f"{where:26} {problem}")

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
print()
print(f"{'':30} {'setup (ps)':>19} {'hold (ps)':>19} {'unconstrained':>13} {'':>6}")
print(f"{'level':14} {'mode':6} {'corner':7} {'hand-off':>9} {'flow':>9} {'hand-off':>9} {'flow':>9} "
      f"{'hand':>6} {'flow':>6} {'ports':>6} {'diffs':>6}")
for row in rows:
    print(row)

print()
print("Reference pins, offset from the mean arrival at the corner (ps)")
print(f"{'level mode corner':26} {'clock':9} {'mean':>8} {'hand-off':>9} {'flow':>9}")
for where, clock, mean, handoff_off, flow_off, same in references:
    print(f"{where:26} {clock:9} {mean:8.2f} {handoff_off:+9.2f} {flow_off:+9.2f}{'  same pin' if same else ''}")

print()
if differences:
    print(f"Differences above {TOLERANCE_PS:.0f} ps and problems")
    for line in differences:
        print(line)
else:
    print(f"No figure differs by more than {TOLERANCE_PS:.0f} ps.")

print()
print("HANDOFF CHECK FAIL" if failed else "HANDOFF CHECK PASS")
sys.exit(1 if failed else 0)
