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
CLASSES = {"top": ["barred"], "flat": ["barred", "internal"]}
CLASS_KINDS = ["worst_ps", "failing"]
PROBE_TERMS = ["slack", "credit", "launch", "data", "capture", "crpr", "library", "uncertainty"]

NUMBER = r"-?[0-9]+(?:\.[0-9]+)?"
LINE_PATTERNS = {
    "FIGURE": re.compile(rf"^FIGURE (\S+) ({NUMBER})$"),
    "ENDS": re.compile(r"^ENDS (\S+) (\S+) (\S+)$"),
    "END": re.compile(rf"^END (\S+) (setup|hold) ({NUMBER}) (\S+)$"),
    "PATH": re.compile(rf"^PATH (\S+) (setup|hold) ({NUMBER}) ({NUMBER}) ({NUMBER}) (\S+) (\S+) (\S+) "
                       r"(barred|internal)$"),
    "PROBE": re.compile(rf"^PROBE (\S+) (setup|hold) ({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER}) "
                        rf"({NUMBER}) ({NUMBER}) (\S+) (\S+)$"),
    "CLASS": re.compile(rf"^CLASS (\S+) (setup|hold) (barred|internal) ({NUMBER}) (\S+) (\S+)$"),
    "CLOCK": re.compile(rf"^CLOCK (\S+) (setup|hold) (\S+) ({NUMBER}) ({NUMBER})$"),
    "NET": re.compile(rf"^NET (\S+) (setup|hold) (\S+) ({NUMBER})$"),
}


def run_name(level, mode, corner, reading):
    return f"{level}_{mode}_{corner}_{reading}"


def fold(name):
    """A pin name with its partition, bit indices and cell suffix folded."""
    name = re.sub(r"^u_part\d+/", "u_partN/", name)
    name = re.sub(r"\$_[A-Za-z0-9_]*_(?=/|$)", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def group_of(start, end):
    """Start register or port and end pin, folded."""
    start = fold(start)
    if "/" in start:
        start = start.rsplit("/", 1)[0]
    return start, fold(end)


# Named groups of failing paths, by side, folded start and folded end. The
# first that matches names the path, and others keep their folded names. At
# the top alone a partition's pin folds to u_partN.
NAMED_GROUPS = [
    ("scan hops", None, None, r"/SI$"),
    ("spine weights into the partitions", "setup", r"^u_spine\..*out_weight", r"^u_partN/(left_weight_q|in_weight)"),
    ("spine costs into the partitions", "setup", r"^u_spine\..*out_cost", r"^u_partN/(cost_q|in_cost)"),
    ("core reset into the partitions", "setup", r"^u_core_reset_sync\.", r"^u_partN/"),
    ("pass_active into the affinity FIFO read pointers", "setup", r"^u_pass_ctrl\.pass_active", r"^u_aff_fifo\.read_"),
    ("partition lockup latches to scan_out", "setup", r"^u_partN(/scan_lockup|$)", r"^scan_out"),
    ("partition outputs into the gather", "hold", r"^u_partN(/|$)", r"^u_gather\."),
    ("affinity stream into the affinity FIFO", "hold", r"^aff_(data|valid)", r"^u_aff_fifo\."),
    ("partition BIST flags into the BIST controller", "hold", r"^u_partN(/|$)", r"^u_mbist\."),
    ("AHB-Lite inputs and fabric reset", "hold", r"^(h[a-z]+|rst_fabric_n)(\[|$)", None),
    ("affinity SRAM pins", "hold", None, r"^u_aff_buffer\.g_bank\[\*\]\.u_sram\."),
    ("status link into the register slave", "hold", r"^u_status_link\.", r"^u_ahb_regs\."),
    ("register slave into the pass control", "hold", r"^u_ahb_regs\.", r"^u_pass_ctrl\."),
    ("gather stages", "hold", r"^u_gather\.", r"^u_gather\."),
]


def named_group(side, start, end):
    for name, group_side, start_pattern, end_pattern in NAMED_GROUPS:
        if group_side not in (None, side):
            continue
        if start_pattern and not re.search(start_pattern, start):
            continue
        if end_pattern and not re.search(end_pattern, end):
            continue
        return name
    return f"{start} to {end}"


class Run:
    def __init__(self, name):
        self.name = name
        self.figures = {}
        self.ends = {side: {} for side in SIDES}
        self.paths = {side: [] for side in SIDES}
        self.classes = {side: [] for side in SIDES}
        self.probes = {}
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
                        "credit": float(fields[4]), "from": fields[5], "to": fields[6], "nets": [], "clock": None,
                        "class": fields[8]}
                run.paths[fields[1]].append(path)
            elif keyword == "PROBE":
                values = [float(value) for value in fields[2:10]]
                run.probes[(fields[1], fields[10], fields[11])] = dict(zip(PROBE_TERMS, values))
            elif keyword == "CLASS":
                # An end that fails by under 0.005 ps is printed as -0.00.
                run.classes[fields[1]].append({"class": fields[2], "slack": float(fields[3]),
                                               "failing": fields[3].startswith("-"), "from": fields[4],
                                               "to": fields[5]})
            elif keyword == "CLOCK" and path is not None:
                path["clock"] = (fields[2], float(fields[3]), float(fields[4]))
            elif keyword == "NET" and path is not None:
                path["nets"].append((fields[2], float(fields[3])))
    if not done:
        problems.append(f"{name}: the log does not end its run")
    wanted = [f"{side}_{kind}" for side in SIDES for kind in FIGURE_KINDS]
    wanted += [f"{side}_{group}_{kind}" for side in SIDES for group in CLASSES[name.split("_")[0]]
               for kind in CLASS_KINDS]
    missing = [figure for figure in wanted if figure not in run.figures]
    if missing:
        problems.append(f"{name}: {len(missing)} of {len(wanted)} figures missing, first {missing[0]}")
        return run

    # The class lines must agree with the class figures.
    for side in SIDES:
        for group in CLASSES[name.split("_")[0]]:
            ends = [entry["slack"] for entry in run.classes[side] if entry["class"] == group and entry["failing"]]
            count = int(run.figures[f"{side}_{group}_failing"])
            worst = run.figures[f"{side}_{group}_worst_ps"]
            if len(ends) != count:
                problems.append(f"{name}: {count} failing {group} {side} ends counted, {len(ends)} listed")
            elif ends and abs(min(ends) - worst) > 0.005:
                problems.append(f"{name}: worst {group} {side} end listed at {min(ends):.2f} ps, "
                                f"counted at {worst:.2f} ps")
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
    parser.add_argument("--window", type=float, default=150.0, help="the scripts' window, in ps")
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

    # Hold every estimate run to the bar: no path with a top-level net under
    # 0 ps. Paths wholly inside a partition are shown without one.
    report.append("")
    report.append("Estimate against the bar, worst slack in ps and failing ends, paths with a top-level net "
                  "(barred) and paths wholly inside a partition (internal)")
    report.append("")
    header = ("mode", "corner", "level", "setup barred", "hold barred", "setup internal", "hold internal", "bar")
    rows = []
    bar_misses = []
    for mode in MODES:
        for corner in CORNERS:
            for level in LEVELS:
                name = run_name(level, mode, corner, "estimate")
                estimate = runs.get(name)
                if estimate is None:
                    continue
                row = [mode, corner.upper(), level]
                verdict = "met"
                for group in ("barred", "internal"):
                    for side in SIDES:
                        worst = estimate.figures.get(f"{side}_{group}_worst_ps")
                        count = estimate.figures.get(f"{side}_{group}_failing")
                        if worst is None or count is None:
                            row.append("-")
                            verdict = "unknown" if group == "barred" else verdict
                            continue
                        shown = f"> +{arguments.window:.0f}" if worst >= arguments.window else f"{worst:+.1f}"
                        row.append(f"{shown} ({int(count)})")
                        if group == "barred" and worst < 0:
                            verdict = "missed"
                            bar_misses.append(f"{name}: barred {side} {worst:+.2f} ps under 0 ps at {int(count)} ends")
                row.append(verdict)
                rows.append(row)
    report += rst_table(header, rows) if rows else ["No estimate run to hold to the bar."]

    report.append("")
    report.append(f"Failing paths under the estimate, worst {arguments.shown} of each run and side, in ps")
    report.append("")
    header = ("run", "side", "class", "est", "x1", "from", "to", "most coupled net on the path")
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
                listing.append("\t".join([name, side, path["class"], f"{path['slack']:.2f}", before_text,
                                          path["from"], path["to"], worst_net]))
                if index < arguments.shown:
                    rows.append([name.replace("_estimate", ""), side, path["class"], f"{path['slack']:+.1f}",
                                 before_text, path["from"], path["to"], worst_net])
    report += rst_table(header, rows) if rows else ["No path fails under the estimate."]

    # Fold every failing end of every estimate run into groups by start and
    # end, with the partition and bit indices folded.
    ends = {}
    for name in names:
        if not name.endswith("_estimate") or name not in runs:
            continue
        nominal = runs.get(name.replace("_estimate", "_nominal"))
        short = name[:-len("_estimate")]
        for side in SIDES:
            for entry in runs[name].classes[side]:
                key = (side, entry["class"], entry["to"])
                before = nominal.ends[side].get(entry["to"]) if nominal else None
                record = ends.setdefault(key, {"slack": entry["slack"], "from": entry["from"], "run": short,
                                               "nominal": before, "runs": {}})
                record["runs"][short] = min(entry["slack"], record["runs"].get(short, entry["slack"]))
                if entry["slack"] < record["slack"]:
                    record.update({"slack": entry["slack"], "from": entry["from"], "run": short, "nominal": before})
    groups = {}
    for (side, group, end), record in ends.items():
        name = named_group(side, *group_of(record["from"], end))
        entry = groups.setdefault((side, group, name), {"ends": 0, "worst": None, "runs": collections.Counter()})
        entry["ends"] += 1
        if entry["worst"] is None or record["slack"] < entry["worst"][0]:
            entry["worst"] = (record["slack"], record["nominal"], record["run"], record["from"], end)
        for short in record["runs"]:
            entry["runs"][short] += 1

    with open(os.path.join(arguments.folder, "failing_endpoints.tsv"), "w") as handle:
        handle.write("# failing ends of the crosstalk estimate, written by scripts/crosstalk_summary.py (make crosstalk)\n")
        handle.write("side\tclass\tworst_ps\tnominal_ps\tworst_run\tfailing_runs\tfrom\tto\tgroup\n")
        for (side, group, end), record in sorted(ends.items(), key=lambda item: (item[0][0], item[1]["slack"])):
            name = named_group(side, *group_of(record["from"], end))
            before = f"{record['nominal']:.2f}" if record["nominal"] is not None else ">150"
            handle.write(f"{side}\t{group}\t{record['slack']:.2f}\t{before}\t{record['run']}\t{len(record['runs'])}\t"
                         f"{record['from']}\t{end}\t{name}\n")
    with open(os.path.join(arguments.folder, "failing_groups.tsv"), "w") as handle:
        handle.write("# failing groups of the crosstalk estimate, written by scripts/crosstalk_summary.py (make crosstalk)\n")
        handle.write("side\tclass\tgroup\tworst_ps\tnominal_ps\tworst_run\tends\tworst_from\tworst_to\t"
                     "failing_ends_by_run\n")
        for (side, group, name), entry in sorted(groups.items(), key=lambda item: (item[0][0], item[1]["worst"][0])):
            slack, before, short, start, end = entry["worst"]
            before_text = f"{before:.2f}" if before is not None else ">150"
            runs_text = " ".join(f"{short}:{count}" for short, count in sorted(entry["runs"].items()))
            handle.write(f"{side}\t{group}\t{name}\t{slack:.2f}\t{before_text}\t{short}\t{entry['ends']}\t{start}\t{end}\t"
                         f"{runs_text}\n")
    report.append("")
    report.append(f"{len(ends)} failing ends in {len(groups)} groups, in failing_endpoints.tsv and failing_groups.tsv")

    with open(os.path.join(arguments.folder, "failing_paths.tsv"), "w") as handle:
        handle.write("run\tside\tclass\testimate_ps\tnominal_ps\tfrom\tto\tmost_coupled_net\n")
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
    for miss in bar_misses:
        print(f"crosstalk: bar missed: {miss}")
    if bar_misses:
        print(f"crosstalk: FAIL: {len(bar_misses)} run sides under the bar of 0 ps on paths with a top-level net")
        sys.exit(1)
    print(f"crosstalk: PASS: {len(runs)} runs complete, every path with a top-level net at 0 ps or more under "
          f"the estimate, {len(listing)} failing paths listed")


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
