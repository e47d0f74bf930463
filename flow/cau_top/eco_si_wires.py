#!/usr/bin/env python3
# Wiring of the signal-integrity ECO: splice and compare

import argparse
import hashlib
import re
import sys


def say(text):
    print(f"eco_si_wires: {text}", flush=True)


def fail(text):
    say(f"FAIL: {text}")
    sys.exit(1)


def read_sections(path):
    """Split a DEF into its lines and the statements of NETS by net name."""
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    sections = {}
    current = None
    for index, line in enumerate(lines):
        match = re.match(r"^(NETS|SPECIALNETS|NONDEFAULTRULES|COMPONENTS)\b", line)
        if match:
            current = match.group(1)
            sections[current] = [index, None]
        elif current and line.startswith(f"END {current}"):
            sections[current][1] = index
            current = None
    if "NETS" not in sections or sections["NETS"][1] is None:
        fail(f"{path} has no NETS section")
    return lines, sections


def net_statements(lines, section):
    first, last = section
    statements = {}
    order = []
    name = None
    start = None
    for index in range(first + 1, last):
        line = lines[index]
        match = re.match(r"^\s*- (\S+)", line)
        if match and name is None:
            name = match.group(1)
            start = index
        if name is not None and line.rstrip().endswith(";"):
            statements[name] = lines[start:index + 1]
            order.append(name)
            name = None
    if name is not None:
        fail(f"net {name} does not end")
    return statements, order


def routing(statement):
    """The wiring of a net statement, without its connections."""
    text = " ".join(line.strip() for line in statement)
    head, _, wiring = text.partition("+ ROUTED")
    if not wiring:
        return ""
    wiring = re.sub(r"\+ (USE|NONDEFAULTRULE|SOURCE|WEIGHT) \S+", "", wiring)
    return re.sub(r"\s+", " ", wiring).strip(" ;")


def splice(args):
    lines, sections = read_sections(args.def_in)
    routed_lines, routed_sections = read_sections(args.routed)
    names = []
    with open(args.nets) as handle:
        for line in handle:
            name = line.split("\t")[0].strip()
            if name and name != "net":
                names.append(name)
    ours, _ = net_statements(lines, sections["NETS"])
    theirs, _ = net_statements(routed_lines, routed_sections["NETS"])
    replaced = 0
    out = list(lines)
    edits = []
    first, last = sections["NETS"]
    index = first + 1
    while index < last:
        match = re.match(r"^\s*- (\S+)", out[index])
        if not match:
            index += 1
            continue
        name = match.group(1)
        length = len(ours[name])
        if name in names:
            if name not in theirs:
                fail(f"{name} is not routed in {args.routed}")
            if not routing(theirs[name]):
                fail(f"{name} has no wiring in {args.routed}")
            edits.append((index, length, theirs[name]))
            replaced += 1
        index += length
    if replaced != len(set(names)):
        fail(f"{replaced} of {len(set(names))} nets found in {args.def_in}")
    for index, length, statement in reversed(edits):
        out[index:index + length] = statement

    # take the rules section of the routed copy, with the stage's rule in it
    if "NONDEFAULTRULES" in routed_sections:
        first, last = routed_sections["NONDEFAULTRULES"]
        rules = routed_lines[first:last + 1]
        if "NONDEFAULTRULES" in sections:
            first, last = sections["NONDEFAULTRULES"]
            if first > sections["NETS"][0]:
                fail("the rules section follows the nets")
            out[first:last + 1] = rules
        else:
            at = next(i for i, line in enumerate(out) if re.match(r"^COMPONENTS\b", line))
            out[at:at] = rules + [""]
    with open(args.def_out, "w") as handle:
        handle.write("\n".join(out))
    say(f"{replaced} nets spliced into {args.def_out}")


def compare(args):
    old_lines, old_sections = read_sections(args.old)
    new_lines, new_sections = read_sections(args.new)
    old, _ = net_statements(old_lines, old_sections["NETS"])
    new, _ = net_statements(new_lines, new_sections["NETS"])
    planned = set()
    with open(args.nets) as handle:
        for line in handle:
            name = line.split("\t")[0].strip()
            if name and name != "net":
                planned.add(name)
    clocks = {name for name, statement in old.items() if "+ USE CLOCK" in " ".join(statement)}
    changed = []
    clock_same = 0
    same = 0
    for name, statement in old.items():
        if name in planned:
            continue
        if name not in new:
            changed.append((name, "missing"))
            continue
        if routing(statement) != routing(new[name]):
            changed.append((name, "wiring"))
        else:
            same += 1
            if name in clocks:
                clock_same += 1
    planned_clocks = sorted(planned & clocks)
    with open(args.out, "w") as handle:
        handle.write("# Generated by flow/cau_top/eco_si_wires.py compare\n")
        handle.write("net\tclass\tstatus\n")
        for name in sorted(old):
            kind = "clock" if name in clocks else "signal"
            if name in planned:
                status = "planned"
            elif any(name == entry[0] for entry in changed):
                status = "changed"
            else:
                status = "equal"
            if kind == "clock" or status != "equal":
                handle.write(f"{name}\t{kind}\t{status}\n")
    digest = hashlib.md5("".join(routing(old[name]) for name in sorted(clocks) if name not in planned).encode()).hexdigest()
    say(f"{len(clocks)} clock nets in {args.old}, {len(planned_clocks)} of them in the plan")
    say(f"{clock_same} clock nets outside the plan have the wiring of {args.old} (md5 {digest[:8]})")
    say(f"{same} nets outside the plan are unchanged, {len(changed)} changed")
    for name, kind in changed[:20]:
        say(f"changed: {name} ({kind}{', clock' if name in clocks else ''})")
    if changed:
        fail(f"{len(changed)} nets outside the plan differ from {args.old}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("splice")
    command.add_argument("--def-in", required=True)
    command.add_argument("--routed", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--def-out", required=True)
    command = commands.add_parser("compare")
    command.add_argument("--old", required=True)
    command.add_argument("--new", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "splice":
        splice(args)
    else:
        compare(args)


if __name__ == "__main__":
    main()
