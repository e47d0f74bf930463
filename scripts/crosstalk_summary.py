#!/usr/bin/env python3
# Crosstalk estimate summary

import argparse
import collections
import os
import re
import sys

LEVELS = ["top", "flat"]
MODES = ["func", "mbist", "shift", "capture"]
CORNERS = ["ss", "ff"]
READINGS = ["nominal", "estimate"]
SIDES = ["setup", "hold"]
FIGURE_KINDS = ["worst_ps", "failing", "total_ps"]

NUMBER = r"-?[0-9]+(?:\.[0-9]+)?"
LINE_PATTERNS = {
    "FIGURE": re.compile(rf"^FIGURE (\S+) ({NUMBER})$"),
    "ENDS": re.compile(r"^ENDS (\S+) (\S+) (\S+)$"),
    "END": re.compile(rf"^END (\S+) (setup|hold) ({NUMBER}) (\S+)$"),
    "PATH": re.compile(rf"^PATH (\S+) (setup|hold) ({NUMBER}) ({NUMBER}) ({NUMBER}) (\S+) (\S+) (\S+)$"),
    "CLOCK": re.compile(rf"^CLOCK (\S+) (setup|hold) (\S+) ({NUMBER}) ({NUMBER})$"),
    "NET": re.compile(rf"^NET (\S+) (setup|hold) (\S+) ({NUMBER})$"),
}


def run_name(level, mode, corner, reading):
    return f"{level}_{mode}_{corner}_{reading}"


class Run:
    def __init__(self, name):
        self.name = name
        self.figures = {}
        self.ends = {side: {} for side in SIDES}
        self.paths = {side: [] for side in SIDES}
        self.worst = {}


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
    path = None
    with open(log) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line == f"crosstalk: DONE: {name}":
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
            elif keyword == "ENDS":
                run.worst[fields[0][len(name) + 1:]] = (fields[1], fields[2])
            elif keyword == "END":
                run.ends[fields[1]][fields[3]] = float(fields[2])
            elif keyword == "PATH":
                path = {"side": fields[1], "slack": float(fields[2]), "timer": float(fields[3]),
                        "credit": float(fields[4]), "from": fields[5], "to": fields[6], "nets": [], "clock": None}
                run.paths[fields[1]].append(path)
            elif keyword == "CLOCK" and path is not None:
                path["clock"] = (fields[2], float(fields[3]), float(fields[4]))
            elif keyword == "NET" and path is not None:
                path["nets"].append((fields[2], float(fields[3])))
    if not done:
        problems.append(f"{name}: the log does not end its run")
    missing = [f"{side}_{kind}" for side in SIDES for kind in FIGURE_KINDS if f"{side}_{kind}" not in run.figures]
    if missing:
        problems.append(f"{name}: {len(missing)} of {len(SIDES) * len(FIGURE_KINDS)} figures missing, first {missing[0]}")
    return run


def read_couplings(folder, problems):
    couplings = {}
    for level in ("top_SS", "part_SS", "top_FF", "part_FF"):
        path = os.path.join(folder, f"coupling_{level}_nets.tsv")
        if not os.path.exists(path):
            problems.append(f"no coupling table {path}")
            continue
        table = {}
        with open(path) as handle:
            next(handle, None)
            for line in handle:
                fields = line.split("\t")
                if len(fields) != 4:
                    problems.append(f"{path}: unparsed line: {line.strip()}")
                    break
                table[fields[0]] = (float(fields[2]), float(fields[3]))
        couplings[level] = table
    return couplings


def net_coupling(couplings, corner, net):
    match = re.match(r"^u_part\d+/(.*)$", net)
    if match:
        return couplings.get(f"part_{corner}", {}).get(match.group(1))
    return couplings.get(f"top_{corner}", {}).get(net)


def main():
    parser = argparse.ArgumentParser(description="summary of the crosstalk estimate")
    parser.add_argument("folder")
    parser.add_argument("--runs", nargs="*", help="run names; every level, mode, corner and reading by default")
    parser.add_argument("--shown", type=int, default=10, help="failing paths shown for each run and side")
    arguments = parser.parse_args()

    problems = []
    names = arguments.runs or [run_name(level, mode, corner, reading) for level in LEVELS for mode in MODES
                                for corner in CORNERS for reading in READINGS]
    runs = {}
    for name in names:
        run = read_run(arguments.folder, name, problems)
        if run is not None:
            runs[name] = run
    couplings = read_couplings(arguments.folder, problems)

    report = []
    report.append("Worst slack by mode, corner and level, nominal (coupling x1) against the estimate "
                  "(x2 late, x0 early), in ps")
    report.append("")
    header = ("mode", "corner", "level", "setup x1", "setup est", "change", "hold x1", "hold est", "change",
              "failing est")
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            for level in LEVELS:
                nominal = runs.get(run_name(level, mode, corner, "nominal"))
                estimate = runs.get(run_name(level, mode, corner, "estimate"))
                if nominal is None or estimate is None:
                    continue
                row = [mode, corner.upper(), level]
                for side in SIDES:
                    before = nominal.figures.get(f"{side}_worst_ps")
                    after = estimate.figures.get(f"{side}_worst_ps")
                    if before is None or after is None:
                        row += ["-", "-", "-"]
                        continue
                    row += [f"{before:+.1f}", f"{after:+.1f}", f"{after - before:+.1f}"]
                failing = [int(estimate.figures.get(f"{side}_failing", 0)) for side in SIDES]
                row.append(f"{failing[0]} / {failing[1]}")
                rows.append(row)
    report += rst_table(header, rows)

    report.append("")
    report.append(f"Failing paths under the estimate, worst {arguments.shown} of each run and side, in ps")
    report.append("")
    header = ("run", "side", "est", "x1", "from", "to", "most coupled net on the path")
    rows = []
    listing = []
    for name in names:
        if not name.endswith("_estimate") or name not in runs:
            continue
        nominal = runs.get(name.replace("_estimate", "_nominal"))
        for side in SIDES:
            for index, path in enumerate(runs[name].paths[side]):
                before = nominal.ends[side].get(path["to"]) if nominal else None
                before_text = f"{before:+.1f}" if before is not None else "> +150"
                corner = name.split("_")[2].upper()
                coupled = [(net_coupling(couplings, corner, net), net, delay) for net, delay in path["nets"]]
                coupled = [entry for entry in coupled if entry[0] is not None]
                worst_net = "-"
                if coupled:
                    (capacitance, share), net, delay = max(coupled, key=lambda entry: entry[0][0])
                    worst_net = f"{net} ({capacitance:.1f} fF, {share:.0f}%)"
                listing.append("\t".join([name, side, f"{path['slack']:.2f}", before_text, path["from"], path["to"],
                                          worst_net]))
                if index < arguments.shown:
                    rows.append([name.replace("_estimate", ""), side, f"{path['slack']:+.1f}", before_text,
                                 path["from"], path["to"], worst_net])
    report += rst_table(header, rows) if rows else ["No path fails under the estimate."]

    with open(os.path.join(arguments.folder, "failing_paths.tsv"), "w") as handle:
        handle.write("run\tside\testimate_ps\tnominal_ps\tfrom\tto\tmost_coupled_net\n")
        for line in listing:
            handle.write(line + "\n")
    with open(os.path.join(arguments.folder, "summary.rst"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))

    if problems:
        for problem in problems:
            print(f"crosstalk: problem: {problem}")
        print(f"crosstalk: FAIL: {len(problems)} problem(s) in {len(names)} runs")
        sys.exit(1)
    failing = sum(1 for line in listing)
    print(f"crosstalk: PASS: {len(runs)} runs complete, {failing} failing paths listed under the estimate")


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
