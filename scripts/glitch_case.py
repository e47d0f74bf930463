#!/usr/bin/env python3
# Bad SPEF for the glitch estimate

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description="copy a SPEF with one net's ground capacitance moved into "
                                                 "coupling to a neighbour, or with its couplings grounded, "
                                                 "keeping every net's total")
    parser.add_argument("spef")
    parser.add_argument("out")
    parser.add_argument("--victim")
    parser.add_argument("--neighbour")
    parser.add_argument("--ground-couplings", action="store_true",
                        help="turn every coupling capacitor into ground capacitance of its own net instead")
    parser.add_argument("--keep", help="with --ground-couplings, a net whose couplings stay")
    arguments = parser.parse_args()

    with open(arguments.spef) as handle:
        lines = handle.readlines()

    if arguments.ground_couplings:
        ground_couplings(arguments, lines)
        return
    if not arguments.victim or not arguments.neighbour:
        parser.error("--victim and --neighbour are needed unless --ground-couplings is given")

    # find the nets' names in the map
    tokens = {arguments.victim: arguments.victim, arguments.neighbour: arguments.neighbour}
    for line in lines:
        words = line.split()
        if len(words) == 2 and words[0].startswith("*") and words[1] in tokens:
            tokens[words[1]] = words[0]
        if line.startswith("*D_NET"):
            break
    victim = tokens[arguments.victim]
    neighbour = tokens[arguments.neighbour]

    # first pass: the victim's ground capacitors and a node of each net
    ground = 0.0
    nodes = {}
    net = None
    section = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "*D_NET":
            net = words[1]
            section = None
        elif words[0] in ("*CONN", "*CAP", "*RES", "*END"):
            section = words[0]
        elif section == "*CAP" and net in (victim, neighbour):
            nodes.setdefault(net, words[1])
            if net == victim and len(words) == 3:
                ground += float(words[2])
    if victim not in nodes or neighbour not in nodes:
        print(f"glitch_case: FAIL: {arguments.victim} or {arguments.neighbour} has no capacitor in {arguments.spef}")
        sys.exit(1)
    if ground <= 0.0:
        print(f"glitch_case: FAIL: {arguments.victim} has no ground capacitance to move")
        sys.exit(1)

    # Second pass: drop the victim's ground capacitors, couple their sum to
    # the neighbour under both nets, and add it to the neighbour's total.
    written = []
    net = None
    section = None
    for line in lines:
        words = line.split()
        if words and words[0] == "*D_NET":
            net = words[1]
            section = None
            if net == neighbour:
                line = f"*D_NET {net} {float(words[2]) + ground:.6g}\n"
        elif words and words[0] in ("*CONN", "*CAP", "*RES", "*END"):
            if section == "*CAP" and net == victim:
                written.append(f"900001 {nodes[victim]} {nodes[neighbour]} {ground:.6g}\n")
            if section == "*CAP" and net == neighbour:
                written.append(f"900002 {nodes[neighbour]} {nodes[victim]} {ground:.6g}\n")
            section = words[0]
        elif section == "*CAP" and net == victim and len(words) == 3:
            continue
        written.append(line)
    with open(arguments.out, "w") as handle:
        handle.writelines(written)
    print(f"glitch_case: {arguments.victim}: {ground:.6g} of ground, in the SPEF's unit, moved into coupling "
          f"to {arguments.neighbour} in {arguments.out}")


def ground_couplings(arguments, lines):
    """Each net lists its own side of a coupling, so grounding that side at
    the net's node keeps every net's total."""
    keep = None
    if arguments.keep:
        keep = arguments.keep
        for line in lines:
            words = line.split()
            if len(words) == 2 and words[0].startswith("*") and words[1].replace("\\", "") == arguments.keep:
                keep = words[0]
            if line.startswith("*D_NET"):
                break
    written = []
    net = None
    section = None
    grounded = 0
    kept = 0
    for line in lines:
        words = line.split()
        if words and words[0] == "*D_NET":
            net = words[1]
            section = None
        elif words and words[0] in ("*CONN", "*CAP", "*RES", "*INDUC", "*END"):
            section = words[0]
        elif section == "*CAP" and len(words) == 4:
            ends = [node.rsplit(":", 1)[0] for node in words[1:3]]
            if keep is not None and keep in ends:
                kept += 1
            else:
                own = words[2] if ends[1] == net and ends[0] != net else words[1]
                line = f"{words[0]} {own} {words[3]}\n"
                grounded += 1
        written.append(line)
    if grounded == 0:
        print(f"glitch_case: FAIL: {arguments.spef} has no coupling capacitor to ground")
        sys.exit(1)
    with open(arguments.out, "w") as handle:
        handle.writelines(written)
    print(f"glitch_case: {grounded} coupling capacitors turned into ground capacitance in {arguments.out}"
          + (f", {kept} of {arguments.keep} kept" if keep is not None else ""))


if __name__ == "__main__":
    main()
