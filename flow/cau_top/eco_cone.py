#!/usr/bin/env python3
# Functional ECO patch from two synthesized netlists

import argparse
import gzip
import hashlib
import random
import re
import sys

SEQUENTIAL = re.compile(r"(DFF|SDF|DHL|DLL|ICG|fakeram|cau_part)")
BUFFER = re.compile(r"^BUFx")
CELL_FUNCTION = re.compile(r"^([A-Za-z]+[0-9]*?)(x[0-9p]+f?)?_ASAP7_75t_[A-Z]+$")


def say(text):
    print(f"eco_cone: {text}", flush=True)


def fail(text):
    say(f"FAIL: {text}")
    sys.exit(1)


def read_directions(paths):
    """Direction of every pin of every cell in the Liberty files."""
    directions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and cell and pin:
                    directions[cell].setdefault(pin, match.group(1))
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    FUNCTIONS.setdefault(cell, {})[pin] = compile_function(match.group(1))
    return directions


FUNCTIONS = {}
PATTERNS = 4096
MASK = (1 << PATTERNS) - 1


def compile_function(text):
    """A Liberty function as Python over bit vectors of PATTERNS random inputs."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()&|]", text)
    words = []
    for token in tokens:
        if token == "!":
            words.append("~")
        elif token in ("*", "&"):
            words.append("&")
        elif token in ("+", "|"):
            words.append("|")
        elif token in ("^", "(", ")"):
            words.append(token)
        elif token == "0":
            words.append("0")
        elif token == "1":
            words.append("MASK")
        else:
            words.append(f"v[{token!r}]")
    return compile(" ".join(words), text, "eval")


def split_bits(text):
    """Bits of a connection, most significant first."""
    text = text.strip()
    if text.startswith("{"):
        return [bit.strip() for bit in text[1:-1].split(",") if bit.strip()]
    return [text] if text else []


def read_netlist(path, directions):
    """Instances, ports and the driver of every net of a flat netlist."""
    text = open(path).read()
    module = re.search(r"module\s+\w+\s*\((.*?)\);(.*)endmodule", text, re.S)
    if not module:
        fail(f"no module in {path}")
    body = module.group(2)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(v) for v in width[1:-1].split(":"))
                for index in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{index}]"] = direction
            else:
                ports[name] = direction

    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
    for cell, name, connections in pattern.findall(body):
        if cell in ("input", "output", "wire", "module", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:\{[^}]*\})|[^()]*)\)", connections):
            bits = split_bits(net)
            if len(bits) == 1 and not net.strip().startswith("{"):
                pins[pin] = bits[0]
            else:
                width = len(bits)
                for position, bit in enumerate(bits):
                    pins[f"{pin}[{width - 1 - position}]"] = bit
        instances[name.lstrip("\\")] = (cell, pins)

    drivers = {}
    for name, (cell, pins) in instances.items():
        if cell not in directions:
            fail(f"{path}: no Liberty cell {cell} for {name}")
        for pin, net in pins.items():
            base = pin.split("[")[0]
            direction = directions[cell].get(pin, directions[cell].get(base))
            if direction is None:
                fail(f"{path}: {cell} has no pin {pin}")
            if direction == "output":
                drivers[net] = (name, pin)
    for port, direction in ports.items():
        if direction == "input":
            drivers[port] = ("<port>", port)
    return instances, ports, drivers


def function(cell):
    match = CELL_FUNCTION.match(cell)
    return match.group(1) if match else cell


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.instances, self.ports, self.drivers = read_netlist(path, directions)
        self.directions = directions
        self.memo = {}
        self.by_digest = {}
        self.values = {}
        self.by_value = {}

    def inputs(self, name):
        cell, pins = self.instances[name]
        result = []
        for pin, net in sorted(pins.items()):
            base = pin.split("[")[0]
            if self.directions[cell].get(pin, self.directions[cell].get(base)) == "input":
                result.append((pin, net))
        return result

    def digest(self, net):
        """Structural digest of the logic that drives a net, down to registers and ports."""
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None:
                key = ("undriven", current)
            elif driver[0] == "<port>":
                key = ("port", current)
            else:
                name, pin = driver
                cell = self.instances[name][0]
                if SEQUENTIAL.search(cell):
                    key = ("register", name, pin)
                else:
                    pending = [n for _, n in self.inputs(name) if n not in self.memo]
                    if pending:
                        stack.extend(pending)
                        continue
                    if BUFFER.match(cell):
                        key = ("same", self.memo[self.inputs(name)[0][1]])
                    else:
                        key = ("gate", function(cell), pin,
                               tuple((p, self.memo[n]) for p, n in self.inputs(name)))
            if key[0] == "same":
                value = key[1]
            else:
                value = hashlib.sha1(repr(key).encode()).hexdigest()
            self.memo[current] = value
            self.by_digest.setdefault(value, current)
            stack.pop()
        return self.memo[net]

    def signature(self, net):
        """Values of a net over PATTERNS random values of the registers and ports."""
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.drivers.get(current)
            leaf = None
            if driver is None:
                leaf = ("undriven", current)
            elif driver[0] == "<port>":
                leaf = ("port", current)
            else:
                name, pin = driver
                cell = self.instances[name][0]
                if SEQUENTIAL.search(cell) or pin not in FUNCTIONS.get(cell, {}):
                    leaf = ("register", name, pin)
            if leaf is not None:
                seed = int(hashlib.sha256(repr(leaf).encode()).hexdigest(), 16)
                value = random.Random(seed).getrandbits(PATTERNS)
            else:
                inputs = self.inputs(name)
                pending = [n for _, n in inputs if n not in self.values]
                if pending:
                    stack.extend(pending)
                    continue
                values = {p: self.values[n] for p, n in inputs}
                value = eval(FUNCTIONS[cell][pin], {"MASK": MASK}, {"v": values}) & MASK
            self.values[current] = value
            stack.pop()
        return self.values[net]

    def index(self):
        for net in list(self.drivers):
            self.digest(net)
            value = self.signature(net)
            if value not in (0, MASK):
                self.by_value.setdefault(value, net)


def endpoints(netlist):
    """Every register or macro input pin and every output port, with its net."""
    result = {}
    for name, (cell, pins) in netlist.instances.items():
        if SEQUENTIAL.search(cell):
            for pin, net in netlist.inputs(name):
                result[f"{name}/{pin}"] = net
    for port, direction in netlist.ports.items():
        if direction == "output":
            result[port] = port
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist the layout was built from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--out", required=True, help="Tcl patch for the layout")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--endpoint", action="append", required=True,
                        help="register pin or output port that the RTL change reaches")
    args = parser.parse_args()

    directions = read_directions(args.lib)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)
    say(f"read {len(old.instances)} cells from {args.old} and {len(new.instances)} from {args.new}")
    old.index()
    new.index()

    old_ends = endpoints(old)
    new_ends = endpoints(new)
    if set(old_ends) != set(new_ends):
        for end in sorted(set(old_ends) ^ set(new_ends)):
            say(f"endpoint {end} is in one netlist only")
        fail("the two netlists have different registers, macros or ports; this script carries logic changes only")

    # Synthesis restructures cones that the RTL change does not reach, so
    # only the named endpoints are carried. The sign-off's equivalence check
    # proves the patched layout against the new netlist at every endpoint.
    differing = [end for end in sorted(old_ends) if old.digest(old_ends[end]) != new.digest(new_ends[end])]
    say(f"{len(old_ends)} endpoints compared, {len(differing)} built differently")
    changed = []
    for end in args.endpoint:
        if end not in new_ends:
            fail(f"no endpoint {end}")
        if end not in differing:
            fail(f"endpoint {end} is built alike in both netlists, so there is nothing to carry")
        changed.append(end)

    # Copy the new logic down to nets that the old netlist already has. A net
    # of the old netlist is named by its driver, which keeps its name in the
    # layout, or by the port that drives it.
    lines = [f"# Generated by flow/cau_top/eco_cone.py from {args.old} and {args.new}. Do not edit."]
    copied = {}

    preferred = {}
    matched = []

    def named(old_net):
        driver = old.drivers[old_net]
        if driver[0] == "<port>":
            return f"{{port {old_net}}}"
        return f"{{out {{{driver[0]}}} {driver[1]}}}"

    # A net is found in the old netlist by its structure, or else by its
    # values over the random patterns where those are not constant.
    def source(net):
        value = new.digest(net)
        if value in preferred:
            return preferred[value]
        if value in old.by_digest:
            return named(old.by_digest[value])
        values = new.signature(net)
        if values not in (0, MASK):
            if ("values", values) in preferred:
                matched.append(net)
                return preferred[("values", values)]
            if values in old.by_value:
                matched.append(net)
                return named(old.by_value[values])
        driver = new.drivers.get(net)
        if driver is None or driver[0] == "<port>":
            fail(f"new net {net} has no counterpart and no gate to copy")
        name, pin = driver
        cell = new.instances[name][0]
        if SEQUENTIAL.search(cell):
            fail(f"new register {name} has no counterpart; this script adds no registers")
        if name not in copied:
            copy = f"{args.prefix}{len(copied)}"
            copied[name] = copy
            connections = [(input_pin, source(input_net)) for input_pin, input_net in new.inputs(name)]
            lines.append(f"eco_cell {copy} {cell}")
            for input_pin, input_source in connections:
                lines.append(f"eco_connect {copy} {input_pin} {input_source}")
        return f"{{new {copied[name]} {pin}}}"

    # Look first among the nets of the old cone. Each is named by its driver,
    # never by a pin that it reaches, because the layout swaps like pins.
    def old_cone(net, depth):
        driver = old.drivers.get(net)
        if depth == 0 or driver is None or driver[0] == "<port>":
            return
        name = driver[0]
        if SEQUENTIAL.search(old.instances[name][0]):
            return
        for input_pin, input_net in old.inputs(name):
            preferred.setdefault(old.digest(input_net), named(input_net))
            preferred.setdefault(("values", old.signature(input_net)), named(input_net))
            old_cone(input_net, depth - 1)

    for end in changed:
        preferred.clear()
        old_cone(old_ends[end], 3)
        net = new_ends[end]
        value = source(net)
        if "/" in end:
            instance, pin = end.rsplit("/", 1)
            lines.append(f"eco_drive_pin {{{instance}}} {pin} {value}")
        else:
            lines.append(f"eco_drive_port {end} {value}")
        say(f"changed {end}: new source {value}")

    say(f"{len(matched)} nets matched by their values alone, left to the equivalence proof: " + ", ".join(matched))
    say(f"{len(copied)} cells to copy: " + ", ".join(f"{copy} ({new.instances[name][0]})" for name, copy in copied.items()))
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    say(f"wrote {args.out}")


if __name__ == "__main__":
    main()
