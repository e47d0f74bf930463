#!/usr/bin/env python3
# Windowed crosstalk estimate summary

import argparse
import collections
import os
import re
import sys

LEVELS = ["top", "part", "flat"]
MODES = ["func", "mbist", "shift", "capture"]
CORNERS = ["ss", "ff"]
READINGS = ["plain", "off", "on", "grounded"]
SIDES = ["setup", "hold"]
FIGURE_KINDS = ["worst_ps", "failing", "total_ps"]
COMPARISONS = ["calibration", "coupling"]

# The terms off must give the plain reading at every endpoint, and the plain
# reading the 2x/0x estimate's nominal one. Grounding every coupling must
# move some endpoint by more than the floor, or the terms do not read the
# coupling.
CALIBRATION_ENDPOINT_PS = 0.05
CALIBRATION_NOMINAL_PS = 1.0
COUPLING_FLOOR_PS = 0.01

NUMBER = r"-?[0-9]+(?:\.[0-9]+)?"
LINE_PATTERNS = {
    "FIGURE": re.compile(rf"^FIGURE (\S+) ({NUMBER})$"),
    "ENDS": re.compile(r"^ENDS (\S+) (\S+) (\S+)$"),
    "PATH": re.compile(rf"^PATH (\S+) (setup|hold) ({NUMBER}) ({NUMBER}|-) (\S+) (\S+)$"),
    "PROBE": re.compile(rf"^PROBE (\S+) (plain|off|on|grounded) (setup|hold) (\S+) ({NUMBER})$"),
    "END": re.compile(rf"^END (\S+) (setup|hold) ({NUMBER}) (\S+) (\S+)$"),
}
ESTIMATE_END = re.compile(rf"^END (\S+) (setup|hold) ({NUMBER}) (\S+)$")
ESTIMATE_PATH = re.compile(rf"^PATH (\S+) (setup|hold) ({NUMBER}) \S+ \S+ (\S+) (\S+) \S+$")
ESTIMATE_FIGURE = re.compile(rf"^FIGURE (\S+)_(setup|hold)_worst_ps ({NUMBER})$")


def say(text):
    print(f"crosstalk_windowed: {text}", flush=True)


class Run:
    def __init__(self, name):
        self.name = name
        self.figures = {}
        self.paths = {side: [] for side in SIDES}
        self.ends = {side: {} for side in SIDES}


def read_run(folder, name, problems):
    log = os.path.join(folder, f"{name}.log")
    status_file = os.path.join(folder, f"{name}.status")
    if not os.path.exists(log):
        problems.append(f"{name}: no log")
        return None
    if not os.path.exists(status_file):
        problems.append(f"{name}: no exit status")
        return None
    status = open(status_file).read().strip()
    if status == "124":
        problems.append(f"{name}: timed out")
    elif status.isdigit() and int(status) > 128:
        problems.append(f"{name}: crashed with signal {int(status) - 128}")
    elif status != "0":
        problems.append(f"{name}: ended with exit {status}")
    run = Run(name)
    done = False
    with open(log) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line == f"crosstalk_windowed: DONE: {name}":
                done = True
            keyword = line.split(" ", 1)[0]
            if keyword not in LINE_PATTERNS:
                continue
            match = LINE_PATTERNS[keyword].match(line)
            label = match.group(1) if match else ""
            if not (label == name or label.startswith(name + "_")):
                problems.append(f"{name}.log:{number}: unparsed line: {line}")
                continue
            fields = match.groups()
            if keyword == "FIGURE":
                run.figures[fields[0][len(name) + 1:]] = float(fields[1])
            elif keyword == "END":
                run.ends[fields[1]][fields[4]] = (float(fields[2]), fields[3])
            elif keyword == "PATH":
                plain = None if fields[3] == "-" else float(fields[3])
                run.paths[fields[1]].append({"slack": float(fields[2]), "plain": plain, "from": fields[4],
                                             "to": fields[5]})
    if not done:
        problems.append(f"{name}: the log does not end its run")
    wanted = [f"{reading}_{side}_{kind}" for reading in READINGS for side in SIDES for kind in FIGURE_KINDS]
    wanted += [f"{comparison}_{side}_{kind}" for comparison in COMPARISONS for side in SIDES
               for kind in ("ps", "endpoints")]
    missing = [figure for figure in wanted if figure not in run.figures]
    if missing:
        problems.append(f"{name}: {len(missing)} of {len(wanted)} figures missing, first {missing[0]}")
    return run


def read_estimate(folder, name, problems):
    """Worst nominal slack and every estimate endpoint of the 2x/0x run of the same level, mode and corner."""
    nominal = {}
    ends = {side: {} for side in SIDES}
    starts = {side: {} for side in SIDES}
    for reading in ("nominal", "estimate"):
        log = os.path.join(folder, f"{name}_{reading}.log")
        if not os.path.exists(log):
            problems.append(f"{name}: no 2x/0x {reading} log {log}, run make crosstalk first")
            return None, None
        with open(log) as handle:
            for line in handle:
                match = ESTIMATE_FIGURE.match(line.strip())
                if match and reading == "nominal":
                    nominal[match.group(2)] = float(match.group(3))
                match = ESTIMATE_END.match(line.strip())
                if match and reading == "estimate":
                    ends[match.group(2)][match.group(4)] = float(match.group(3))
                match = ESTIMATE_PATH.match(line.strip())
                if match and reading == "estimate":
                    starts[match.group(2)][match.group(5)] = match.group(4)
    return nominal, (ends, starts)


def fold(name):
    """A register or port with its bits and partition instance folded."""
    name = re.sub(r"^u_part\d+/", "u_partN/", name)
    name = re.sub(r"/[A-Za-z_]\w*$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def main():
    parser = argparse.ArgumentParser(description="summary of the windowed crosstalk estimate")
    parser.add_argument("folder")
    parser.add_argument("--estimate", help="folder of the 2x/0x estimate's logs, for calibration and comparison")
    parser.add_argument("--runs", nargs="*", help="run names; every level, mode and corner by default")
    arguments = parser.parse_args()

    problems = []
    names = arguments.runs or [f"{level}_{mode}_{corner}" for level in LEVELS for mode in MODES for corner in CORNERS]
    runs = {}
    for name in names:
        run = read_run(arguments.folder, name, problems)
        if run is not None:
            runs[name] = run

    # calibration: terms off against plain, and plain against the 2x/0x nominal
    report = ["Calibration, crosstalk terms off against the plain reading and the 2x/0x estimate's nominal "
              "reading, worst slack in ps", ""]
    rows = []
    estimates = {}
    for name, run in runs.items():
        level = name.split("_")[0]
        nominal = None
        if arguments.estimate and level != "part":
            nominal, estimates[name] = read_estimate(arguments.estimate, name, problems)
        row = name.split("_")
        for side in SIDES:
            plain = run.figures.get(f"plain_{side}_worst_ps")
            off = run.figures.get(f"off_{side}_worst_ps")
            change = run.figures.get(f"calibration_{side}_ps")
            if plain is None or off is None or change is None:
                row += ["-", "-", "-", "-"]
                continue
            if abs(change) > CALIBRATION_ENDPOINT_PS:
                problems.append(f"{name}: {side} with the terms off moves an endpoint by {change:+.3f} ps from the "
                                f"plain reading, more than {CALIBRATION_ENDPOINT_PS} ps")
            reference = "-"
            if nominal is not None and side in nominal:
                reference = f"{nominal[side]:+.2f}"
                if abs(plain - nominal[side]) > CALIBRATION_NOMINAL_PS:
                    problems.append(f"{name}: plain {side} {plain:+.2f} ps is {plain - nominal[side]:+.2f} ps from the "
                                    f"2x/0x estimate's nominal {nominal[side]:+.2f} ps")
            elif nominal is not None:
                problems.append(f"{name}: the 2x/0x nominal log gives no worst {side}")
            row += [f"{plain:+.2f}", f"{off:+.2f}", f"{change:+.3f}", reference]
        rows.append(row)
    header = ("level", "mode", "corner", "setup plain", "setup off", "largest change", "setup 1x",
              "hold plain", "hold off", "largest change", "hold 1x")
    report += rst_table(header, rows)

    # results with the terms on, and what grounding the coupling changes
    report += ["", "Worst slack with the crosstalk terms on, failing endpoints, and the largest change at any "
               "endpoint when every coupling capacitor is grounded, in ps", ""]
    rows = []
    misses = []
    blind = []
    for name, run in runs.items():
        row = name.split("_")
        for side in SIDES:
            plain = run.figures.get(f"plain_{side}_worst_ps")
            on = run.figures.get(f"on_{side}_worst_ps")
            failing = run.figures.get(f"on_{side}_failing")
            change = run.figures.get(f"coupling_{side}_ps")
            if None in (plain, on, failing, change):
                row += ["-", "-", "-", "-"]
                continue
            row += [f"{plain:+.2f}", f"{on:+.2f}", str(int(failing)), f"{change:+.3f}"]
            if on < 0:
                misses.append(f"{name} {side} {on:+.2f} ps, {int(failing)} endpoints")
        changes = [run.figures.get(f"coupling_{side}_ps") for side in SIDES]
        if None not in changes and max(abs(change) for change in changes) < COUPLING_FLOOR_PS:
            endpoints = sum(int(run.figures.get(f"coupling_{side}_endpoints", 0)) for side in SIDES)
            blind.append(name)
            problems.append(f"{name}: with every coupling capacitor grounded the terms give the same slack at all "
                            f"{endpoints} endpoints compared, so they do not time the SPEF's coupling")
        rows.append(row)
    header = ("level", "mode", "corner", "setup plain", "setup on", "failing", "grounded change",
              "hold plain", "hold on", "failing", "grounded change")
    report += rst_table(header, rows)

    # Failing endpoints under either estimate, grouped by start and end over
    # the runs. An endpoint above a log's window has no slack there.
    listing = []
    groups = collections.defaultdict(lambda: {"windowed": None, "windowed_ends": 0, "estimate": None,
                                              "estimate_ends": 0, "runs": set()})
    worse = []
    for name, run in runs.items():
        ends, starts = estimates.get(name) or ({side: {} for side in SIDES}, {side: {} for side in SIDES})
        for side in SIDES:
            for path in run.paths[side]:
                estimate = ends[side].get(path["to"])
                listing.append("\t".join([name, side, f"{path['slack']:.2f}",
                                          "-" if path["plain"] is None else f"{path['plain']:.2f}",
                                          "-" if estimate is None else f"{estimate:.2f}", path["from"], path["to"]]))
            failing = {to for to, (slack, start) in run.ends[side].items() if slack < 0}
            failing |= {to for to, slack in ends[side].items() if slack < 0}
            for to in failing:
                windowed, start = run.ends[side].get(to, (None, None))
                estimate = ends[side].get(to)
                start = starts[side].get(to, start)
                group = groups[(side, fold(start or "-"), fold(to))]
                group["runs"].add(name)
                if windowed is not None:
                    group["windowed"] = windowed if group["windowed"] is None else min(group["windowed"], windowed)
                    group["windowed_ends"] += windowed < 0
                if estimate is not None:
                    group["estimate"] = estimate if group["estimate"] is None else min(group["estimate"], estimate)
                    group["estimate_ends"] += estimate < 0
                if windowed is not None and estimate is not None and windowed < min(estimate, 0.0):
                    worse.append((windowed - estimate, name, side, start, to, windowed, estimate))

    with open(os.path.join(arguments.folder, "failing_endpoints.tsv"), "w") as handle:
        handle.write("run\tside\twindowed_ps\tplain_ps\testimate_ps\tfrom\tto\n")
        for line in listing:
            handle.write(line + "\n")
    with open(os.path.join(arguments.folder, "groups.tsv"), "w") as handle:
        handle.write("side\tfrom\tto\twindowed_ps\twindowed_failing\testimate_ps\testimate_failing\truns\n")
        for key in sorted(groups, key=lambda key: min(value for value in (groups[key]["windowed"],
                                                                          groups[key]["estimate"], 1e9)
                                                          if value is not None)):
            group = groups[key]
            handle.write("\t".join(list(key) + [
                "-" if group["windowed"] is None else f"{group['windowed']:.2f}", str(group["windowed_ends"]),
                "-" if group["estimate"] is None else f"{group['estimate']:.2f}", str(group["estimate_ends"]),
                " ".join(sorted(group["runs"]))]) + "\n")
    worse.sort()
    with open(os.path.join(arguments.folder, "worse_than_estimate.tsv"), "w") as handle:
        handle.write("run\tside\twindowed_ps\testimate_ps\tfrom\tto\n")
        for _, name, side, start, end, slack, estimate in worse:
            handle.write(f"{name}\t{side}\t{slack:.2f}\t{estimate:.2f}\t{start}\t{end}\n")
    report += ["", f"{len(listing)} failing endpoints listed with the terms on (failing_endpoints.tsv). The endpoints "
               f"that fail under either estimate fall into {len(groups)} groups by side, start and end over the runs "
               f"(groups.tsv), and {len(worse)} of them fail worse with the terms on than under the 2x/0x estimate "
               f"(worse_than_estimate.tsv)."]

    with open(os.path.join(arguments.folder, "summary.rst"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))

    for miss in misses:
        say(f"under 0 ps: {miss}")
    for problem in problems:
        say(f"problem: {problem}")
    if problems or misses:
        say(f"FAIL: {len(problems)} problem(s) and {len(misses)} run sides under 0 ps in {len(names)} runs"
            + (f"; the terms are blind to coupling in {len(blind)} runs" if blind else ""))
        sys.exit(1)
    say(f"PASS: {len(runs)} runs complete, every side at 0 ps or more with the terms on")


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


if __name__ == "__main__":
    main()
