#!/usr/bin/env python3
# Clock and data split of the crosstalk estimate

import argparse
import collections
import os
import sys

from crosstalk_summary import SIDES, group_of, named_group, read_run, rst_table

LEVELS = ["top", "flat"]
READINGS = ["nominal", "clock", "data", "estimate"]
TOLERANCE_PS = 0.1
TREE_LEVELS = ["trunk", "branch", "leaf"]


def say(text):
    print(f"crosstalk_split: {text}", flush=True)


def compare(split, reference, window):
    """Largest slack difference over the ends that both runs list, and the
    ends that only one lists away from the window's edge."""
    largest = 0.0
    compared = 0
    alone = 0
    for side in SIDES:
        figure = f"{side}_worst_ps"
        if figure in split.figures and figure in reference.figures:
            largest = max(largest, abs(split.figures[figure] - reference.figures[figure]))
        for end, slack in split.ends[side].items():
            if end in reference.ends[side]:
                largest = max(largest, abs(slack - reference.ends[side][end]))
                compared += 1
            elif slack < window - TOLERANCE_PS:
                alone += 1
        for end, slack in reference.ends[side].items():
            if end not in split.ends[side] and slack < window - TOLERANCE_PS:
                alone += 1
    return largest, compared, alone


def losses(side, nominal, reading):
    """Slack lost from the nominal reading, by term, in ps."""
    delta = {term: reading[term] - nominal[term] for term in nominal}
    if side == "setup":
        parts = {"launch": delta["launch"], "capture": -delta["capture"],
                 "crpr": -(delta["crpr"] + delta["credit"]), "data": delta["data"] - delta["library"]}
    else:
        parts = {"launch": -delta["launch"], "capture": delta["capture"],
                 "crpr": delta["crpr"] - delta["credit"], "data": -delta["data"] + delta["library"]}
    return -delta["slack"], parts


def read_table(path, problems):
    rows = []
    if not os.path.exists(path):
        problems.append(f"no table {path}")
        return rows
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or line.startswith("net\t") or not line.strip():
                continue
            rows.append(line.rstrip("\n").split("\t"))
    return rows


def main():
    parser = argparse.ArgumentParser(description="clock and data split of the crosstalk estimate")
    parser.add_argument("--estimate", required=True, help="folder of the estimate's runs")
    parser.add_argument("--split", required=True, help="folder of the split runs")
    parser.add_argument("--cases", nargs="+", required=True, help="MODE_CORNER of each split case")
    parser.add_argument("--lost", help="run whose SPEF lost its couplings, which must not reproduce the estimate")
    parser.add_argument("--window", type=float, default=150.0)
    arguments = parser.parse_args()

    problems = []
    runs = {}
    references = {}
    for case in arguments.cases:
        for level in LEVELS:
            for reading in READINGS:
                name = f"{level}_{case}_{reading}"
                run = read_run(arguments.split, name, problems)
                if run is not None:
                    runs[name] = run
            for reading in ("nominal", "estimate"):
                name = f"{level}_{case}_{reading}"
                run = read_run(arguments.estimate, name, problems)
                if run is not None:
                    references[name] = run
    report = []

    # The split with every factor 1 must read as the nominal run, and with 2
    # and 0 everywhere as the estimate.
    report.append(f"Split copies against the timer's own factors, largest slack difference in ps "
                  f"(limit {TOLERANCE_PS})")
    report.append("")
    rows = []
    for case in arguments.cases:
        for level in LEVELS:
            for reading in ("nominal", "estimate"):
                name = f"{level}_{case}_{reading}"
                if name not in runs or name not in references:
                    continue
                largest, compared, alone = compare(runs[name], references[name], arguments.window)
                verdict = "equal" if largest <= TOLERANCE_PS and alone == 0 else "differs"
                if verdict != "equal":
                    problems.append(f"{name}: the split reads {largest:.2f} ps from the timer's factors, "
                                    f"{alone} ends listed by one run only")
                rows.append([case.replace("_", " "), level, reading, compared, f"{largest:.2f}", alone, verdict])
    if arguments.lost:
        level, mode, corner, _ = arguments.lost.split("_")
        lost = read_run(arguments.split, arguments.lost, problems)
        reference = references.get(f"{level}_{mode}_{corner}_estimate")
        if lost is not None and reference is not None:
            largest, compared, alone = compare(lost, reference, arguments.window)
            if largest <= TOLERANCE_PS:
                problems.append(f"{arguments.lost}: a SPEF without couplings read as the estimate")
                verdict = "equal"
            else:
                verdict = "differs, as it must"
                say(f"{arguments.lost}: the SPEF without couplings differs from the estimate by {largest:.2f} ps, "
                    f"as it must")
            rows.append([f"{mode} {corner}", level, "couplings lost", compared, f"{largest:.2f}", alone, verdict])
    report += rst_table(("case", "level", "reading", "ends", "largest", "one run only", "verdict"), rows)

    # worst slack of each reading
    report.append("")
    report.append("Worst slack in ps: nominal, clock nets scaled alone, data nets scaled alone, and both")
    report.append("")
    rows = []
    for case in arguments.cases:
        for level in LEVELS:
            row = [case.replace("_", " "), level]
            for side in SIDES:
                for reading in READINGS:
                    run = runs.get(f"{level}_{case}_{reading}")
                    value = run.figures.get(f"{side}_worst_ps") if run else None
                    row.append("-" if value is None else f"{value:+.1f}")
            rows.append(row)
    header = ["case", "level"] + [f"{side} {reading}" for side in SIDES for reading in READINGS]
    report += rst_table(header, rows)

    # Split the loss of each probed path. The worst path of each group stands
    # for it, and the group's mean is given beside it.
    groups = collections.defaultdict(list)
    for case in arguments.cases:
        for level in LEVELS:
            readings = {reading: runs.get(f"{level}_{case}_{reading}") for reading in READINGS}
            if any(run is None for run in readings.values()):
                continue
            reference = references.get(f"{level}_{case}_estimate")
            classes = {}
            if reference is not None:
                for side in SIDES:
                    for path in reference.paths[side]:
                        classes[(side, path["from"], path["to"])] = path["class"]
            for key, nominal in readings["nominal"].probes.items():
                side, start, end = key
                if key not in classes:
                    problems.append(f"{level}_{case}: the path from {start} to {end} is not among the estimate's")
                    continue
                if not all(key in run.probes for run in readings.values()):
                    problems.append(f"{level}_{case}: the path from {start} to {end} is not probed in every reading")
                    continue
                total, parts = losses(side, nominal, readings["estimate"].probes[key])
                if abs(total - sum(parts.values())) > 0.01:
                    problems.append(f"{level}_{case}: the terms of the path from {start} to {end} add up to "
                                    f"{sum(parts.values()):.3f} ps, not {total:.3f}")
                clock_loss, _ = losses(side, nominal, readings["clock"].probes[key])
                data_loss, _ = losses(side, nominal, readings["data"].probes[key])
                estimate = readings["estimate"].probes[key]["slack"]
                groups[(side, classes[key], named_group(side, *group_of(start, end)))].append(
                    (estimate, nominal["slack"], total, parts, clock_loss, data_loss, f"{level} {case}", start, end))
    rows = []
    table = []
    for key, entries in sorted(groups.items(), key=lambda item: (item[0][0], min(entry[0] for entry in item[1]))):
        side, group_class, name = key
        worst = min(entries, key=lambda entry: entry[0])
        estimate, nominal, total, parts, clock_loss, data_loss, run, _, end = worst
        count = len(entries)
        mean_clock = sum(entry[4] for entry in entries) / count
        mean_data = sum(entry[5] for entry in entries) / count
        rows.append([side, group_class, name, end, run.replace("_", " "), f"{estimate:+.1f}", f"{nominal:+.1f}", f"{total:.1f}",
                     f"{parts['launch']:.1f}", f"{parts['capture']:.1f}", f"{parts['crpr']:.1f}", f"{parts['data']:.1f}",
                     f"{clock_loss:.1f}", f"{data_loss:.1f}", f"{mean_clock:.1f} / {mean_data:.1f}", count])
        table.append("\t".join(str(cell) for cell in rows[-1]))
    report.append("")
    report.append("Loss of the worst probed path of each group in ps, by term (estimate against nominal), and "
                  "from the split runs (clock nets alone, data nets alone), with the group's mean of the latter")
    report.append("")
    header = ("side", "class", "group", "worst end", "run", "est", "x1", "loss", "launch", "capture", "crpr", "data", "clock only",
              "data only", "mean clock / data", "paths")
    report += rst_table(header, rows) if rows else ["No path was probed."]
    with open(os.path.join(arguments.split, "group_losses.tsv"), "w") as handle:
        handle.write("\t".join(header).replace(" ", "_") + "\n")
        for line in table:
            handle.write(line + "\n")

    # Coupling of the top's clock trees by level, from the func case for the
    # core clocks and the shift case for the scan clocks.
    report.append("")
    report.append("Coupling of the top's clock nets by clock and tree level, wire capacitance without pins")
    report.append("")
    rows = []
    for case in arguments.cases:
        nets = read_table(os.path.join(arguments.split, f"clock_nets_top_{case}.tsv"), problems)
        capacitance = {row[0]: (float(row[1]), float(row[2]))
                       for row in read_table(os.path.join(arguments.split, f"clock_table_top_{case}.tsv"), problems)}
        sums = collections.defaultdict(lambda: [0, 0.0, 0.0])
        for row in nets:
            if len(row) != 4 or row[0] != "top":
                continue
            clocks, levels = row[2].split(","), row[3].split(",")
            name = row[1].replace("\\", "")
            if name not in capacitance:
                problems.append(f"clock net {name} of {case} has no capacitance in the split's table")
                continue
            ground, coupling = capacitance[name]
            for clock, tree_level in zip(clocks, levels):
                sums[(clock, tree_level)][0] += 1
                sums[(clock, tree_level)][1] += ground + coupling
                sums[(clock, tree_level)][2] += coupling
        for (clock, tree_level), (count, total, coupling) in sorted(
                sums.items(), key=lambda item: (item[0][0], TREE_LEVELS.index(item[0][1])
                                                if item[0][1] in TREE_LEVELS else 9)):
            share = 100.0 * coupling / total if total > 0 else 0.0
            rows.append([case.replace("_", " "), clock, tree_level, count, f"{total:.1f}", f"{coupling:.1f}",
                         f"{share:.1f}%"])
    report += rst_table(("case", "clock", "level", "nets", "total fF", "coupling fF", "share"), rows) if rows \
        else ["No clock net was found."]

    # the partition's own tree, all levels together
    rows = []
    for case in arguments.cases:
        table_rows = read_table(os.path.join(arguments.split, f"clock_table_part_{case}.tsv"), problems)
        total = sum(float(row[1]) + float(row[2]) for row in table_rows)
        coupling = sum(float(row[2]) for row in table_rows)
        if table_rows:
            rows.append([case.replace("_", " "), len(table_rows), f"{total:.1f}", f"{coupling:.1f}",
                         f"{100.0 * coupling / total:.1f}%"])
    report.append("")
    report.append("Coupling of the partition's clock nets, one instance")
    report.append("")
    report += rst_table(("case", "nets", "total fF", "coupling fF", "share"), rows) if rows else ["None found."]

    with open(os.path.join(arguments.split, "summary.rst"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    if problems:
        for problem in problems:
            print(f"crosstalk_split: problem: {problem}")
        print(f"crosstalk_split: FAIL: {len(problems)} problem(s)")
        sys.exit(1)
    print(f"crosstalk_split: PASS: the split reproduces the timer's factors within {TOLERANCE_PS} ps, "
          f"{len(groups)} groups split into clock and data")


if __name__ == "__main__":
    main()
