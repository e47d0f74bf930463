#!/usr/bin/env python3
# Changed cones between two synthesized netlists

import argparse
import fnmatch
import gzip
import hashlib
import random
import re
import sys

SEQUENTIAL = re.compile(r"(DFF|SDF|DHL|DLL|ICG|fakeram|cau_part)")
BUFFER = re.compile(r"^BUFx")
CELL_FUNCTION = re.compile(r"^([A-Za-z]+[0-9]*?)(x[0-9p]+f?)?_ASAP7_75t_[A-Z]+$")


def say(text):
    print(f"eco_cones: {text}", flush=True)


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


def cone(netlist, net, seen=None):
    """Gates between a net and the registers and ports that it reads."""
    seen = set() if seen is None else seen
    stack = [net]
    while stack:
        current = stack.pop()
        driver = netlist.drivers.get(current)
        if driver is None or driver[0] == "<port>" or driver[0] in seen:
            continue
        cell = netlist.instances[driver[0]][0]
        if SEQUENTIAL.search(cell):
            continue
        seen.add(driver[0])
        stack.extend(input_net for _, input_net in netlist.inputs(driver[0]))
    return seen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist the layout was built from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--out", required=True, help="table of the changed endpoints")
    parser.add_argument("--rename", action="append", default=[],
                        help="OLD=NEW: an instance of the old netlist that is the new one's register NEW")
    parser.add_argument("--constant", action="append", default=[],
                        help="PORT=0 or PORT=1: an input port held in both netlists, such as scan_en")
    parser.add_argument("--ignore", action="append", default=[],
                        help="endpoint pattern left out, such as scan inputs that the layout stitches")
    parser.add_argument("--expect-same", action="store_true",
                        help="fail if any endpoint of both netlists differs, as when checking a patched layout")
    args = parser.parse_args()

    directions = read_directions(args.lib)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)
    for pair in args.rename:
        before, after = pair.split("=", 1)
        if before not in old.instances:
            fail(f"no instance {before} to rename")
        old.instances[after] = old.instances.pop(before)
        for net, driver in old.drivers.items():
            if driver[0] == before:
                old.drivers[net] = (after, driver[1])
    for pair in args.constant:
        port, value = pair.split("=", 1)
        for netlist in (old, new):
            if netlist.drivers.get(port, ("", ""))[0] != "<port>":
                fail(f"{port} is no input port of {netlist.path}")
            netlist.values[port] = MASK if value == "1" else 0
    say(f"read {len(old.instances)} cells from {args.old} and {len(new.instances)} from {args.new}")

    # compare each endpoint by its values over random register and port values
    old_ends = endpoints(old)
    new_ends = endpoints(new)
    rows = []
    for end in sorted(set(old_ends) | set(new_ends)):
        if any(fnmatch.fnmatchcase(end, pattern) for pattern in args.ignore):
            continue
        if end not in old_ends:
            rows.append((end, "new", len(cone(new, new_ends[end])), 0))
        elif end not in new_ends:
            rows.append((end, "removed", 0, len(cone(old, old_ends[end]))))
        elif old.signature(old_ends[end]) != new.signature(new_ends[end]):
            rows.append((end, "changed", len(cone(new, new_ends[end])), len(cone(old, old_ends[end]))))
    say(f"{len(old_ends)} endpoints in the old netlist, {len(new_ends)} in the new, {len(rows)} differ")
    with open(args.out, "w") as handle:
        handle.write(f"# Generated by flow/cau_top/eco_cones.py from {args.old} and {args.new}\n")
        handle.write("endpoint\tstatus\tnew_cone_cells\told_cone_cells\n")
        for end, status, new_cells, old_cells in rows:
            handle.write(f"{end}\t{status}\t{new_cells}\t{old_cells}\n")
            say(f"{status} {end}: cone of {new_cells} cells, was {old_cells}")
    if args.expect_same:
        changed = [row for row in rows if row[1] == "changed"]
        missing = [row for row in rows if row[1] == "new"]
        if changed or missing:
            fail(f"{len(changed)} endpoints differ and {len(missing)} of the new netlist are missing")
        say("every endpoint of the new netlist has the same logic in the old one")
    elif not rows:
        fail("no endpoint differs, so the netlists carry no change")


if __name__ == "__main__":
    main()
