#!/usr/bin/env python3
# Mask layers that differ between two GDS files

import argparse
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db


def say(text):
    print(f"mask_diff: {text}", flush=True)


def fail(text):
    say(f"FAIL: {text}")
    sys.exit(1)


def read_layer_names(path):
    """Layer names of the PDK's layer properties, by (layer, datatype)."""
    names = {}
    text = open(path).read()
    for match in re.finditer(r"<name>([^<]*)</name>.*?<source>(\d+)/(\d+)@\d+</source>", text, re.S):
        label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", match.group(1)).strip()
        names[int(match.group(2)), int(match.group(3))] = label
    if not names:
        fail(f"no layer read from {path}")
    return names


def layer_class(name):
    """metal, frozen or base, from the layer's name in the layer properties."""
    match = re.match(r"^([MV])(\d)\b", name or "")
    if not match:
        return "base"
    kind, level = match.group(1), int(match.group(2))
    if kind == "M" and 1 <= level <= 4 or kind == "V" and 1 <= level <= 3:
        return "metal"
    if kind == "M" and 5 <= level <= 9 or kind == "V" and 4 <= level <= 8:
        return "frozen"
    return "base"


def shape_key(shape):
    if shape.is_text():
        text = shape.text
        return ("text", text.string, text.trans.disp.x, text.trans.disp.y)
    if shape.is_box():
        box = shape.box
        return ("box", box.left, box.bottom, box.right, box.top)
    return ("polygon", str(shape.polygon))


class Gds:
    def __init__(self, path, top_name):
        self.layout = db.Layout()
        self.layout.read(path)
        self.top = self.layout.cell(top_name)
        if self.top is None:
            fail(f"{path} has no cell {top_name}")
        self.layers = {(info.layer, info.datatype): index
                       for index, info in zip(self.layout.layer_indexes(), self.layout.layer_infos())}
        self.flat = {}
        say(f"read {path}: {self.layout.cells()} cells, {len(self.layers)} layers")

    def shapes(self, cell, layer):
        index = self.layers.get(layer)
        if index is None:
            return Counter()
        return Counter(shape_key(shape) for shape in cell.shapes(index).each())

    def instances(self, cell):
        found = Counter()
        for inst in cell.each_inst():
            array = inst.cell_inst
            copies = array.na * array.nb if inst.is_regular_array() else 1
            found[self.layout.cell(inst.cell_index).name, str(inst.dcplx_trans),
                  copies, str(array.a), str(array.b)] += 1
        return found

    def flat_counts(self, cell):
        """Shapes of a cell by layer, with every level below it."""
        if cell.cell_index() in self.flat:
            return self.flat[cell.cell_index()]
        counts = Counter()
        for layer, index in self.layers.items():
            counts[layer] += cell.shapes(index).size()
        for inst in cell.each_inst():
            child = self.flat_counts(self.layout.cell(inst.cell_index))
            copies = inst.cell_inst.na * inst.cell_inst.nb if inst.is_regular_array() else 1
            for layer, count in child.items():
                counts[layer] += count * copies
        self.flat[cell.cell_index()] = counts
        return counts

    def placements(self):
        """How often each cell is placed in the top, flattened."""
        order = []
        seen = set()

        def visit(cell):
            for child in cell.each_child_cell():
                if child not in seen:
                    visit(self.layout.cell(child))
            seen.add(cell.cell_index())
            order.append(cell.cell_index())
        visit(self.top)
        placed = Counter({self.top.cell_index(): 1})
        for index in reversed(order):
            cell = self.layout.cell(index)
            for inst in cell.each_inst():
                copies = inst.cell_inst.na * inst.cell_inst.nb if inst.is_regular_array() else 1
                placed[inst.cell_index] += placed[index] * copies
        return {self.layout.cell(index).name: count for index, count in placed.items()}


def compare(old, new):
    """Changed shapes by layer, counted flat: shapes in one layout and not the other."""
    changed = Counter()
    old_placed = old.placements()
    new_placed = new.placements()
    layers = set(old.layers) | set(new.layers)
    for name in sorted(set(old_placed) | set(new_placed)):
        old_cell = old.layout.cell(name) if name in old_placed else None
        new_cell = new.layout.cell(name) if name in new_placed else None
        if old_cell is None or new_cell is None:
            continue
        copies = min(old_placed[name], new_placed[name])
        for layer in layers:
            first = old.shapes(old_cell, layer)
            second = new.shapes(new_cell, layer)
            if first != second:
                changed[layer] += copies * sum(((first - second) + (second - first)).values())
        first = old.instances(old_cell)
        second = new.instances(new_cell)
        for side, extra, gds in ((old_placed, first - second, old), (new_placed, second - first, new)):
            for key, count in extra.items():
                child = gds.flat_counts(gds.layout.cell(key[0]))
                for layer, shapes in child.items():
                    changed[layer] += shapes * count * key[2] * side[name]
    for name in sorted(set(old_placed) ^ set(new_placed)):
        say(f"cell {name} is placed in one top alone")
    return changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="GDS before the ECO")
    parser.add_argument("--new", required=True, help="GDS after the ECO")
    parser.add_argument("--top", required=True)
    parser.add_argument("--layer-props", required=True, help="the PDK's KLayout layer properties")
    parser.add_argument("--old-name", default="old")
    parser.add_argument("--new-name", default="new")
    parser.add_argument("--out", required=True, help="table of the layers")
    parser.add_argument("--any-layer", action="store_true",
                        help="tabulate only, for an ECO that may change every layer")
    args = parser.parse_args()

    names = read_layer_names(args.layer_props)
    old = Gds(args.old, args.top)
    new = Gds(args.new, args.top)
    old_flat = old.flat_counts(old.top)
    new_flat = new.flat_counts(new.top)
    changed = compare(old, new)

    # tabulate every layer, and judge the ones that changed
    rows = []
    faults = []
    for layer in sorted(set(old.layers) | set(new.layers)):
        name = names.get(layer, "unknown")
        kind = layer_class(names.get(layer))
        rows.append([f"{layer[0]}/{layer[1]}", name, kind, str(old_flat[layer]), str(new_flat[layer]),
                     str(changed[layer])])
        if changed[layer] and kind != "metal":
            faults.append(f"{kind} layer {layer[0]}/{layer[1]} ({name}) has {changed[layer]} changed shapes")
    heads = ["layer", "name", "class", f"shapes in {args.old_name}", f"shapes in {args.new_name}", "changed"]
    widths = [max(len(heads[i]), *(len(row[i]) for row in rows)) for i in range(len(heads))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(h.ljust(w) for h, w in zip(heads, widths)), rule]
    lines += [" ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    for row in rows:
        if row[5] != "0":
            say(f"{row[0]} {row[1]}: {row[5]} changed shapes")
    if args.any_layer:
        say(f"{sum(1 for row in rows if row[5] != '0')} layers differ, table in {args.out}")
        return
    for fault in faults:
        say(f"FAIL {fault}")
    if faults:
        fail(f"{len(faults)} layers that the ECO may not change differ")
    say(f"only layers M1 to M4 and V1 to V3 differ, table in {args.out}")


if __name__ == "__main__":
    main()
