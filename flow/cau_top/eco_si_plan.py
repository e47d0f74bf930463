#!/usr/bin/env python3
# Plan of the signal-integrity ECO from its list of fixes

import argparse
import collections
import math
import re
import sys


def say(text):
    print(f"eco_si_plan: {text}", flush=True)


def fail(text):
    say(f"FAIL: {text}")
    sys.exit(1)


def read_def(path):
    """Components' places and each net's connections and wire segments."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = {}
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components):
        places[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
    nets = {}
    body = text[text.index("\nNETS"):text.index("\nEND NETS")]
    for statement in body.split(";\n"):
        match = re.match(r"\s*- (\S+)", statement)
        if not match:
            continue
        pins = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
        segments = []
        for line in statement.split("\n"):
            wire = re.search(r"(?:ROUTED|NEW) (M\d) \( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (\S+) (\S+)(?: -?\d+)? \)", line)
            if wire:
                layer, x0, y0, x1, y1 = wire.groups()
                x0, y0 = int(x0), int(y0)
                x1 = x0 if x1 == "*" else int(x1)
                y1 = y0 if y1 == "*" else int(y1)
                segments.append((layer, (x0, y0), (x1, y1)))
        nets[match.group(1)] = (pins, segments)
    return units, places, nets


def route_path(segments, start, end):
    """Points along the wiring from the end nearest start to the one nearest end."""
    graph = collections.defaultdict(set)
    for _, p, q in segments:
        if p != q:
            graph[p].add(q)
            graph[q].add(p)
    if not graph:
        return [start, end]

    def nearest(point):
        return min(graph, key=lambda node: abs(node[0] - point[0]) + abs(node[1] - point[1]))

    # join nodes that lie on each other's segments, so vias and T joints connect
    nodes = list(graph)
    for _, p, q in segments:
        for node in nodes:
            if node in (p, q):
                continue
            if p[0] == q[0] == node[0] and min(p[1], q[1]) < node[1] < max(p[1], q[1]) or \
               p[1] == q[1] == node[1] and min(p[0], q[0]) < node[0] < max(p[0], q[0]):
                graph[node].add(p)
                graph[node].add(q)
                graph[p].add(node)
                graph[q].add(node)
    first, last = nearest(start), nearest(end)
    previous = {first: None}
    queue = collections.deque([first])
    while queue:
        node = queue.popleft()
        if node == last:
            break
        for neighbour in graph[node]:
            if neighbour not in previous:
                previous[neighbour] = node
                queue.append(neighbour)
    if last not in previous:
        return [start, end]
    path = []
    node = last
    while node is not None:
        path.append(node)
        node = previous[node]
    return list(reversed(path))


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            match = re.match(r"^MACRO (\S+)", line)
            if match:
                name = match.group(1)
            match = re.match(r"^\s+SIZE ([0-9.]+) BY ([0-9.]+)", line)
            if match and name:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def blocked(point, blocks):
    return any(x0 <= point[0] <= x1 and y0 <= point[1] <= y1 for x0, y0, x1, y1 in blocks)


def free_point(path, fraction, blocks):
    """The point at this share of the path, or the nearest one along it off the blocks."""
    for step in range(0, 1000):
        for sign in (1, -1):
            share = fraction + sign * step * 0.001
            if 0 < share < 1:
                point = point_along(path, share)
                if not blocked(point, blocks):
                    return point
    return None


def point_along(path, fraction):
    lengths = [abs(q[0] - p[0]) + abs(q[1] - p[1]) for p, q in zip(path, path[1:])]
    total = sum(lengths)
    target = total * fraction
    for (p, q), length in zip(zip(path, path[1:]), lengths):
        if target <= length and length > 0:
            share = target / length
            return (p[0] + (q[0] - p[0]) * share, p[1] + (q[1] - p[1]) * share)
        target -= length
    return path[-1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--fixes", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--block-lef", action="append", default=[])
    parser.add_argument("--halo", type=float, default=3.0)
    args = parser.parse_args()
    units, places, nets = read_def(args.def_path)
    say(f"{len(places)} components and {len(nets)} nets read")

    # keep repeaters off the partitions and SRAMs, with a halo for their pins
    sizes = read_sizes(args.block_lef)
    blocks = []
    for name, (master, x, y) in places.items():
        if master in sizes:
            width, height = sizes[master]
            halo = args.halo * units
            blocks.append((x - halo, y - halo, x + width * units + halo, y + height * units + halo))
    say(f"{len(blocks)} blocks kept clear")

    rows = []
    chains = {}
    counts = collections.Counter()
    with open(args.fixes) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip() or line.startswith("fix\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                fail(f"{args.fixes}:{number}: wanted 5 fields, got {len(fields)}")
            fix, target, cell, count, reason = fields
            if fix == "size":
                if target not in places:
                    fail(f"{args.fixes}:{number}: no instance {target}")
                rows.append(("size", target, cell, "-", "-", "-", "-", reason))
            elif fix == "rule":
                if target not in nets:
                    fail(f"{args.fixes}:{number}: no net {target}")
                rows.append(("rule", target, cell, "-", "-", "-", "-", reason))
            elif fix == "reroute":
                if target not in nets:
                    fail(f"{args.fixes}:{number}: no net {target}")
                rows.append(("reroute", target, "-", "-", "-", "-", "-", reason))
            elif fix == "repeat":
                if target not in nets:
                    fail(f"{args.fixes}:{number}: no net {target}")
                pins, segments = nets[target]
                drivers = [pin for pin in pins if pin[0] != "PIN" and places.get(pin[0])]
                source = pins[0]
                loads = pins[1:]
                if source[0] == "PIN" or source[0] not in places:
                    fail(f"{args.fixes}:{number}: {target} is driven by {source}, not a placed cell")
                start = places[source[0]][1:]
                ends = [places[load[0]][1:] for load in loads if load[0] in places]
                if not ends:
                    fail(f"{args.fixes}:{number}: {target} has no placed load")
                # aim at the far end of the loads, which the repeaters lead to
                far = max(ends, key=lambda end: abs(end[0] - start[0]) + abs(end[1] - start[1]))
                path = route_path(segments, start, far)
                length = sum(abs(q[0] - p[0]) + abs(q[1] - p[1]) for p, q in zip(path, path[1:])) / units
                repeaters = int(count)
                net = target
                for index in range(repeaters):
                    point = free_point(path, (index + 1) / (repeaters + 1), blocks)
                    if point is None:
                        fail(f"{args.fixes}:{number}: no point of the route of {target} lies off the blocks")
                    x, y = point
                    name = f"si_rep_{target.strip('_')}_{index}"
                    loads_field = ",".join(f"{load[0]}/{load[1]}" for load in loads) if index == 0 else "*"
                    rows.append(("repeater", net, cell, f"{x / units:.3f}", f"{y / units:.3f}", name,
                                 loads_field, f"{reason}; route {length:.1f} um"))
                    net = f"{name}_out"
                    chains.setdefault(target, []).append(net)
                counts["repeaters"] += repeaters
            else:
                fail(f"{args.fixes}:{number}: unknown fix {fix}")
            counts[fix] += 1
    # the wire behind each repeater keeps the rule of the net that it splits
    for row in list(rows):
        if row[0] == "rule" and row[1] in chains:
            for net in chains[row[1]]:
                rows.append(("rule", net, row[2], "-", "-", "-", "-", row[7]))
    with open(args.out, "w") as handle:
        handle.write(f"# Generated by flow/cau_top/eco_si_plan.py from {args.fixes} and the 1.4 DEF\n")
        handle.write("action\ttarget\tcell\tx_um\ty_um\tname\tloads\treason\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    say(f"{len(rows)} plan rows: " + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())))


if __name__ == "__main__":
    main()
