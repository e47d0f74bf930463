#!/usr/bin/env python3
# Coupling edits of an extracted SPEF

import argparse
import re
import sys

UNITS_FF = {"FF": 1.0, "PF": 1e3, "NF": 1e6, "UF": 1e9}


def say(text):
    print(f"crosstalk_windowed_spef: {text}", flush=True)


def fail(text):
    say(f"FAIL: {text}")
    sys.exit(1)


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def net_blocks(lines):
    """Name map, capacitance scale and the line span of each net's *CAP section."""
    names = {}
    tokens = {}
    scale = None
    blocks = {}
    net = None
    section = None
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        key = words[0]
        if key == "*C_UNIT":
            scale = float(words[1]) * UNITS_FF[words[2].upper()]
        elif key == "*NAME_MAP":
            section = "map"
        elif key == "*D_NET":
            net = words[1]
            name = names.get(net[1:], net) if net.startswith("*") else net
            tokens[name] = net
            blocks[name] = {"start": number, "cap": None, "end": None, "token": net, "pins": set()}
            section = None
        elif section == "*CONN" and key in ("*P", "*I") and len(words) > 1:
            blocks[tokens_name(names, net)]["pins"].add(words[1])
        elif key == "*CAP" and net is not None:
            blocks[tokens_name(names, net)]["cap"] = number
            section = "*CAP"
        elif key in ("*RES", "*CONN"):
            section = key
        elif key == "*END" and net is not None:
            blocks[tokens_name(names, net)]["end"] = number
            net = None
            section = None
        elif section == "map" and key.startswith("*") and len(words) == 2:
            names[key[1:]] = words[1]
    if scale is None:
        fail("no *C_UNIT")
    return names, tokens, scale, blocks


def tokens_name(names, token):
    return names.get(token[1:], token) if token.startswith("*") else token


def local_node(block, first, second):
    # The extraction does not always write the net's own node first, and a pin
    # node names its instance rather than the net.
    for node in (first, second):
        if node.split(":")[0] == block["token"] or node in block["pins"]:
            return node
    fail(f"neither {first} nor {second} is a node of {block['token']}")


def ground_couplings(lines, blocks):
    """Every coupling capacitor becomes a ground capacitor on its own net's node."""
    changed = 0
    for name, block in blocks.items():
        if block["cap"] is None:
            continue
        for number in range(block["cap"] + 1, len(lines)):
            words = lines[number].split()
            if not words or words[0].startswith("*"):
                break
            if len(words) == 4:
                lines[number] = f"{words[0]} {local_node(block, words[1], words[2])} {words[3]}"
                changed += 1
    return changed


def ground_entries(lines, block):
    entries = []
    for number in range(block["cap"] + 1, len(lines)):
        words = lines[number].split()
        if not words or words[0].startswith("*"):
            break
        if len(words) == 3 and float(words[2]) > 0.0:
            entries.append((number, words))
    return entries


def take_ground(lines, block, amount, label):
    """Take an amount of ground capacitance off a net, largest entries first."""
    entries = sorted(ground_entries(lines, block), key=lambda entry: -float(entry[1][2]))
    available = sum(float(words[2]) for _, words in entries)
    if available < amount:
        fail(f"{label} has {available:.6g} of ground capacitance, {amount:.6g} wanted")
    left = amount
    node = None
    for number, words in entries:
        value = float(words[2])
        part = min(value, left)
        lines[number] = f"{words[0]} {words[1]} {value - part:.6g}"
        left -= part
        if node is None:
            node = words[1]
        if left <= 0.0:
            break
    return node


def add_coupling(lines, block, own_node, other_node, value):
    last = block["cap"] + 1
    while last < len(lines) and lines[last].split() and not lines[last].split()[0].startswith("*"):
        last += 1
    numbers = [int(lines[number].split()[0]) for number in range(block["cap"] + 1, last)]
    lines.insert(last, f"{max(numbers, default=0) + 1} {own_node} {other_node} {value:.6g}")


def main():
    parser = argparse.ArgumentParser(description="coupling edits of an extracted SPEF")
    parser.add_argument("spef")
    parser.add_argument("output")
    parser.add_argument("--ground", action="store_true", help="turn every coupling capacitor into ground")
    parser.add_argument("--victim", help="net that gains a coupling capacitor")
    parser.add_argument("--aggressor", help="net on the other side of it")
    parser.add_argument("--coupling-ff", type=float, help="the capacitor, taken from both nets' ground")
    arguments = parser.parse_args()

    lines = read_lines(arguments.spef)
    names, tokens, scale, blocks = net_blocks(lines)
    if arguments.ground:
        changed = ground_couplings(lines, blocks)
        if changed == 0:
            fail(f"{arguments.spef} holds no coupling capacitor")
        say(f"{changed} coupling entries grounded on their own nets")
    elif arguments.victim and arguments.aggressor and arguments.coupling_ff:
        for net in (arguments.victim, arguments.aggressor):
            if net not in blocks or blocks[net]["cap"] is None:
                fail(f"{net} is not a net of {arguments.spef}")
        value = arguments.coupling_ff / scale
        victim = blocks[arguments.victim]
        aggressor = blocks[arguments.aggressor]
        victim_node = take_ground(lines, victim, value, arguments.victim)
        aggressor_node = take_ground(lines, aggressor, value, arguments.aggressor)

        # the later block first, so that the earlier one's line numbers hold
        edits = [(victim, victim_node, aggressor_node), (aggressor, aggressor_node, victim_node)]
        for block, own, other in sorted(edits, key=lambda edit: -edit[0]["cap"]):
            add_coupling(lines, block, own, other, value)
        say(f"{arguments.coupling_ff:.3f} fF of ground moved into a coupling between {arguments.victim} "
            f"({victim_node}) and {arguments.aggressor} ({aggressor_node}), totals unchanged")
    else:
        fail("give --ground, or --victim, --aggressor and --coupling-ff")

    try:
        with open(arguments.output, "w") as handle:
            handle.write("\n".join(lines))
    except OSError as error:
        fail(f"cannot write {arguments.output}: {error.strerror}")
    say(f"wrote {arguments.output}")


if __name__ == "__main__":
    main()
