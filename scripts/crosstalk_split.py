#!/usr/bin/env python3
# Coupling split of an extracted SPEF by net class

import argparse
import re
import sys

UNITS_PF = {"FF": 1e-3, "PF": 1.0, "NF": 1e3, "UF": 1e6}


def say(text):
    print(f"crosstalk_split: {text}", flush=True)


def fail(text):
    say(f"FAIL: {text}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_clock_nets(path, scope):
    # Lines are SCOPE NET [CLOCKS LEVEL], with partition nets named by the
    # partition's own netlist.
    nets = set()
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 2 or fields[0] not in ("top", "part"):
                fail(f"{path}:{number}: unparsed line: {line.strip()}")
            if fields[0] == scope:
                nets.add(plain(fields[1]))
    return nets


class Rewriter:
    def __init__(self, arguments, clock_nets):
        self.arguments = arguments
        self.clock_nets = clock_nets
        self.factors = {
            "clock": (arguments.clock_late, arguments.clock_early),
            "data": (arguments.data_late, arguments.data_early),
        }
        self.names = {}
        self.unit = None
        self.coupling = {"clock": 0.0, "data": 0.0}
        self.ground = 0.0
        self.written = [0.0, 0.0]
        self.entries = 0
        self.nets = 0
        self.found_clock = set()
        self.clock_table = {}

    def net_name(self, token):
        if token.startswith("*"):
            return self.names.get(token[1:], token)
        return token

    def on_net(self, node, net_token, pins):
        head, _, _ = node.rpartition(":")
        if head == net_token or (head and plain(self.net_name(head)) == plain(self.net_name(net_token))):
            return True
        return node in pins

    def write_net(self, block, outputs, number):
        words = block[0].split()
        net_token = words[1]
        net = plain(self.net_name(net_token))
        kind = "clock" if net in self.clock_nets else "data"
        if kind == "clock":
            self.found_clock.add(net)
        factors = self.factors[kind]
        self.nets += 1

        # pins of the net, from its connection section
        pins = set()
        section = None
        for line in block[1:]:
            key = line.split(" ", 1)[0].strip()
            if key in ("*CONN", "*CAP", "*RES", "*INDUC"):
                section = key
            elif section == "*CONN" and key in ("*P", "*I"):
                pins.add(line.split()[1])

        # Each coupling entry becomes a grounded capacitor on this net's own
        # node, as the timer does when it does not keep couplings.
        totals = [0.0, 0.0]
        texts = [[], []]
        ground = 0.0
        coupling = 0.0
        section = None
        for line in block[1:]:
            fields = line.split()
            if not fields:
                for side in (0, 1):
                    texts[side].append(line)
                continue
            key = fields[0]
            if key in ("*CONN", "*CAP", "*RES", "*INDUC", "*END"):
                section = key
            if section != "*CAP" or key == "*CAP":
                for side in (0, 1):
                    texts[side].append(line)
                continue
            if len(fields) == 3:
                value = float(fields[2])
                self.ground += value
                ground += value
                for side in (0, 1):
                    totals[side] += value
                    texts[side].append(line)
                continue
            if len(fields) != 4:
                fail(f"line near {number}: unparsed capacitor of {net}: {line.strip()}")
            self.entries += 1
            value = float(fields[3])
            if self.on_net(fields[1], net_token, pins):
                node = fields[1]
            elif self.on_net(fields[2], net_token, pins):
                node = fields[2]
            else:
                fail(f"line near {number}: neither node of the coupling {fields[1]} {fields[2]} is on {net}")
            self.coupling[kind] += value
            coupling += value
            for side in (0, 1):
                factor = factors[side]
                scaled = value * factor
                totals[side] += scaled
                text = fields[3] if factor == 1.0 else f"{scaled:.9g}"
                texts[side].append(f"{fields[0]} {node} {text}\n")
        if kind == "clock":
            self.clock_table[net] = (ground, coupling)
        for side in (0, 1):
            self.written[side] += totals[side]
            outputs[side].write(f"*D_NET {net_token} {totals[side]:.9g}\n")
            outputs[side].writelines(texts[side])

    def run(self):
        try:
            handle = open(self.arguments.spef)
        except OSError as error:
            fail(f"cannot read {self.arguments.spef}: {error.strerror}")
        outputs = [open(self.arguments.late, "w"), open(self.arguments.early, "w")]
        block = None
        in_map = False
        with handle:
            for number, line in enumerate(handle, 1):
                if block is not None:
                    block.append(line)
                    if line.startswith("*END"):
                        self.write_net(block, outputs, number)
                        block = None
                    continue
                if line.startswith("*D_NET"):
                    if self.unit is None:
                        fail(f"{self.arguments.spef}: no *C_UNIT before the first net")
                    block = [line]
                    continue
                if line.startswith("*C_UNIT"):
                    words = line.split()
                    if len(words) < 3 or words[2].upper() not in UNITS_PF:
                        fail(f"{self.arguments.spef}:{number}: capacitance unit {line.strip()}")
                    self.unit = float(words[1]) * UNITS_PF[words[2].upper()]
                elif line.startswith("*NAME_MAP"):
                    in_map = True
                elif line.startswith("*PORTS") or line.startswith("*POWER_NETS") or line.startswith("*GROUND_NETS"):
                    in_map = False
                elif in_map and line.startswith("*"):
                    words = line.split()
                    if len(words) == 2:
                        self.names[words[0][1:]] = words[1]
                for output in outputs:
                    output.write(line)
        if block is not None:
            fail(f"{self.arguments.spef}: the last net has no *END")
        for output in outputs:
            output.close()


def main():
    parser = argparse.ArgumentParser(description="write late and early copies of a SPEF with couplings grounded "
                                                 "and scaled by the class of their net")
    parser.add_argument("spef")
    parser.add_argument("--clock-nets", required=True, help="list of clock nets from the timer")
    parser.add_argument("--scope", choices=["top", "part"], required=True)
    parser.add_argument("--late", required=True)
    parser.add_argument("--early", required=True)
    parser.add_argument("--clock-late", type=float, required=True)
    parser.add_argument("--clock-early", type=float, required=True)
    parser.add_argument("--data-late", type=float, required=True)
    parser.add_argument("--data-early", type=float, required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("--clock-table", help="write each clock net's ground and coupling capacitance to this TSV file")
    arguments = parser.parse_args()

    clock_nets = read_clock_nets(arguments.clock_nets, arguments.scope)
    say(f"{arguments.label}: {arguments.spef}, {len(clock_nets)} {arguments.scope} clock nets listed, "
        f"clock x{arguments.clock_late:g} late x{arguments.clock_early:g} early, "
        f"data x{arguments.data_late:g} late x{arguments.data_early:g} early")
    rewriter = Rewriter(arguments, clock_nets)
    rewriter.run()

    # Every listed clock net must be in the SPEF, or its class would be lost.
    scale = rewriter.unit * 1e3
    missing = sorted(clock_nets - rewriter.found_clock)
    if missing:
        fail(f"{arguments.label}: {len(missing)} clock nets are not in the SPEF, first {missing[0]}")
    if rewriter.coupling["clock"] + rewriter.coupling["data"] <= 0.0:
        fail(f"{arguments.label}: no coupling capacitance between nets, so there is nothing to split")
    if clock_nets and rewriter.coupling["clock"] <= 0.0:
        fail(f"{arguments.label}: the clock nets carry no coupling")

    # The copies must hold the ground plus each class's coupling times its factor.
    for side, name in ((0, "late"), (1, "early")):
        wanted = rewriter.ground
        for kind in ("clock", "data"):
            wanted += rewriter.coupling[kind] * rewriter.factors[kind][side]
        if abs(rewriter.written[side] - wanted) > 1e-6 * max(wanted, 1e-12):
            fail(f"{arguments.label}: the {name} copy holds {rewriter.written[side] * scale:.3f} fF, "
                 f"wanted {wanted * scale:.3f} fF")
    if arguments.clock_table:
        with open(arguments.clock_table, "w") as handle:
            handle.write("net\tground_ff\tcoupling_ff\n")
            for net, (ground, coupling) in sorted(rewriter.clock_table.items()):
                handle.write(f"{net}\t{ground * scale:.4f}\t{coupling * scale:.4f}\n")
    print(f"FIGURE {arguments.label}_nets {rewriter.nets}")
    print(f"FIGURE {arguments.label}_clock_nets {len(rewriter.found_clock)}")
    print(f"FIGURE {arguments.label}_coupling_entries {rewriter.entries}")
    print(f"FIGURE {arguments.label}_ground_ff {rewriter.ground * scale:.3f}")
    print(f"FIGURE {arguments.label}_clock_coupling_ff {rewriter.coupling['clock'] * scale:.3f}")
    print(f"FIGURE {arguments.label}_data_coupling_ff {rewriter.coupling['data'] * scale:.3f}")
    print(f"FIGURE {arguments.label}_late_ff {rewriter.written[0] * scale:.3f}")
    print(f"FIGURE {arguments.label}_early_ff {rewriter.written[1] * scale:.3f}")
    say(f"PASS: {arguments.label}: {rewriter.nets} nets, {rewriter.entries} couplings grounded, "
        f"late {rewriter.written[0] * scale:.1f} fF and early {rewriter.written[1] * scale:.1f} fF")


if __name__ == "__main__":
    main()
