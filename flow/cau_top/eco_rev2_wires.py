#!/usr/bin/env python3
# Wiring of the metal-only ECO: prune, plan and splice

import argparse
import re
import sys
from collections import defaultdict

VIA_LAYERS = re.compile(r"^VIA(\d)(\d)")
WIDTH = {"M1": 18, "M2": 18, "M3": 18, "M4": 24}
ANCHOR_LAYERS = ("M2", "M3")
ANCHOR_LENGTH = 72
LOW_LAYERS = ("M1", "M2", "M3", "M4")


def say(text):
    print(f"eco_rev2_wires: {text}", flush=True)


def fail(text):
    say(f"FAIL: {text}")
    sys.exit(1)


def read_def_nets(path):
    """Lines of the DEF, and the first and last line of each regular net."""
    lines = open(path).read().split("\n")
    nets = {}
    start = lines.index(next(line for line in lines if line.startswith("NETS ")))
    end = lines.index("END NETS", start)
    index = start + 1
    while index < end:
        match = re.match(r"\s*-\s+(\S+)", lines[index])
        if not match:
            fail(f"{path}:{index + 1}: cannot read '{lines[index][:80]}'")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        nets[match.group(1).replace("\\", "")] = (first, index)
        index += 1
    return lines, nets, (start, end)


def split_net(lines, first, last):
    """Header text of a net and its routing statements, one per ROUTED or NEW."""
    text = " ".join(line.strip() for line in lines[first:last + 1])
    text = text.rstrip()[:-1].rstrip()
    head, _, routing = text.partition("+ ROUTED ")
    statements = [s.strip() for s in re.split(r"\bNEW\b", routing)] if routing else []
    tail = ""
    if statements:
        # properties after the wiring, such as + USE, stay with the header
        match = re.search(r"\s(\+ \w+.*)$", statements[-1])
        if match:
            tail = match.group(1)
            statements[-1] = statements[-1][:match.start()].strip()
    return head.strip(), statements, tail


def parse_statement(text):
    """One routing statement as (kind, layer, points, extra)."""
    words = text.replace("(", " ( ").replace(")", " ) ").split()
    layer = words[0]
    points = []
    extra = None
    index = 1
    previous = None
    while index < len(words):
        if words[index] == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            if len(values) not in (2, 3):
                fail(f"cannot read point in '{text}'")
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            ext = int(values[2]) if len(values) == 3 else None
            points.append((x, y, ext))
            previous = (x, y)
            index = close + 1
        elif words[index] == "RECT":
            close = words.index(")", index)
            extra = ("rect", tuple(int(v) for v in words[index + 2:close]))
            index = close + 1
        elif VIA_LAYERS.match(words[index]):
            extra = ("via", words[index])
            index += 1
        else:
            fail(f"unknown word {words[index]} in '{text}'")
    if extra and extra[0] == "via" and len(points) == 1:
        return ("via", layer, points, extra[1])
    if extra and extra[0] == "rect" and len(points) == 1:
        return ("rect", layer, points, extra[1])
    if extra is None and len(points) == 2:
        return ("wire", layer, points, None)
    fail(f"unexpected routing statement '{text}'")


def via_layers(name):
    match = VIA_LAYERS.match(name)
    return f"M{match.group(1)}", f"M{match.group(2)}"


def inside(x, y, box, margin=0):
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


def on_pin(layer, x, y, pin):
    return any(layer == shape_layer and inside(x, y, box) for shape_layer, box in pin)


def wire_box(layer, p, q):
    half = WIDTH.get(layer, 24) // 2
    return (min(p[0], q[0]) - half, min(p[1], q[1]) - half, max(p[0], q[0]) + half, max(p[1], q[1]) + half)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def read_touched(path):
    touched = defaultdict(lambda: {"pin": [], "lost": [], "gained": [], "port": []})
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["net", "change"]:
            fail(f"{path} is not a touched-net table")
        for line in handle:
            net, change, instance, pin, shapes = line.rstrip("\n").split("\t")
            boxes = []
            for shape in shapes.split(";") if shapes != "-" else []:
                layer, *values = shape.split()
                boxes.append((layer, tuple(int(v) for v in values)))
            touched[net][change].append((instance, pin, boxes))
    return touched


class Wiring:
    """The routed shapes of one net as a graph of points on layers."""

    def __init__(self, statements):
        self.pieces = []
        for text in statements:
            kind, layer, points, extra = parse_statement(text)
            self.pieces.append([kind, layer, points, extra, True])
        # split wires where another piece starts inside them
        nodes = set()
        for kind, layer, points, extra, _ in self.pieces:
            if kind == "via":
                low, high = via_layers(extra)
                nodes.add((low, points[0][0], points[0][1]))
                nodes.add((high, points[0][0], points[0][1]))
            else:
                for x, y, _ in points:
                    nodes.add((layer, x, y))
        split = []
        for piece in self.pieces:
            kind, layer, points, extra, _ = piece
            if kind != "wire":
                split.append(piece)
                continue
            (x1, y1, e1), (x2, y2, e2) = points
            cuts = sorted({(x, y) for (l, x, y) in nodes if l == layer and layer in LOW_LAYERS and (x, y) not in ((x1, y1), (x2, y2))
                           and min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2)
                           and (x1 == x2 == x or y1 == y2 == y)},
                          key=lambda p: abs(p[0] - x1) + abs(p[1] - y1))
            chain = [(x1, y1, e1)] + [(x, y, None) for x, y in cuts] + [(x2, y2, e2)]
            for a, b in zip(chain, chain[1:]):
                split.append(["wire", layer, [a, b], None, True])
        self.pieces = split

    def ends(self, piece):
        kind, layer, points, extra, _ = piece
        if kind == "via":
            low, high = via_layers(extra)
            return [(low, points[0][0], points[0][1]), (high, points[0][0], points[0][1])]
        if kind == "rect":
            return [(layer, points[0][0], points[0][1])]
        return [(layer, p[0], p[1]) for p in points]

    def prune(self, terminals):
        """Drop every piece on a branch that no terminal needs."""
        def is_terminal(node):
            layer, x, y = node
            return any(on_pin(layer, x, y, pin) for pin in terminals)

        changed = True
        while changed:
            changed = False
            degree = defaultdict(int)
            for piece in self.pieces:
                if piece[4] and piece[0] != "rect":
                    for node in self.ends(piece):
                        degree[node] += 1
            for piece in self.pieces:
                if not piece[4] or piece[0] == "rect":
                    continue
                if piece[0] == "wire" and any(
                        overlaps(wire_box(piece[1], piece[2][0], piece[2][1]), box)
                        for pin in terminals for layer, box in pin if layer == piece[1]):
                    continue
                for node in self.ends(piece):
                    if degree[node] == 1 and not is_terminal(node):
                        piece[4] = False
                        changed = True
                        break
        alive = set()
        for piece in self.pieces:
            if piece[4] and piece[0] != "rect":
                alive.update(self.ends(piece))
        for piece in self.pieces:
            if piece[0] == "rect" and piece[4] and self.ends(piece)[0] not in alive:
                piece[4] = False
        return sum(1 for piece in self.pieces if not piece[4])

    def connected(self, terminals):
        """Whether the kept pieces join every terminal that they reach into one tree."""
        parent = {}

        def find(node):
            while parent.setdefault(node, node) != node:
                parent[node] = parent[parent[node]]
                node = parent[node]
            return node

        for piece in self.pieces:
            if piece[4] and piece[0] != "rect":
                ends = self.ends(piece)
                for node in ends[1:]:
                    parent[find(node)] = find(ends[0])
        groups = set()
        for pin in terminals:
            hits = {find(n) for n in list(parent) if on_pin(n[0], n[1], n[2], pin)}
            if not hits:
                return False, "a pin that the wiring does not reach"
            groups.update(hits)
        return len(groups) <= 1, f"{len(groups)} separate pieces"

    def kept_boxes(self, layer):
        for piece in self.pieces:
            if piece[4] and piece[0] == "wire" and piece[1] == layer:
                yield wire_box(layer, piece[2][0], piece[2][1])

    def anchor(self, target):
        """A stretch of a kept M2 or M3 wire, two tracks long, nearest to the target point."""
        best = None
        for piece in self.pieces:
            if not (piece[4] and piece[0] == "wire" and piece[1] in ANCHOR_LAYERS):
                continue
            (x1, y1, _), (x2, y2, _) = piece[2]
            if abs(x2 - x1) + abs(y2 - y1) < ANCHOR_LENGTH:
                continue
            x = min(max(target[0], min(x1, x2)), max(x1, x2))
            y = min(max(target[1], min(y1, y2)), max(y1, y2))
            distance = abs(x - target[0]) + abs(y - target[1])
            if best is None or distance < best[0]:
                best = (distance, piece[1], (x1, y1), (x2, y2), (x, y))
        if best is None:
            return None
        distance, layer, p, q, (x, y) = best
        half = WIDTH[layer] // 2
        if p[1] == q[1]:
            low = min(max(x - ANCHOR_LENGTH // 2, min(p[0], q[0])), max(p[0], q[0]) - ANCHOR_LENGTH)
            return layer, (low, y - half, low + ANCHOR_LENGTH, y + half), distance
        low = min(max(y - ANCHOR_LENGTH // 2, min(p[1], q[1])), max(p[1], q[1]) - ANCHOR_LENGTH)
        return layer, (x - half, low, x + half, low + ANCHOR_LENGTH), distance

    def statements(self):
        result = []
        for kind, layer, points, extra, keep in self.pieces:
            if not keep:
                continue
            if kind == "via":
                result.append(f"{layer} ( {points[0][0]} {points[0][1]} ) {extra}")
            elif kind == "rect":
                result.append(f"{layer} ( {points[0][0]} {points[0][1]} ) RECT ( {' '.join(map(str, extra))} )")
            else:
                text = []
                for x, y, ext in points:
                    text.append(f"( {x} {y}{'' if ext is None else f' {ext}'} )")
                result.append(f"{layer} {' '.join(text)}")
        return result


def write_net(head, statements, tail):
    lines = [f"    {head}"]
    for index, statement in enumerate(statements):
        lines.append(f"      {'+ ROUTED' if index == 0 else 'NEW'} {statement}")
    if tail:
        lines.append(f"      {tail}")
    lines[-1] += " ;"
    return lines


def prune_command(args):
    lines, nets, _ = read_def_nets(args.def_in)
    touched = read_touched(args.touched)
    plan = []
    replaced = {}
    for name in sorted(set(touched) | set(args.reroute)):
        entry = touched[name]
        if name not in nets:
            fail(f"net {name} is not in {args.def_in}")
        head, statements, tail = split_net(lines, *nets[name])
        wiring = Wiring(statements)
        terminals = [box for _, _, box in entry["pin"]]
        gained = [(instance, pin, box) for instance, pin, box in entry["gained"]]
        layers = {piece[1] for piece in wiring.pieces}
        removed = 0
        if name in args.reroute:
            high = sorted(layer for layer in layers if layer not in LOW_LAYERS)
            if high:
                fail(f"net {name} is to be routed again but has wiring on {', '.join(high)}")
            for piece in wiring.pieces:
                piece[4] = False
            removed = len(wiring.pieces)
            replaced[name] = write_net(head, [], tail)
        elif entry["lost"]:
            removed = wiring.prune(terminals)
            high = sorted({piece[1] for piece in wiring.pieces if not piece[4] and piece[1] not in LOW_LAYERS})
            if high:
                fail(f"net {name} would lose wiring on {', '.join(high)}, which the ECO must keep")
            for instance, pin, box in entry["lost"]:
                for layer, pin_box in box:
                    for shape in wiring.kept_boxes(layer):
                        if overlaps(shape, pin_box):
                            fail(f"net {name} keeps {layer} wiring over {instance}/{pin}, which it lost")
            replaced[name] = write_net(head, wiring.statements(), tail)
        kept = sum(1 for piece in wiring.pieces if piece[4])
        old_pins = [box for instance, pin, box in entry["pin"]
                    if (instance, pin) not in {(i, p) for i, p, _ in gained}]
        if kept:
            ok, why = wiring.connected(old_pins)
            if not ok:
                fail(f"net {name} after pruning: {why}")
        new_pins = [(instance, pin) for instance, pin, _ in gained]
        if name in args.reroute:
            plan.append((name, "route", "-", "-", removed, 0, "-"))
            say(f"{name}: {removed} pieces removed, routed again whole")
            continue
        if not new_pins:
            plan.append((name, "pruned", "-", "-", removed, 0, "-"))
            say(f"{name}: {removed} pieces pruned, {kept} kept, no new pin")
            continue
        if not kept:
            plan.append((name, "route", "-", "-", removed, 0, "-"))
            say(f"{name}: {removed} pieces pruned, routed whole to {len(entry['pin'])} pins")
            continue
        xs = [(shapes[0][1][0] + shapes[0][1][2]) // 2 for _, _, shapes in gained]
        ys = [(shapes[0][1][1] + shapes[0][1][3]) // 2 for _, _, shapes in gained]
        anchor = wiring.anchor((sum(xs) // len(xs), sum(ys) // len(ys)))
        if anchor is None:
            fail(f"net {name} has no M2 or M3 wire to branch from")
        layer, box, distance = anchor
        pins = " ".join(f"{instance}/{pin}" for instance, pin in new_pins)
        plan.append((name, "branch", layer, " ".join(map(str, box)), removed, distance, pins))
        say(f"{name}: {removed} pieces pruned, branch to {pins} from {layer} at {box} ({distance / 1000:.3f} um away)")

    # write the pruned DEF
    output = []
    index = 0
    spans = {nets[name]: name for name in replaced}
    while index < len(lines):
        if index in {first for first, _ in spans}:
            first, last = next(span for span in spans if span[0] == index)
            output.extend(replaced[spans[(first, last)]])
            index = last + 1
            continue
        output.append(lines[index])
        index += 1
    with open(args.def_out, "w") as handle:
        handle.write("\n".join(output))
    with open(args.plan, "w") as handle:
        handle.write("# Generated by flow/cau_top/eco_rev2_wires.py prune\n")
        handle.write("net\tmode\tanchor_layer\tanchor_box\tpieces_pruned\tanchor_distance\tnew_pins\n")
        for row in plan:
            handle.write("\t".join(map(str, row)) + "\n")
    say(f"wrote {args.def_out} and {args.plan}: {len(plan)} nets")


def splice_command(args):
    lines, nets, _ = read_def_nets(args.def_in)
    routed_lines, routed_nets, _ = read_def_nets(args.routed)
    plan = []
    with open(args.plan) as handle:
        for line in handle:
            if line.startswith("#") or line.startswith("net\t"):
                continue
            plan.append(line.rstrip("\n").split("\t"))
    replaced = {}
    for name, mode, *_ in plan:
        if mode == "pruned":
            continue
        source = f"eco_branch_{name}" if mode == "branch" else name
        if source not in routed_nets:
            fail(f"the routed scratch DEF has no net {source}")
        _, new_statements, _ = split_net(routed_lines, *routed_nets[source])
        if not new_statements:
            fail(f"the router left {source} without wiring")
        for statement in new_statements:
            kind, layer, points, extra = parse_statement(statement)
            if layer not in ("M1", "M2", "M3", "M4") or (kind == "via" and via_layers(extra)[1] not in ("M2", "M3", "M4")):
                fail(f"{source} has wiring on {layer} {extra or ''}, above M4")
        head, statements, tail = split_net(lines, *nets[name])
        replaced[name] = write_net(head, statements + new_statements, tail)
        say(f"{name}: {len(new_statements)} pieces {'added' if mode == 'branch' else 'routed'}")
    output = []
    index = 0
    firsts = {nets[name][0]: name for name in replaced}
    while index < len(lines):
        if index in firsts:
            name = firsts[index]
            output.extend(replaced[name])
            index = nets[name][1] + 1
            continue
        output.append(lines[index])
        index += 1
    with open(args.def_out, "w") as handle:
        handle.write("\n".join(output))
    say(f"wrote {args.def_out}: {len(replaced)} nets wired")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    prune = commands.add_parser("prune", help="cut lost pins' branches and plan the new wiring")
    prune.add_argument("--def-in", required=True)
    prune.add_argument("--touched", required=True)
    prune.add_argument("--def-out", required=True)
    prune.add_argument("--plan", required=True)
    prune.add_argument("--reroute", action="append", default=[],
                       help="a net on M1 to M4 alone whose pruned wiring would break a rule, routed again whole")
    splice = commands.add_parser("splice", help="add the scratch session's wiring to the pruned DEF")
    splice.add_argument("--def-in", required=True)
    splice.add_argument("--routed", required=True)
    splice.add_argument("--plan", required=True)
    splice.add_argument("--def-out", required=True)
    args = parser.parse_args()
    if args.command == "prune":
        prune_command(args)
    else:
        splice_command(args)


if __name__ == "__main__":
    main()
