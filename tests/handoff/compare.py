# ============================================================================
# compare.py : hand-off against flow constraints, session by session
# ============================================================================

# python3 tests/handoff/compare.py LOG_DIR LEVEL:MODE:CORNER...
# Each LEVEL:MODE:CORNER has two logs of tests/handoff/timing.tcl in LOG_DIR,
# LEVEL_MODE_CORNER_handoff.log and LEVEL_MODE_CORNER_flow.log, each with its
# exit code in a .rc file beside it and the constraints that it wrote back.

import collections
import math
import re
import sys

TOLERANCE_PS = 2.0

# A port slack may move by a reference pin's shift alone, give or take this.
SHIFT_TOLERANCE_PS = 1.0

# scan_en in each mode (Murrelet-HMU Interface, section 2.1)
SCAN_ENABLE = {"func": "0", "shift": "1"}

# check_setup reports each finding as one warning, with its objects indented
# below it under -verbose.
SETUP_FINDING = re.compile(r"Warning: There (?:is|are) (\d+) (.+?)\.")
UNCONSTRAINED = ("unconstrained endpoint", "unconstrained endpoints")

# Port delays as write_sdc puts them, one port a line
PORT_DELAY = re.compile(r"set_(input|output)_delay (\S+) (.*?) ?\[get_ports \{([^{}]+)\}\]")
DELAY_CLOCK = re.compile(r"-clock \[get_clocks \{([^{}]+)\}\] ?")
DELAY_REFERENCE = re.compile(r"-reference_pin \[get_pins \{([^{}]+)\}\] ?")
DELAY_FLAGS = {"-min", "-max", "-rise", "-fall", "-add_delay", "-clock_fall",
               "-network_latency_included", "-source_latency_included"}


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
        self.written = None
        self.constraints = []
        self.delays = {}
        self.ended = False
        self.read()
        if self.written is not None:
            self.read_constraints()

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
                elif kind == "written_sdc":
                    self.written = fields[0]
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
        if self.ended and self.written is None:
            self.problems.append("no constraints written back")

    def read_constraints(self):
        """The written SDC as whole commands, and each port's delays as
        (input or output, clock, sides, reference pin)."""
        try:
            with open(self.written) as handle:
                text = handle.read()
        except OSError as error:
            self.problems.append(f"no written constraints ({error.strerror})")
            return
        command = ""
        for line in text.splitlines():
            if line.lstrip().startswith("#") or not line.strip():
                continue
            command += line.strip()
            if command.endswith("\\"):
                command = command[:-1] + " "
                continue
            self.constraints.append(command)
            if command.startswith(("set_input_delay", "set_output_delay")):
                self.read_delay(command)
            command = ""
        if command:
            self.problems.append(f"written constraints end inside '{command}'")
        if not self.constraints:
            self.problems.append("the written constraints are empty")

    def read_delay(self, command):
        match = PORT_DELAY.fullmatch(command)
        if not match:
            self.problems.append(f"cannot read written constraint '{command}'")
            return
        direction, _, options, port = match.groups()
        clock = DELAY_CLOCK.search(options)
        reference = DELAY_REFERENCE.search(options)
        flags = DELAY_REFERENCE.sub("", DELAY_CLOCK.sub("", options)).split()
        if not clock or any(flag not in DELAY_FLAGS for flag in flags):
            self.problems.append(f"cannot read written constraint '{command}'")
            return
        sides = {side for flag, side in (("-max", "setup"), ("-min", "hold")) if flag in flags} or {"setup", "hold"}
        self.delays.setdefault(port, []).append(
            (direction, clock.group(1), sides, reference.group(1) if reference else None))


def slack(text):
    if re.fullmatch(r"-?INF", text, re.IGNORECASE):
        return math.copysign(math.inf, -1.0 if text.startswith("-") else 1.0)
    return float(text)


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def ps(value):
    return f"{value:+.2f}" if math.isfinite(value) else "none"


# ----------------------------------------------------------------------------
# Reference pins
# ----------------------------------------------------------------------------
# The hand-off SDC of a corner names the register that OpenROAD finds nearest
# the mean at that corner. The flow's SDC picks the one nearest the mean in
# this session, and in OpenSTA alone it counts the macros' clock pins into
# the mean, because it cannot tell macros there. A port whose delays count
# from such a clock then moves by the shift between the two pins, late for
# setup and early for hold, and no other figure may move.

def moved_references(flow):
    """Early and late shift, hand-off pin less flow pin, of each clock whose
    hand-off reference pin is another register than the flow's"""
    moved = {}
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
        moved[clock] = {"hold": handoff_early - flow_early, "setup": handoff_late - flow_late}
    return moved


def expected_shift(port, side, handoff, moved):
    """The clock and the hand-off less flow slack that a moved reference pin
    gives one figure of a port, or None where the port counts from no single
    moved pin"""
    delays = [delay for delay in handoff.delays.get(port, []) if side in delay[2]]
    clocks = {clock for _, clock, _, _ in delays}
    directions = {direction for direction, _, _, _ in delays}
    if len(clocks) != 1 or len(directions) != 1 or any(pin is None for _, _, _, pin in delays):
        return None
    clock, direction = clocks.pop(), directions.pop()
    if clock not in moved:
        return None

    # A later reference pin delays an input's launch and an output's capture.
    later_is_worse = (direction == "input") == (side == "setup")
    return clock, -moved[clock][side] if later_is_worse else moved[clock][side]


def normalized(session, pins):
    """The written constraints with each clock's reference pin in this
    session replaced by the clock's name"""
    names = {(clock, pin) for clock, (pin, _, _) in pins.items()}
    lines = []
    for command in session.constraints:
        clock = DELAY_CLOCK.search(command)
        reference = DELAY_REFERENCE.search(command)
        if clock and reference and (clock.group(1), reference.group(1)) in names:
            command = command.replace(reference.group(0), f"-reference_pin <{clock.group(1)} reference> ")
        lines.append(command.rstrip())
    return lines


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

        # Constraints as each session holds them, the reference pins aside
        handoff_lines = collections.Counter(normalized(handoff, flow.references.get("handoff", {})))
        flow_lines = collections.Counter(normalized(flow, flow.references.get("flow", {})))
        only_handoff = sorted((handoff_lines - flow_lines).elements())
        only_flow = sorted((flow_lines - handoff_lines).elements())
        constraint_count = len(only_handoff) + len(only_flow)
        for role, lines in (("hand-off", only_handoff), ("flow", only_flow)):
            for line in lines[:5]:
                problems.append(f"constraint of the {role} session alone: {line}")
            if len(lines) > 5:
                problems.append(f"and {len(lines) - 5} more constraints of the {role} session alone")

        for clock, (flow_pin, flow_early, flow_late) in flow.references.get("flow", {}).items():
            handoff_pin, handoff_early, handoff_late = flow.references["handoff"][clock]
            mean = flow.means[clock]
            references.append((where, clock, mean, (handoff_early + handoff_late) / 2 - mean,
                               (flow_early + flow_late) / 2 - mean, handoff_early - flow_early,
                               handoff_late - flow_late, handoff_pin == flow_pin))

        # Figures: the worst slack through each port, then worst setup and
        # hold. A worst figure is explained only where both sessions find
        # it at the same explained port figure.
        moved = moved_references(flow)
        explained = {"setup": [], "hold": []}
        figures = []
        for port in sorted(set(handoff.ports) & set(flow.ports), key=natural):
            for index, side in enumerate(("setup", "hold")):
                figures.append((port, side, handoff.ports[port][index], flow.ports[port][index]))
        figures += [(None, side, handoff.worst[side], flow.worst[side]) for side in ("setup", "hold")]
        count = 0
        for port, side, mine, theirs in figures:
            if mine == theirs:
                continue
            difference = mine - theirs if math.isfinite(mine) and math.isfinite(theirs) else math.inf
            if abs(difference) <= TOLERANCE_PS:
                continue
            count += 1
            cause = None
            if port is not None:
                shift = expected_shift(port, side, handoff, moved)
                if shift and abs(difference - shift[1]) <= SHIFT_TOLERANCE_PS:
                    cause = f"{shift[0]} reference pin, {shift[1]:+.2f} expected"
                    explained[side].append((port, mine, theirs))
            else:
                for name, handoff_port, flow_port in explained[side]:
                    if abs(mine - handoff_port) < 0.01 and abs(theirs - flow_port) < 0.01:
                        cause = f"at {name}"
            if cause is None:
                failed = True
                cause = "unexplained"
            label = f"{port or 'worst'} {side}"
            differences.append(f"{where:28} {label:26} hand-off {ps(mine):>9}  flow {ps(theirs):>9}  "
                               f"{difference:+7.2f}  {cause}")
        rows.append(f"{level:14} {mode:6} {corner:9} {ps(handoff.worst['setup']):>9} {ps(flow.worst['setup']):>9} "
                    f"{ps(handoff.worst['hold']):>9} {ps(flow.worst['hold']):>9} "
                    f"{handoff.unconstrained:>6} {flow.unconstrained:>6} {len(handoff.ports):>6} "
                    f"{constraint_count:>6} {count:>6}")
    else:
        rows.append(f"{level:14} {mode:6} {corner:9} {'no result':>9}")

    if problems:
        failed = True
        for problem in problems:
            differences.append(f"{where:28} {problem}")

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
print()
print(f"{'':32} {'setup (ps)':>19} {'hold (ps)':>19} {'unconstrained':>13} {'differing':>13}")
print(f"{'level':14} {'mode':6} {'corner':9} {'hand-off':>9} {'flow':>9} {'hand-off':>9} {'flow':>9} "
      f"{'hand':>6} {'flow':>6} {'ports':>6} {'lines':>6} {'slacks':>6}")
for row in rows:
    print(row)

print()
print("Reference pins, offset from the mean arrival and hand-off less flow arrival (ps)")
print(f"{'level mode corner':28} {'clock':9} {'mean':>8} {'hand-off':>9} {'flow':>9} {'early':>8} {'late':>8}")
for where, clock, mean, handoff_off, flow_off, early, late, same in references:
    shifts = f"{'same pin':>17}" if same else f"{early:+8.2f} {late:+8.2f}"
    print(f"{where:28} {clock:9} {mean:8.2f} {handoff_off:+9.2f} {flow_off:+9.2f} {shifts}")

print()
if differences:
    print(f"Slacks that differ by more than {TOLERANCE_PS:.0f} ps, hand-off less flow, and problems")
    for line in differences:
        print(line)
else:
    print(f"No figure differs by more than {TOLERANCE_PS:.0f} ps.")

print()
print("HANDOFF CHECK FAIL" if failed else "HANDOFF CHECK PASS")
sys.exit(1 if failed else 0)
