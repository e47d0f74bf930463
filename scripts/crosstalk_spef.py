#!/usr/bin/env python3
# Coupling capacitance of an extracted SPEF

import argparse
import collections
import re
import sys

UNITS_FF = {"FF": 1.0, "PF": 1e3, "NF": 1e6, "UF": 1e9}

# the cost and aggregated buses at the top, by their registers and pins
BUS_REGISTERS = [
    ("cost", re.compile(r"^u_spine\.g_(input|spine|out)\[\d+\]\.\w+_cost_slice\[\d+\]")),
    ("agg", re.compile(r"^u_gather\.g_slice\[\d+\]\.(first_cost|second_cost|agg_data)_slice\[\d+\]")),
]
BUS_PORTS = [("cost", re.compile(r"^cost_data\[\d+\]$")), ("agg", re.compile(r"^agg_data\[\d+\]$"))]
BUS_PART_PINS = [("cost", re.compile(r"^in_cost\[\d+\]$")), ("agg", re.compile(r"^out_cost\[\d+\]$"))]
BUS_REGISTER_PINS = {"D", "Q", "QN"}
REPEATER = re.compile(r"^(BUF|INV|HB|CKINV)")


def say(text):
    print(f"crosstalk_spef: {text}", flush=True)


def fail(text):
    say(f"FAIL: {text}")
    sys.exit(1)


class Spef:
    def __init__(self, path):
        self.path = path
        self.scale = None
        self.names = {}
        self.total = {}
        self.ground = collections.Counter()
        self.coupling = collections.Counter()
        self.pairs = collections.Counter()
        self.pending = []
        self.pin_net = {}
        self.coupling_entries = 0
        self.zero_entries = 0
        self.pins = collections.defaultdict(list)
        self.cells = {}
        self.read()

    def name(self, token):
        if token.startswith("*"):
            if token[1:] not in self.names:
                fail(f"{self.path}: {token} is not in the name map")
            return self.names[token[1:]]
        return token

    def node_net(self, node):
        # A node is NET:INDEX, INSTANCE:PIN or a port, and the last two are
        # found through the connections.
        head, _, tail = node.rpartition(":")
        if not head:
            return node if node in self.total else self.pin_net.get(("port", self.name(node)))
        if (self.name(head), tail) in self.pin_net:
            return self.pin_net[(self.name(head), tail)]
        return self.name(head)

    def read(self):
        section = None
        net = None
        try:
            handle = open(self.path)
        except OSError as error:
            fail(f"cannot read {self.path}: {error.strerror}")
        with handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words or words[0].startswith("//"):
                    continue
                key = words[0]
                if key == "*C_UNIT":
                    unit = words[2].upper() if len(words) > 2 else ""
                    if unit not in UNITS_FF:
                        fail(f"{self.path}:{number}: capacitance unit {' '.join(words[1:])}")
                    self.scale = float(words[1]) * UNITS_FF[unit]
                elif key == "*NAME_MAP":
                    section = "map"
                elif key == "*D_NET":
                    if self.scale is None:
                        fail(f"{self.path}: no *C_UNIT before the first net")
                    net = self.name(words[1])
                    self.total[net] = float(words[2]) * self.scale
                    section = None
                elif key in ("*CONN", "*CAP", "*RES"):
                    section = key
                elif key == "*END":
                    section = None
                    net = None
                elif section == "map" and key.startswith("*") and len(words) == 2:
                    self.names[key[1:]] = words[1]
                elif section == "*CONN" and key in ("*P", "*I"):
                    self.connection(net, words, number)
                elif section == "*CAP":
                    self.capacitor(net, words, number)
        if not self.total:
            fail(f"{self.path}: no *D_NET found")
        for net, node, other_node, value in self.pending:
            other = self.node_net(other_node)
            if other == net:
                other = self.node_net(node)
            if other not in self.total:
                fail(f"{self.path}: the coupling of {net} to {other_node} names no net")
            self.pairs[(net, other)] += value

    def connection(self, net, words, number):
        if len(words) < 3 or words[2] not in ("I", "O", "B"):
            fail(f"{self.path}:{number}: unparsed connection: {' '.join(words)}")
        if words[0] == "*P":
            self.pins[net].append(("port", self.name(words[1]), words[2]))
            self.pin_net[("port", self.name(words[1]))] = net
            return
        instance, _, pin = words[1].rpartition(":")
        instance = self.name(instance)
        self.pins[net].append((instance, pin, words[2]))
        self.pin_net[(instance, pin)] = net
        if "*D" in words:
            self.cells[instance] = words[words.index("*D") + 1]

    def capacitor(self, net, words, number):
        try:
            value = float(words[-1]) * self.scale
        except ValueError:
            fail(f"{self.path}:{number}: unparsed capacitor: {' '.join(words)}")
        if len(words) == 3:
            self.ground[net] += value
        elif len(words) == 4:
            self.coupling_entries += 1
            if value == 0.0:
                self.zero_entries += 1
                return
            self.coupling[net] += value
            self.pending.append((net, words[1], words[2], value))
        else:
            fail(f"{self.path}:{number}: unparsed capacitor: {' '.join(words)}")

    def one_sided(self):
        # A coupling that only one of its nets lists is grounded on that net
        # alone, so its factor would reach only one side.
        return sum(1 for (net, other) in self.pairs if (other, net) not in self.pairs)


def bus_nets(spef):
    """Nets of the cost and agg buses, repeaters followed both ways."""
    owner = {}
    instance_pins = collections.defaultdict(list)
    for net, pins in spef.pins.items():
        for instance, pin, direction in pins:
            if instance != "port":
                instance_pins[instance].append((pin, direction, net))
    for net, pins in spef.pins.items():
        for instance, pin, direction in pins:
            if instance == "port":
                groups = [group for group, pattern in BUS_PORTS if pattern.match(pin)]
            elif re.match(r"^u_part\d+$", instance):
                groups = [group for group, pattern in BUS_PART_PINS if pattern.match(pin)]
            elif pin in BUS_REGISTER_PINS:
                groups = [group for group, pattern in BUS_REGISTERS if pattern.match(instance)]
            else:
                groups = []
            if groups and net not in owner:
                owner[net] = groups[0]

    # follow the repeater chains from the seeds
    waiting = list(owner)
    while waiting:
        net = waiting.pop()
        for instance, pin, direction in spef.pins[net]:
            if instance == "port" or not REPEATER.match(spef.cells.get(instance, "")):
                continue
            for _, other_direction, other in instance_pins[instance]:
                if other != net and other_direction != direction and other not in owner:
                    owner[other] = owner[net]
                    waiting.append(other)
    return owner


def main():
    parser = argparse.ArgumentParser(description="coupling capacitance of an extracted SPEF")
    parser.add_argument("spef")
    parser.add_argument("--label", required=True)
    parser.add_argument("--bus", help="write the top's bus nets with their coupling share to this TSV file")
    parser.add_argument("--nets", help="write every coupled net with its coupling share to this TSV file")
    parser.add_argument("--count", type=int, default=20)
    arguments = parser.parse_args()

    spef = Spef(arguments.spef)
    label = arguments.label
    nets = len(spef.total)
    coupled = sum(1 for net in spef.total if spef.coupling[net] > 0)
    ground = sum(spef.ground.values())
    coupling = sum(spef.coupling.values())
    total = sum(spef.total.values())
    say(f"{label}: {arguments.spef}, {nets} nets, {spef.coupling_entries} coupling entries, "
        f"{spef.zero_entries} of them 0 fF")

    # The net totals must be the sum of their ground and coupling parts, or
    # the split below would not describe what the timer reads.
    if abs(ground + coupling - total) > 1e-3 * max(total, 1e-9):
        fail(f"{label}: ground {ground:.1f} fF and coupling {coupling:.1f} fF do not add up to the nets' "
             f"total {total:.1f} fF")
    if coupling <= 0.0:
        fail(f"{label}: no coupling capacitance between nets, so the crosstalk estimate cannot be made; "
             f"extract again with coupling capacitors")
    one_sided = spef.one_sided()
    if one_sided:
        fail(f"{label}: {one_sided} coupling pairs are listed under one of their nets only")
    print(f"FIGURE {label}_nets {nets}")
    print(f"FIGURE {label}_coupled_nets {coupled}")
    print(f"FIGURE {label}_ground_ff {ground:.1f}")
    print(f"FIGURE {label}_coupling_ff {coupling:.1f}")
    print(f"FIGURE {label}_coupling_share_pct {100.0 * coupling / total:.1f}")
    say(f"{label}: {coupled} of {nets} nets coupled, {coupling:.1f} of {total:.1f} fF "
        f"({100.0 * coupling / total:.1f}%) between nets")

    if arguments.nets:
        with open(arguments.nets, "w") as handle:
            handle.write("net\ttotal_ff\tcoupling_ff\tshare_pct\n")
            for net in sorted(spef.total):
                if spef.coupling[net] > 0 and spef.total[net] > 0:
                    share = 100.0 * spef.coupling[net] / spef.total[net]
                    handle.write(f"{net}\t{spef.total[net]:.3f}\t{spef.coupling[net]:.3f}\t{share:.1f}\n")

    if not arguments.bus:
        say(f"PASS: {label}")
        return
    owner = bus_nets(spef)
    counts = collections.Counter(owner.values())
    if counts["cost"] == 0 or counts["agg"] == 0:
        fail(f"{label}: found {counts['cost']} cost and {counts['agg']} agg bus nets")
    rows = []
    for net, group in owner.items():
        if net not in spef.total or spef.total[net] <= 0.0:
            continue
        share = spef.coupling[net] / spef.total[net]
        rows.append((share, net, group))
    rows.sort(key=lambda row: (-row[0], row[1]))
    with open(arguments.bus, "w") as handle:
        handle.write("net\tbus\ttotal_ff\tcoupling_ff\tshare_pct\n")
        for share, net, group in rows:
            handle.write(f"{net}\t{group}\t{spef.total[net]:.3f}\t{spef.coupling[net]:.3f}\t{100.0 * share:.1f}\n")
    bus_total = sum(spef.total[net] for _, net, _ in rows)
    bus_coupling = sum(spef.coupling[net] for _, net, _ in rows)
    print(f"FIGURE {label}_bus_nets {len(rows)}")
    print(f"FIGURE {label}_bus_coupling_share_pct {100.0 * bus_coupling / bus_total:.1f}")
    say(f"{label}: {counts['cost']} cost and {counts['agg']} agg bus nets, "
        f"{100.0 * bus_coupling / bus_total:.1f}% of their capacitance between nets")
    for share, net, group in rows[:arguments.count]:
        print(f"BUSNET {net} {group} {spef.total[net]:.3f} {spef.coupling[net]:.3f} {100.0 * share:.1f}")

    # Short stubs lead the list by share, so the nets with the most coupling
    # are given as well.
    rows.sort(key=lambda row: (-spef.coupling[row[1]], row[1]))
    for share, net, group in rows[:arguments.count]:
        print(f"BUSCAP {net} {group} {spef.total[net]:.3f} {spef.coupling[net]:.3f} {100.0 * share:.1f}")
    say(f"PASS: {label}")


if __name__ == "__main__":
    main()
