#!/usr/bin/env python3
# Spare list of the top with the spares that its ECOs use

import argparse
import re
import sys
from collections import defaultdict

COLUMNS = ["name", "master", "x_um", "y_um", "cluster"]
SPARE = re.compile(r"^spare_[a-z]+_(inv|nand2|nor2|mux2|buf|dff)_[0-9]+$")
TIE = re.compile(r"^spare_[a-z]+_tie_[0-9]+$")


def say(text):
    print(f"spare_list: {text}", flush=True)


def fail(text):
    say(f"FAIL: {text}")
    sys.exit(1)


def read_placed(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if fields == COLUMNS:
                continue
            if len(fields) != len(COLUMNS):
                fail(f"{path}:{number}: {len(fields)} columns, wanted {len(COLUMNS)}")
            rows.append(dict(zip(COLUMNS, fields)))
    if not rows:
        fail(f"{path} lists no spare")
    return rows


def read_used(path, names):
    """Spare instances whose pins the ECO map moves."""
    used = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 4:
                fail(f"{path}:{number}: {len(fields)} columns, wanted 4")
            instance = fields[0]
            if fields == ["instance", "pin", "net", "was"]:
                continue
            if TIE.match(instance):
                fail(f"{path}:{number}: the tie {instance} is no logic spare")
            if not instance.startswith("spare_"):
                continue
            if instance not in names:
                fail(f"{path}:{number}: {instance} is not on the placed list")
            used.add(instance)
    return used


def summary(rows):
    """Used and left spares by cluster and by master, as a table."""
    counts = defaultdict(lambda: [0, 0])
    clusters = []
    masters = []
    for row in rows:
        if row["cluster"] not in clusters:
            clusters.append(row["cluster"])
        if row["master"] not in masters:
            masters.append(row["master"])
        counts[row["cluster"], row["master"]][0 if row["status"] == "used" else 1] += 1
    masters = [master for master in masters if not master.startswith("TIE")] + \
              [master for master in masters if master.startswith("TIE")]
    heads = ["cluster"] + [master.split("_")[0] for master in masters] + ["used", "left"]
    table = []
    totals = defaultdict(lambda: [0, 0])
    for cluster in clusters:
        cells = [cluster]
        used = left = 0
        for master in masters:
            pair = counts[cluster, master]
            cells.append(f"{pair[0]}/{pair[1]}")
            totals[master][0] += pair[0]
            totals[master][1] += pair[1]
            used += pair[0]
            left += pair[1]
        table.append(cells + [str(used), str(left)])
    used = sum(pair[0] for pair in totals.values())
    left = sum(pair[1] for pair in totals.values())
    table.append(["total"] + [f"{totals[m][0]}/{totals[m][1]}" for m in masters] + [str(used), str(left)])
    widths = [max(len(heads[i]), *(len(cells[i]) for cells in table)) for i in range(len(heads))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(head.ljust(width) for head, width in zip(heads, widths)), rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(cells, widths)) for cells in table]
    lines.append(rule)
    return "\n".join(line.rstrip() for line in lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True, help="spare list of the placed top")
    parser.add_argument("--map", action="append", default=[], help="pin map of an ECO on the top")
    parser.add_argument("--out", required=True)
    parser.add_argument("--summary", help="table of used and left spares, by cluster and master")
    parser.add_argument("--header", required=True, help="the generated-by line")
    args = parser.parse_args()

    rows = read_placed(args.placed)
    names = {row["name"] for row in rows}
    say(f"{len(rows)} spare and tie cells on {args.placed}")
    for row in rows:
        if not SPARE.match(row["name"]) and not TIE.match(row["name"]):
            fail(f"{row['name']} is no spare name")

    used = {}
    for path in args.map:
        for instance in sorted(read_used(path, names)):
            if instance in used:
                fail(f"{instance} is used by both {used[instance]} and {path}")
            used[instance] = path
        say(f"{path}: {len([name for name in used if used[name] == path])} spares used")

    # write the list
    with open(args.out, "w") as handle:
        handle.write(f"# {args.header}\n")
        handle.write("\t".join(COLUMNS + ["status"]) + "\n")
        for row in rows:
            row["status"] = "used" if row["name"] in used else "spare"
            handle.write("\t".join([row[column] for column in COLUMNS] + [row["status"]]) + "\n")
    say(f"{len(used)} used and {len(rows) - len(used)} left, written to {args.out}")

    table = "Each entry gives the spares used and those left.\n\n" + summary(rows)
    print(table)
    if args.summary:
        with open(args.summary, "w") as handle:
            handle.write(table + "\n")


if __name__ == "__main__":
    main()
