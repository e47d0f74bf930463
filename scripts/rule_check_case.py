#!/usr/bin/env python3
# Bad inputs for the routing rule check

import argparse
import csv
import re
import sys


def say(text):
    print(f"rule_check_case: {text}", flush=True)


def fail(text):
    say(f"FAIL: {text}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_table(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        fail(f"{path} lists no planned net")
    return rows


def write_expect(path, text):
    with open(path, "w") as handle:
        handle.write(text + "\n")
    say(f"the check must now print: {text}")


# Append the example line of the first failing message of the message table.
def case_log(arguments):
    example = None
    with open(arguments.messages, newline="") as handle:
        lines = [line for line in handle if line.strip() and not line.startswith("#")]
    for row in csv.DictReader(lines, delimiter="\t"):
        if row.get("fails") == "yes" and row.get("example"):
            example = row
            break
    if example is None:
        fail(f"{arguments.messages} has no failing message with an example")
    with open(arguments.source) as handle:
        text = handle.read()
    if text and not text.endswith("\n"):
        text += "\n"
    with open(arguments.out, "w") as handle:
        handle.write(text + example["example"] + "\n")
    say(f"{arguments.out}: {arguments.source} with a line of '{example['meaning']}' added")
    write_expect(arguments.expect, f"the router gave up a rule ({example['meaning']})")


# Take the rule off the first planned net that has it.
def case_def(arguments):
    rows = [row for row in read_table(arguments.table) if row["rule_in_def"] == row["rule_planned"]]
    if not rows:
        fail(f"{arguments.table}: no planned net has its rule in the DEF")
    victim = rows[0]
    with open(arguments.source) as handle:
        lines = handle.readlines()
    in_nets = False
    in_victim = False
    removed = 0
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["NETS"]:
            in_nets = True
        elif words[:2] == ["END", "NETS"]:
            in_nets = False
        elif in_nets and words[:1] == ["-"]:
            in_victim = plain(words[1]) == victim["net"]
        if in_victim:
            line, count = re.subn(r"\s*\+ NONDEFAULTRULE \S+", "", line)
            if count and not line.strip():
                line = ""
            lines[index] = line if line.endswith("\n") or not line else line + "\n"
            removed += count
            if words and words[-1] == ";":
                in_victim = False
    if removed != 1:
        fail(f"{victim['net']}: {removed} NONDEFAULTRULE keywords found in {arguments.source}, wanted 1")
    with open(arguments.out, "w") as handle:
        handle.writelines(lines)
    say(f"{arguments.out}: the rule {victim['rule_in_def']} taken off {victim['net']}")
    write_expect(arguments.expect, f"FAIL: {victim['net']} ({victim['class']}) has no NONDEFAULTRULE")


# Move ground capacitance of one planned net into coupling to its largest
# neighbour, keeping the net's total, until its share lies halfway between
# its class's limit and 1.
def case_spef(arguments):
    rows = [row for row in read_table(arguments.table) if row["coupling_share"] != "-"
            and float(row["coupling_share"]) <= float(row["max_share"])]
    if not rows:
        fail(f"{arguments.table}: no planned net is under its coupling limit")
    with open(arguments.source) as handle:
        lines = handle.readlines()

    # names of the map, and the nets' own name tokens
    tokens = {}
    for line in lines:
        words = line.split()
        if words[:1] == ["*D_NET"]:
            break
        if len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit():
            tokens[words[0]] = plain(words[1])

    # capacitors of every net
    nets = {}
    net = None
    section = None
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "*D_NET":
            net = words[1]
            nets[net] = {"line": index, "ground": [], "coupling": [], "end": None, "indexes": []}
            section = None
        elif words[0] in ("*CONN", "*CAP", "*RES", "*INDUC"):
            section = words[0]
        elif words[0] == "*END" and net is not None:
            nets[net]["end"] = index
            net = None
            section = None
        elif section == "*CAP" and net is not None:
            nets[net]["indexes"].append(int(words[0]))
            nets[net]["ground" if len(words) == 3 else "coupling"].append((index, words))
            nets[net]["cap_end"] = index

    for row in rows:
        token = next((key for key, name in tokens.items() if name == row["net"]), row["net"])
        if token not in nets:
            continue
        entry = nets[token]
        ground = sum(float(words[2]) for _, words in entry["ground"])
        coupled = sum(float(words[3]) for _, words in entry["coupling"])
        target = float(row["max_share"]) + (1.0 - float(row["max_share"])) / 2.0
        moved = target * (ground + coupled) - coupled
        if ground <= 0.0 or moved > 0.9 * ground:
            continue
        pairs = []
        for _, words in entry["coupling"]:
            for own_node, other_node in ((words[1], words[2]), (words[2], words[1])):
                neighbour = other_node.split(":")[0]
                if own_node.split(":")[0] == token and neighbour in nets and neighbour != token:
                    pairs.append((float(words[3]), own_node, other_node, neighbour))
        if not pairs:
            continue
        _, own_node, other_node, neighbour = max(pairs)
        break
    else:
        fail(f"{arguments.source}: no planned net under its limit has a neighbour and the ground to move")

    # scale the victim's ground down, couple the difference to the neighbour
    # under both nets, and add it to the neighbour's total
    factor = (ground - moved) / ground
    for index, words in entry["ground"]:
        lines[index] = f"{words[0]} {words[1]} {float(words[2]) * factor:.6g}\n"
    other = nets[neighbour]
    added = {
        entry["cap_end"]: f"{max(entry['indexes']) + 1} {own_node} {other_node} {moved:.6g}\n",
        other["cap_end"]: f"{max(other['indexes']) + 1} {other_node} {own_node} {moved:.6g}\n",
    }
    words = lines[other["line"]].split()
    lines[other["line"]] = f"*D_NET {words[1]} {float(words[2]) + moved:.6g}\n"
    with open(arguments.out, "w") as handle:
        for index, line in enumerate(lines):
            handle.write(line)
            if index in added:
                handle.write(added[index])
    share = (coupled + moved) / (ground + coupled)
    say(f"{arguments.out}: {moved:.6g} of the ground of {row['net']}, in the SPEF's unit, moved into coupling to "
        f"{tokens.get(neighbour, neighbour)}; its share goes from {float(row['coupling_share']):.3f} to "
        f"{share:.3f} against {float(row['max_share']):g}")
    write_expect(arguments.expect, f"FAIL: {row['net']} ({row['class']}) has a coupling share of")


def main():
    parser = argparse.ArgumentParser(description="write a bad copy of one input of the routing rule check")
    parser.add_argument("kind", choices=["log", "def", "spef"])
    parser.add_argument("source")
    parser.add_argument("out")
    parser.add_argument("--expect", required=True, help="file for the line that the check must print")
    parser.add_argument("--messages", help="message table, for a log case")
    parser.add_argument("--table", help="the check's table of planned nets on the good inputs")
    arguments = parser.parse_args()
    if arguments.kind == "log" and not arguments.messages:
        fail("a log case needs --messages")
    if arguments.kind != "log" and not arguments.table:
        fail(f"a {arguments.kind} case needs --table")
    {"log": case_log, "def": case_def, "spef": case_spef}[arguments.kind](arguments)


if __name__ == "__main__":
    main()
