# Port comparison of two RTL releases through the bench runs
import argparse
import gzip
import json
import os
import re
import shlex
import sys

LEVELS = {"top": "lsc_top", "sw": "lsc_sw"}
DIRECTION = re.compile(r"^\s*(input|output|inout)\b\s*(?:wire|logic|reg|var)?\s*(?:signed\s*)?(\[[^\]]*\])?\s*(\w+)\s*$")
NAME_ONLY = re.compile(r"^\s*(\w+)\s*$")
RANGE = re.compile(r"^\[\s*(\d+)\s*:\s*(\d+)\s*\]$")
DIFFERENCES_SHOWN = 6


def run_list(design_path):
    """Name, test, seed and plusargs of every bench run of the design file."""
    design = json.load(open(design_path))
    runs = []
    for plusargs in design["bench"]["plusargs"]:
        words = shlex.split(plusargs)
        options = dict(word[1:].split("=", 1) for word in words if word.startswith("+") and "=" in word)
        if "test" not in options:
            sys.exit(f"port_compare: run without +test in {design_path}: {plusargs}")
        seed = int(options.get("seed", "1"))
        name = options["test"] if "seed" not in options else f"{options['test']}_seed{seed}"
        if any(run["name"] == name for run in runs):
            sys.exit(f"port_compare: two runs named {name} in {design_path}")
        runs.append({"name": name, "test": options["test"], "seed": seed, "plusargs": plusargs})
    return design, runs


def write_runs(args):
    """Make include with the runs, the bench files and the clock period of the design file."""
    design, runs = run_list(args.design)
    periods = [clock["period_ns"] for clock in design["clocks"] if clock["port"] == "pclk"]
    if len(periods) != 1:
        sys.exit(f"port_compare: no single pclk period in {args.design}")
    lines = [f"# Bench runs of {args.design}",
             f"PORT_COMPARE_RUNS := {' '.join(run['name'] for run in runs)}",
             f"PORT_COMPARE_BENCH := {' '.join(design['bench']['files'])}",
             f"PORT_COMPARE_BENCH_TOP := {design['bench']['top']}",
             f"PORT_COMPARE_PCLK_NS := {periods[0]}"]
    for run in runs:
        lines.append(f"PORT_COMPARE_TEST_{run['name']} := {run['test']}")
        lines.append(f"PORT_COMPARE_SEED_{run['name']} := {run['seed']}")
        lines.append(f"PORT_COMPARE_ARGS_{run['name']} := {run['plusargs']}")
    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"port_compare: {len(runs)} runs from {args.design}")


def module_ports(rtl_dir, module):
    """Direction and range of every port of a module, from its header in the RTL folder."""
    path = os.path.join(rtl_dir, f"{module}.sv")
    if not os.path.isfile(path):
        raise ValueError(f"{path} is missing")
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    start = re.search(rf"\bmodule\s+{module}\b", text)
    if not start:
        raise ValueError(f"no module {module} in {path}")
    header = text[start.end():]

    # Skip the parameter list
    if header.lstrip().startswith("#"):
        depth = 0
        for index, char in enumerate(header):
            if char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
                if depth == 0:
                    header = header[index + 1:]
                    break
    opening = header.index("(")
    closing = re.search(r"\)\s*;", header)
    ports = {}
    direction = None
    width = None
    for part in header[opening + 1:closing.start()].split(","):
        match = DIRECTION.match(part)
        if match:
            direction, width, name = match.group(1), match.group(2), match.group(3)
        else:
            match = NAME_ONLY.match(part)
            if not match or direction is None:
                raise ValueError(f"unparsed port declaration '{part.strip()}' in {path}")
            name = match.group(1)
        ports[name] = (direction, re.sub(r"\s+", "", width or ""))
    return ports


def range_bits(text):
    """Width of a numeric range, 1 for none."""
    if not text:
        return 1
    match = RANGE.match(text)
    if not match:
        return None
    return abs(int(match.group(1)) - int(match.group(2))) + 1


def open_trace(path):
    """Text of a trace, compressed or not."""
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


class Trace:
    """Settled port values of one trace, a time step at a time."""

    def __init__(self, path):
        self.path = path
        self.widths = {}
        self.end = None
        self.changes = 0
        self.lines = open_trace(path)
        self.pending = None

    def value(self, name, token):
        """Hex for a known value, binary with x and z otherwise."""
        if token.startswith("b"):
            bits = token[1:].lower()
            if set(bits) <= {"0", "1"}:
                width = self.widths.get(name, len(bits))
                return format(int(bits, 2), f"0{(width + 3) // 4}x")
            return "b" + bits
        if token.startswith("h"):
            return token[1:].lower()
        raise ValueError(f"{self.path}: unparsed value '{token}' of {name}")

    def steps(self):
        """Time in ps and the last value of each port that changed in that time step."""
        time = None
        step = {}
        for line in self.lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "port":
                self.widths[words[1]] = int(words[2])
                continue
            if words[0] == "end":
                self.end = int(words[1])
                continue
            if len(words) != 3:
                raise ValueError(f"{self.path}: unparsed line '{line.strip()}'")
            stamp = int(words[0])
            if stamp != time:
                if time is not None:
                    if stamp < time:
                        raise ValueError(f"{self.path}: time {stamp} after {time}")
                    yield time, step
                time = stamp
                step = {}
            step[words[1]] = self.value(words[1], words[2])
            self.changes += 1
        if time is not None:
            yield time, step


def log_verdict(path):
    """Last line of a bench log that is not a simulator line."""
    if not os.path.isfile(path):
        return "no log"
    lines = [line.strip() for line in open(path, errors="replace") if line.strip() and not line.startswith("- ")]
    return lines[-1] if lines else "empty log"


def log_failures(path):
    """Messages of the bench's failed checks in a log."""
    if not os.path.isfile(path):
        return []
    return [line.split("] FAIL: ", 1)[1].strip() for line in open(path, errors="replace") if "] FAIL: " in line]


def nanoseconds(stamp):
    return f"{stamp / 1000.0:.3f} ns"


class Rules:
    """Where the candidate's specification lets the two releases differ: the partition's ports from time 0 and
    from each prst_n fall up to a pclk edge, ports that hold data of the partition's last edges before its
    reset until both sides agree again, ports while other ports hold given values, and a random start."""

    def __init__(self, partition_hold=0, settle=None, masks=None, random_start=False):
        self.partition_hold = partition_hold
        self.settle = settle or []
        self.masks = masks or []
        self.random_start = random_start


def compare_traces(reference_path, candidate_path, same_values=None, rules=None):
    """First time step at which the settled ports differ, with the cycles compared before it. A candidate value
    named in same_values ({port: {candidate value: reference value}}) stands for its reference value. A port that
    the rules set aside in a time step is not compared there, and is compared in the time step in which it is
    taken back, whether it moved or not."""
    same_values = same_values or {}
    rules = rules or Rules()
    reference = Trace(reference_path)
    candidate = Trace(candidate_path)
    reference_steps = reference.steps()
    candidate_steps = candidate.steps()
    reference_state = {}
    candidate_state = {}
    result = {"pclk_cycles": 0, "hclk_cycles": 0, "difference": None, "time_steps": 0, "same_value_steps": {},
              "held_windows": [], "held_steps": 0, "held_differing": 0, "settle_windows": 0, "settle_steps": 0,
              "settle_longest": 0, "random_settled": {}, "unsettled": [], "mask_steps": [0] * len(rules.masks),
              "start_steps": 0}
    reference_next = next(reference_steps, None)
    candidate_next = next(candidate_steps, None)
    names = set()
    set_aside = set()
    held = rules.partition_hold > 0
    held_from = 0
    edges_left = None
    settling = {}
    first_window = True
    pclk_edges = 0
    sampled = ({}, {})
    before_edge = ({}, {})
    condition_ports = {port.split("@")[0] for _, conditions in rules.masks for port in conditions}
    while reference_next or candidate_next:
        times = [step[0] for step in (reference_next, candidate_next) if step]
        time = min(times)
        changed = set()
        previous_pclk = reference_state.get("top.pclk")
        previous_hclk = reference_state.get("top.hclk")
        previous_reset = reference_state.get("top.prst_n")
        if reference_next and reference_next[0] == time:
            reference_state.update(reference_next[1])
            changed.update(reference_next[1])
            reference_next = next(reference_steps, None)
        if candidate_next and candidate_next[0] == time:
            candidate_state.update(candidate_next[1])
            changed.update(candidate_next[1])
            candidate_next = next(candidate_steps, None)
        names.update(changed)
        result["time_steps"] += 1
        pclk_rose = previous_pclk == "0" and reference_state.get("top.pclk") == "1"
        if pclk_rose:
            pclk_edges += 1
            sampled = before_edge

        # Keep the mask conditions as the pclk registers will sample them on the next edge
        if condition_ports:
            before_edge = tuple({port: state.get(port) for port in condition_ports}
                                for state in (reference_state, candidate_state))

        # Count the partition's hold down by pclk edges. An edge in the time step of a prst_n fall is not
        # counted, since the candidate's synchronizer may sample prst_n on either side of it.
        if held and edges_left is not None and pclk_rose:
            edges_left -= 1
            if edges_left == 0:
                held = False
                result["held_windows"].append((held_from, time))
                settle = set(rules.settle)
                if rules.random_start and first_window:
                    settle.update(name for name in names if name.startswith("sw."))
                for name in settle:
                    if reference_state.get(name) != candidate_state.get(name):
                        settling[name] = time
                        if rules.random_start and first_window:
                            result["random_settled"][name] = [time, None]
                if settling:
                    result["settle_windows"] += 1
                first_window = False
        falling = reference_state.get("top.prst_n") == "0" and (previous_reset is None or previous_reset == "1")
        if rules.partition_hold > 0 and falling:
            if not held:
                held_from = time
            held = True
            edges_left = rules.partition_hold
        if held:
            result["held_steps"] += 1

        # Take a settling port back once both sides agree
        for name, since in list(settling.items()):
            if reference_state.get(name) == candidate_state.get(name):
                del settling[name]
                result["settle_longest"] = max(result["settle_longest"], time - since)
                if name in result["random_settled"] and result["random_settled"][name][1] is None:
                    result["random_settled"][name][1] = time
        if settling:
            result["settle_steps"] += 1

        # Ports set aside in this time step
        aside = set(settling)
        if held:
            partition = {name for name in names if name.startswith("sw.")}
            aside.update(partition)
            if any(reference_state.get(name) != candidate_state.get(name) for name in partition):
                result["held_differing"] += 1
        for index, (ports, conditions) in enumerate(rules.masks):
            if all(state.get(port.split("@")[0]) == value
                   for port, value in conditions.items()
                   for state in (sampled if port.endswith("@edge") else (reference_state, candidate_state))):
                aside.update(ports)
                if any(reference_state.get(port) != candidate_state.get(port) for port in ports):
                    result["mask_steps"][index] += 1
        if rules.random_start and pclk_edges == 0:
            aside.update(name for name in names if name.startswith("top."))
            result["start_steps"] += 1

        # Check every port that moved in either trace, and every port taken back in this time step
        differing = []
        for name in sorted((changed | (set_aside - aside)) - aside):
            reference_value = reference_state.get(name)
            candidate_value = candidate_state.get(name)
            if reference_value == candidate_value:
                continue
            if same_values.get(name, {}).get(candidate_value) == reference_value:
                steps = result["same_value_steps"]
                steps[name] = steps.get(name, 0) + 1
                continue
            differing.append(name)
        set_aside = aside
        if differing:
            result["difference"] = {
                "time": time,
                "ports": [(name, reference_state.get(name, "none"), candidate_state.get(name, "none")) for name in differing],
            }
            break
        if pclk_rose:
            result["pclk_cycles"] += 1
        if previous_hclk == "0" and reference_state.get("top.hclk") == "1":
            result["hclk_cycles"] += 1

    # Close what is still open at the end
    if result["difference"] is None:
        if held:
            result["held_windows"].append((held_from, None))
        result["unsettled"] = sorted(settling.items())

    # Read both traces to their ends, for the end marks
    for _ in reference_steps:
        pass
    for _ in candidate_steps:
        pass
    result["reference"] = reference
    result["candidate"] = candidate
    return result


def check_ports(reference_rtl, candidate_rtl, widths, port_widths=None):
    """Problems with the port lists of both levels: differences between the releases and untraced ports. A port
    named in port_widths ({module.port: range}) may have that range in the candidate."""
    port_widths = port_widths or {}
    problems = []
    for level, module in LEVELS.items():
        reference_ports = module_ports(reference_rtl, module)
        candidate_ports = module_ports(candidate_rtl, module)
        for name in sorted(set(reference_ports) | set(candidate_ports)):
            allowed = port_widths.get(f"{module}.{name}")
            if allowed and name in reference_ports and name in candidate_ports and \
                    reference_ports[name][0] == candidate_ports[name][0] and candidate_ports[name][1] == allowed:
                continue
            if reference_ports.get(name) != candidate_ports.get(name):
                problems.append(f"port {name} of {module}: {reference_ports.get(name, 'none')} in the reference, "
                                f"{candidate_ports.get(name, 'none')} in the candidate")
        traced = {name.split(".", 1)[1]: width for name, width in widths.items() if name.startswith(level + ".")}
        for name in sorted(set(candidate_ports) | set(traced)):
            if name not in traced:
                problems.append(f"port {name} of {module} is not traced")
            elif name not in candidate_ports:
                problems.append(f"traced port {level}.{name} is no port of {module}")
            elif range_bits(candidate_ports[name][1]) != traced[name]:
                problems.append(f"port {name} of {module} is {candidate_ports[name][1]} in the RTL and "
                                f"{traced[name]} bits in the trace")
    return problems


def compare(args):
    """Compare one run's traces and write its result."""
    print(f"port_compare: {args.run}: comparing {args.reference} with {args.candidate}", flush=True)
    problems = []
    lines = [f"run: {args.run}", f"plusargs: {args.plusargs}"]

    # Differences that the candidate's interface gives: a value of a port, and a port's range
    same_values = {}
    for item in args.same_value or []:
        match = re.fullmatch(r"(\w+\.\w+)=([0-9a-f]+):([0-9a-f]+)", item)
        if not match:
            sys.exit(f"port_compare: --same-value {item} is not PORT=REFERENCE:CANDIDATE in hex")
        same_values.setdefault(match.group(1), {})[match.group(3)] = match.group(2)
    port_widths = {}
    for item in args.port_width or []:
        match = re.fullmatch(r"(lsc_\w+)\.(\w+)=(\[\d+:\d+\])", item)
        if not match or match.group(1) not in LEVELS.values():
            sys.exit(f"port_compare: --port-width {item} is not MODULE.PORT=[MSB:LSB]")
        port_widths[f"{match.group(1)}.{match.group(2)}"] = match.group(3)
    trace_widths = {f"{level}.{key.split('.', 1)[1]}": range_bits(value) for key, value in port_widths.items()
                    for level, module in LEVELS.items() if key.startswith(module + ".")}

    # Differences that the candidate's specification states: the partition's hold after prst_n, ports that
    # settle after it, ports while others hold given values, and a random start
    settle = []
    for item in args.settle or []:
        if not re.fullmatch(r"(?:sw\.\w+,)*sw\.\w+", item):
            sys.exit(f"port_compare: --settle {item} is not PORT,... of the partition")
        settle.extend(item.split(","))
    masks = []
    for item in args.ignore_while or []:
        match = re.fullmatch(r"((?:\w+\.\w+,)*\w+\.\w+):((?:\w+\.\w+(?:@edge)?=[0-9a-f]+,)*\w+\.\w+(?:@edge)?=[0-9a-f]+)",
                             item)
        if not match:
            sys.exit(f"port_compare: --ignore-while {item} is not PORT,...:PORT[@edge]=VALUE,... in hex")
        masks.append((match.group(1).split(","), dict(pair.split("=") for pair in match.group(2).split(","))))
    if (settle or args.random_start) and not args.partition_hold:
        sys.exit("port_compare: --settle and --random-start need --partition-hold")
    rules = Rules(args.partition_hold, settle, masks, args.random_start)
    reference_verdict = log_verdict(args.reference_log)
    candidate_verdict = log_verdict(args.candidate_log)
    lines.append(f"reference bench: {reference_verdict}")
    lines.append(f"candidate bench: {candidate_verdict}")
    # The reference's bench may fail a check whose rule the reference no longer follows, where stated
    bench_stated = [item.split("=", 1)[1] for item in args.bench_stated or [] if item.split("=", 1)[0] == args.run]
    if reference_verdict != "BENCH PASS":
        failures = log_failures(args.reference_log)
        if bench_stated and reference_verdict == "BENCH FAIL" and sorted(failures) == sorted(bench_stated):
            for message in failures:
                lines.append(f"bench stated: {message}")
        else:
            problems.append(f"the reference run ended with '{reference_verdict}', not BENCH PASS")

    result = None
    try:
        for path in (args.reference, args.candidate):
            if not os.path.isfile(path):
                raise ValueError(f"{path} is missing")
        result = compare_traces(args.reference, args.candidate, same_values, rules)
    except (ValueError, OSError, EOFError) as error:
        problems.append(f"trace unreadable: {error}")

    if result:
        reference = result["reference"]
        candidate = result["candidate"]
        for trace, side in ((reference, "reference"), (candidate, "candidate")):
            if trace.end is None:
                problems.append(f"the {side} trace has no end mark, so its run did not end by the bench's $finish")
            if not trace.widths:
                problems.append(f"the {side} trace declares no port")
        declared = dict(reference.widths)
        for name, bits in trace_widths.items():
            if name in declared and candidate.widths.get(name) == bits:
                declared[name] = bits
                lines.append(f"allowed: {name} is {reference.widths[name]} bits in the reference and {bits} in the candidate")
        if declared != candidate.widths:
            problems.append("the two traces declare different ports")
        try:
            problems.extend(check_ports(args.reference_rtl, args.candidate_rtl, candidate.widths, port_widths))
        except ValueError as error:
            problems.append(f"port list unreadable: {error}")
        lines.append(f"ports: {len(reference.widths)}")
        lines.append(f"value changes: {reference.changes} reference, {candidate.changes} candidate")
        lines.append(f"pclk cycles: {result['pclk_cycles']}")
        lines.append(f"hclk cycles: {result['hclk_cycles']}")
        lines.append(f"time steps: {result['time_steps']}")
        if args.partition_hold:
            windows = result["held_windows"]
            lines.append(f"partition held: {len(windows)} windows, {result['held_steps']} time steps, "
                         f"{result['held_differing']} of them with a difference, up to pclk edge {args.partition_hold} "
                         "after time 0 and after each prst_n fall")
            if windows and windows[-1] == (0, None):
                problems.append("the partition's ports were held to the end of the run")
        if settle:
            lines.append(f"settled: {','.join(settle)} after {result['settle_windows']} windows, "
                         f"{result['settle_steps']} time steps, longest {nanoseconds(result['settle_longest'])}")
        for (ports, conditions), steps in zip(masks, result["mask_steps"]):
            lines.append(f"ignored: {','.join(ports)} while "
                         + " and ".join(f"{port.split('@')[0]} = {value}"
                                        + (" at the last pclk edge" if port.endswith("@edge") else "")
                                        for port, value in conditions.items())
                         + f", {steps} time steps with a difference")
        if args.random_start:
            lines.append(f"random start: top ports set aside for {result['start_steps']} time steps before the first "
                         "pclk edge")
            for name, (start, end) in sorted(result["random_settled"].items()):
                lines.append(f"random start: {name} differs at {nanoseconds(start)} and agrees from "
                             + (nanoseconds(end) if end is not None else "no time"))
        for name, since in result["unsettled"]:
            problems.append(f"{name} differs from {nanoseconds(since)} to the end")
        for name, values in sorted(same_values.items()):
            for candidate_value, reference_value in sorted(values.items()):
                lines.append(f"allowed: {name} {candidate_value} in the candidate for {reference_value} in the reference, "
                             f"{result['same_value_steps'].get(name, 0)} time steps")
        difference = result["difference"]
        if difference:
            first = difference["ports"][0]
            lines.append(f"first difference: {nanoseconds(difference['time'])} {first[0]} reference {first[1]} "
                         f"candidate {first[2]}")
            for name, reference_value, candidate_value in difference["ports"][1:DIFFERENCES_SHOWN]:
                lines.append(f"also: {name} reference {reference_value} candidate {candidate_value}")
            if len(difference["ports"]) > DIFFERENCES_SHOWN:
                lines.append(f"also: {len(difference['ports']) - DIFFERENCES_SHOWN} more ports")
            problems.append(f"ports differ from {nanoseconds(difference['time'])}")
        else:
            lines.append("first difference: none")
            if reference.end is not None and reference.end != candidate.end:
                problems.append(f"runs end at {nanoseconds(reference.end)} and {nanoseconds(candidate.end or 0)}")
            lines.append(f"end: {nanoseconds(reference.end or 0)}")
        if result["pclk_cycles"] == 0:
            problems.append("no pclk cycle was compared")

    for problem in problems:
        lines.append(f"problem: {problem}")
    lines.append(f"verdict: {'FAIL' if problems else 'PASS'}")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"port_compare: {args.run}: {'FAIL' if problems else 'PASS'}"
          + (f" ({problems[0]})" if problems else f" ({result['pclk_cycles']} pclk cycles)"), flush=True)


def read_result(path):
    """Keys of a result file, repeated keys as lists."""
    result = {"also": [], "problem": [], "allowed": [], "bench stated": [], "ignored": [], "random start": []}
    for line in open(path):
        key, _, value = line.rstrip("\n").partition(": ")
        if key in result:
            result[key].append(value)
        else:
            result[key] = value
    return result


def report(args):
    """Table of every run and the overall verdict."""
    _, runs = run_list(args.design)
    stated = {}
    for item in args.stated or []:
        match = re.fullmatch(r"(\w+)=(\w+\.\w+)(?:@(\d+\.\d{3}))?", item)
        if not match or match.group(1) not in [run["name"] for run in runs]:
            sys.exit(f"port_compare: --stated {item} is not RUN=PORT or RUN=PORT@NS of a run of {args.design}")
        stated[match.group(1)] = (match.group(2), match.group(3))
    rows = []
    failed = []
    as_stated = []
    bench_stated = {}
    for run in runs:
        path = os.path.join(args.results, f"{run['name']}.result")
        if not os.path.isfile(path):
            rows.append((run["name"], "-", "-", "no result", "-", "FAIL"))
            failed.append(run["name"])
            continue
        result = read_result(path)
        verdict = result.get("verdict", "FAIL")

        # A run may first differ at the port, and where given the time, that the candidate's documents state,
        # and nowhere else
        if verdict != "PASS" and run["name"] in stated:
            first = result.get("first difference", "").split()
            port, time = stated[run["name"]]
            others = [problem for problem in result["problem"]
                      if not problem.startswith("ports differ from") and problem != "no pclk cycle was compared"]
            if len(first) > 2 and first[2] == port and time in (None, first[0]) and not others:
                verdict = "STATED"
                as_stated.append(run["name"])
        if verdict == "PASS" and result["bench stated"]:
            verdict = "STATED"
            bench_stated[run["name"]] = result["bench stated"]
        if verdict not in ("PASS", "STATED"):
            failed.append(run["name"])
        rows.append((run["name"], result.get("pclk cycles", "-"), result.get("hclk cycles", "-"),
                     result.get("first difference", "-"), result.get("candidate bench", "-"), verdict))

    lines = [f"Port comparison of {args.candidate} against {args.reference}",
             f"Runs: the bench runs of {args.design}, both levels (lsc_top and dut.u_sw), settled values in every "
             "time step",
             ""]
    headings = ("run", "pclk cycles", "hclk cycles", "first difference", "candidate bench", "verdict")
    widths = [max(len(str(row[column])) for row in rows + [headings]) for column in range(len(headings))]
    lines.append("  ".join(heading.ljust(width) for heading, width in zip(headings, widths)))
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    lines.append("")
    for run in runs:
        path = os.path.join(args.results, f"{run['name']}.result")
        if os.path.isfile(path):
            result = read_result(path)
            for item in result["also"]:
                lines.append(f"{run['name']}: also {item}")
            for item in result["allowed"]:
                lines.append(f"{run['name']}: allowed {item}")
            # Name each rule that set a difference aside in the run
            for key in ("partition held", "settled"):
                if key in result and " 0 windows" not in result[key]:
                    lines.append(f"{run['name']}: {key} {result[key]}")
            for key in ("ignored", "random start"):
                for item in result[key]:
                    if not item.endswith(" 0 time steps with a difference"):
                        lines.append(f"{run['name']}: {key} {item}")
            for problem in result["problem"]:
                lines.append(f"{run['name']}: {problem}")
    for note in args.note or []:
        lines.append(note)
    if stated:
        lines.append("Stated differences: a run marked STATED first differs at the port that the candidate's documents "
                     "name for it, and is not compared after that time step: "
                     + ", ".join(f"{name} at {port}" + (f" at {time} ns" if time else "")
                                 for name, (port, time) in stated.items()) + ".")
    for name, messages in bench_stated.items():
        lines.append(f"Stated bench check: {name} is equal on every time step, and the reference's bench fails it only "
                     "at the check stated for it: " + "; ".join(messages) + ".")
    equal = len(runs) - len(failed) - len(as_stated) - len(bench_stated)
    lines.append(f"PORT COMPARE {'FAIL' if failed else 'PASS'}: {equal} of {len(runs)} runs equal"
                 + (f", {len(as_stated)} differ first where stated" if stated else "")
                 + (f", {len(bench_stated)} equal where the reference's bench fails a stated check" if bench_stated else ""))
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="port comparison of two RTL releases")
    commands = parser.add_subparsers(dest="command", required=True)

    runs = commands.add_parser("runs")
    runs.add_argument("design")
    runs.add_argument("out")

    one = commands.add_parser("compare")
    one.add_argument("--run", required=True)
    one.add_argument("--plusargs", default="")
    one.add_argument("--reference", required=True)
    one.add_argument("--candidate", required=True)
    one.add_argument("--reference-log", required=True)
    one.add_argument("--candidate-log", required=True)
    one.add_argument("--reference-rtl", required=True)
    one.add_argument("--candidate-rtl", required=True)
    one.add_argument("--out", required=True)
    one.add_argument("--same-value", action="append", metavar="PORT=REFERENCE:CANDIDATE",
                     help="the candidate's hex value on a traced port that stands for the reference's")
    one.add_argument("--port-width", action="append", metavar="MODULE.PORT=[MSB:LSB]",
                     help="the candidate's range of a port that differs from the reference's")
    one.add_argument("--partition-hold", type=int, default=0, metavar="EDGES",
                     help="pclk edges after time 0 and each prst_n fall before the partition's ports are compared")
    one.add_argument("--bench-stated", action="append", metavar="RUN=MESSAGE",
                     help="a check of the bench that the reference fails in this run, as its documents state")
    one.add_argument("--settle", action="append", metavar="PORT,...",
                     help="partition ports that may differ when a partition hold ends, compared once both sides agree")
    one.add_argument("--ignore-while", action="append", metavar="PORT,...:PORT[@edge]=VALUE,...",
                     help="ports not compared while the named ports hold these hex values on both sides, now or, "
                          "with @edge, as the last pclk edge sampled them")
    one.add_argument("--random-start", action="store_true",
                     help="the run starts from a random state: top ports are compared from the first pclk edge, "
                          "and partition ports that differ when the first hold ends are compared once both agree")

    summary = commands.add_parser("report")
    summary.add_argument("--design", required=True)
    summary.add_argument("--reference", required=True)
    summary.add_argument("--candidate", required=True)
    summary.add_argument("--results", required=True)
    summary.add_argument("--note", action="append")
    summary.add_argument("--stated", action="append", metavar="RUN=PORT[@NS]",
                         help="a run that may first differ at this port, and at this time where given, as the "
                              "candidate's documents state")
    summary.add_argument("--out", required=True)

    args = parser.parse_args()
    if args.command == "runs":
        write_runs(args)
    elif args.command == "compare":
        compare(args)
    else:
        sys.exit(report(args))


if __name__ == "__main__":
    main()
