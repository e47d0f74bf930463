#!/usr/bin/env python3
# Survey of the top's long buses

import argparse
import collections
import glob
import gzip
import os
import re
import statistics
import sys

GENERATOR = "scripts/bus_survey.py"
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")
KINDS = ["load_slew", "max_length", "wire", "rebuffer", "hold", "input", "output"]
REPAIR_KINDS = ["load_slew", "max_length", "wire", "rebuffer"]
KIND_PATTERN = re.compile(r"^(load_slew|max_length|wire|rebuffer|hold|input|output)\d+$")

# Register names of the spine and the gather, by stage.
SPINE_INPUT = r"u_spine\.g_input\[(\d)\]\.input_cost_slice\[(\d+)\]\$_DFF_P_"
SPINE_MIDDLE = r"u_spine\.g_spine\[(\d)\]\.spine_cost_slice\[(\d+)\]\$_DFF_P_"
SPINE_OUTPUT = r"u_spine\.g_out\[(\d)\]\.out_cost_slice\[(\d+)\]\$_DFF_P_"
GATHER_FIRST = r"u_gather\.g_slice\[(\d)\]\.first_cost_slice\[(\d+)\]\$_DFF_P_"
GATHER_SECOND = r"u_gather\.g_slice\[(\d)\]\.second_cost_slice\[(\d+)\]\$_DFF_P_"
GATHER_OUTPUT = r"u_gather\.g_slice\[(\d)\]\.agg_data_slice\[(\d+)\]\$_DFF_P_"
PARTITION = r"u_part(\d)"

# Each segment: name, source (instance pattern, pin pattern) and sink.
# A port is the instance PIN.
SEGMENTS = [
    ("cost_data ports to the input registers",
     ("PIN", r"cost_data\[(\d+)\]"), (SPINE_INPUT, r"D")),
    ("input registers to the spine registers",
     (SPINE_INPUT, r"QN?"), (SPINE_MIDDLE, r"D")),
    ("spine registers to the partition input registers",
     (SPINE_MIDDLE, r"QN?"), (SPINE_OUTPUT, r"D")),
    ("partition input registers to in_cost",
     (SPINE_OUTPUT, r"QN?"), (PARTITION, r"in_cost\[(\d+)\]")),
    ("out_cost to the first gather registers",
     (PARTITION, r"out_cost\[(\d+)\]"), (GATHER_FIRST, r"D")),
    ("first to second gather registers",
     (GATHER_FIRST, r"QN?"), (GATHER_SECOND, r"D")),
    ("second gather registers to the output registers",
     (GATHER_SECOND, r"QN?"), (GATHER_OUTPUT, r"D")),
    ("output registers to the agg_data ports",
     (GATHER_OUTPUT, r"QN?"), ("PIN", r"agg_data\[(\d+)\]")),
]


class SurveyError(Exception):
    pass


def say(text):
    print(f"bus_survey: {text}", flush=True)


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def plain(name):
    return name.replace("\\", "")


def read_lef(paths):
    """Size, pin directions and pin centres of every macro."""
    masters = {}
    for path in paths:
        with open_text(path) as handle:
            name = pin = None
            in_port = False
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = {"direction": "", "rects": []}
                elif pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin]["direction"] = words[1]
                elif pin and words[0] == "PORT":
                    in_port = True
                elif pin and in_port and words[0] == "RECT":
                    x0, y0, x1, y1 = (float(w) for w in words[1:5])
                    masters[name]["pins"][pin]["rects"].append((x0, y0, x1, y1))
                elif words[0] == "END" and len(words) == 1:
                    in_port = False
                elif words[0] == "END" and pin and words[1] == pin:
                    pin = None
                elif words[0] == "END" and words[1] == name:
                    name = None
    return masters


def place_point(point, origin, orientation, size):
    """Position of a point of a master placed at origin in orientation."""
    x, y = point
    width, height = size
    if orientation == "N":
        return origin[0] + x, origin[1] + y
    if orientation == "FS":
        return origin[0] + x, origin[1] + height - y
    if orientation == "S":
        return origin[0] + width - x, origin[1] + height - y
    if orientation == "FN":
        return origin[0] + width - x, origin[1] + y
    raise SurveyError(f"orientation {orientation} is not handled")


def read_def(path):
    """Components, ports, connections and routed wires of a DEF."""
    with open_text(path) as handle:
        text = handle.read()
    scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))

    # components
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    components = {}
    for entry in section.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        placed = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", entry)
        if not placed:
            raise SurveyError(f"unplaced component {words[1]}")
        components[plain(words[1])] = {
            "master": words[2],
            "origin": (int(placed.group(1)) / scale, int(placed.group(2)) / scale),
            "orientation": placed.group(3)}
    if len(components) != int(section.group(1)):
        raise SurveyError(f"COMPONENTS says {section.group(1)}, {len(components)} read")

    # ports
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.M | re.S)
    ports = {}
    for entry in re.split(r"^\s*-\s+", section.group(2), flags=re.M)[1:]:
        name = plain(entry.split()[0])
        layer = re.search(r"\+\s*LAYER\s+(\w+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        placed = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if not (layer and placed):
            raise SurveyError(f"port {name} has no shape or place")
        x = (int(placed.group(1)) + (int(layer.group(2)) + int(layer.group(4))) / 2) / scale
        y = (int(placed.group(2)) + (int(layer.group(3)) + int(layer.group(5))) / 2) / scale
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", entry)
        ports[name] = {"position": (x, y), "layer": layer.group(1),
                       "direction": direction.group(1) if direction else ""}

    # nets
    section = re.search(r"^NETS\s+(\d+)\s*;(.*?)^END NETS", text, re.M | re.S)
    nets = {}
    for entry in re.split(r"^\s*-\s+", section.group(2), flags=re.M)[1:]:
        parts = re.split(r"\s\+\s", entry, maxsplit=1)
        words = parts[0].split(None, 1)
        pins = [(plain(inst), plain(pin))
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", words[1] if len(words) > 1 else "")]
        lengths = collections.Counter()
        segments = []
        routed = re.search(r"\+\s*ROUTED\s(.*?);\s*$", entry, re.S)
        if routed:
            for piece in re.split(r"\bNEW\b", routed.group(1)):
                measure_piece(piece, scale, lengths, segments)
        nets[plain(words[0])] = {"pins": pins, "lengths": lengths, "segments": segments}
    if len(nets) != int(section.group(1)):
        raise SurveyError(f"NETS says {section.group(1)}, {len(nets)} read")
    return {"components": components, "ports": ports, "nets": nets}


def measure_piece(piece, scale, lengths, segments):
    """Add the wire length of one routed piece to its layer."""
    tokens = re.findall(r"\(|\)|[^\s()]+", piece)
    if not tokens:
        return
    layer = tokens[0]
    if layer not in LAYERS:
        raise SurveyError(f"unread routing piece: {piece.strip()[:80]}")
    points = []
    index = 1
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) not in (2, 3):
                raise SurveyError(f"unread point in: {piece.strip()[:80]}")
            x = points[-1][0] if values[0] == "*" else int(values[0]) / scale
            y = points[-1][1] if values[1] == "*" else int(values[1]) / scale
            points.append((x, y))
            index = close + 1
        elif token == "RECT":
            close = tokens.index(")", index)
            index = close + 1
        elif token in ("TAPER",) or re.match(r"^VIA\w*$|^\w+_VIA\w*$|^via\w*$", token):
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        else:
            raise SurveyError(f"unread token {token} in: {piece.strip()[:80]}")
    for start, end in zip(points, points[1:]):
        length = abs(end[0] - start[0]) + abs(end[1] - start[1])
        lengths[layer] += length
        segments.append((layer, start, end))


class Layout:
    def __init__(self, def_path, lef_paths):
        self.masters = read_lef(lef_paths)
        design = read_def(def_path)
        self.components = design["components"]
        self.ports = design["ports"]
        self.nets = design["nets"]
        self.loads = collections.defaultdict(list)
        self.net_of_output = {}
        self.net_of_input = {}
        for name, net in self.nets.items():
            for inst, pin in net["pins"]:
                if self.is_output(inst, pin):
                    self.net_of_output[(inst, pin)] = name
                else:
                    self.net_of_input[(inst, pin)] = name
        self.partitions = []
        for name, component in self.components.items():
            if re.fullmatch(PARTITION, name):
                width, height = self.masters[component["master"]]["size"]
                x, y = component["origin"]
                self.partitions.append((x, y, x + width, y + height))

    def is_output(self, inst, pin):
        if inst == "PIN":
            return self.ports[pin]["direction"] == "INPUT"
        master = self.masters.get(self.components[inst]["master"])
        if master is None or pin not in master["pins"]:
            raise SurveyError(f"no LEF pin {pin} on {inst}")
        return master["pins"][pin]["direction"] == "OUTPUT"

    def position(self, inst, pin):
        if inst == "PIN":
            return self.ports[pin]["position"]
        component = self.components[inst]
        master = self.masters[component["master"]]
        rects = master["pins"][pin]["rects"]
        if not rects:
            raise SurveyError(f"pin {pin} of {component['master']} has no shape")
        x0, y0, x1, y1 = rects[0]
        return place_point(((x0 + x1) / 2, (y0 + y1) / 2), component["origin"], component["orientation"],
                           master["size"])

    def over_partitions(self, net):
        """Wire length of a net that lies over a partition, by layer."""
        lengths = collections.Counter()
        for layer, start, end in self.nets[net]["segments"]:
            for x0, y0, x1, y1 in self.partitions:
                inside = 0.0
                if start[0] == end[0]:
                    if x0 < start[0] < x1:
                        low, high = sorted((start[1], end[1]))
                        inside = min(high, y1) - max(low, y0)
                else:
                    if y0 < start[1] < y1:
                        low, high = sorted((start[0], end[0]))
                        inside = min(high, x1) - max(low, x0)
                if inside > 0:
                    lengths[layer] += inside
        return lengths

    def area(self, inst):
        width, height = self.masters[self.components[inst]["master"]]["size"]
        return width * height

    def single_output(self, inst):
        master = self.masters[self.components[inst]["master"]]
        outputs = [p for p, d in master["pins"].items() if d["direction"] == "OUTPUT"]
        return outputs[0] if len(outputs) == 1 else None


def kind_of(name):
    match = KIND_PATTERN.match(name)
    return match.group(1) if match else "synthesized"


def trace(layout, source, sink_pattern):
    """Paths from a source pin through buffers and inverters to matching sinks."""
    start = layout.net_of_output.get(source)
    if start is None:
        return []
    found = []
    pending = [(start, [], [start])]
    while pending:
        net, cells, nets = pending.pop()
        for inst, pin in layout.nets[net]["pins"]:
            if (inst, pin) == source:
                continue
            if sink_pattern(inst, pin):
                found.append(((inst, pin), cells, nets))
                continue
            if inst == "PIN" or layout.is_output(inst, pin):
                continue
            master = layout.components[inst]["master"]
            output = layout.single_output(inst)
            if PASS_THROUGH.match(master) and output and (inst, output) in layout.net_of_output:
                following = layout.net_of_output[(inst, output)]
                if following not in nets:
                    pending.append((following, cells + [inst], nets + [following]))
    return found


def survey_segment(layout, name, source, sink):
    source_inst = re.compile(source[0] + "$")
    source_pin = re.compile(source[1] + "$")
    sink_inst = re.compile(sink[0] + "$")
    sink_pin = re.compile(sink[1] + "$")

    # sources
    sources = []
    if source[0] == "PIN":
        sources = [("PIN", port) for port in layout.ports if source_pin.match(port)]
    else:
        for inst in layout.components:
            if source_inst.match(inst):
                master = layout.masters[layout.components[inst]["master"]]
                sources += [(inst, pin) for pin in master["pins"] if source_pin.match(pin)
                            and master["pins"][pin]["direction"] == "OUTPUT" and (inst, pin) in layout.net_of_output]

    def is_sink(inst, pin):
        return bool(sink_inst.match(inst) and sink_pin.match(pin))

    bits = []
    for source_end in sources:
        for sink_end, cells, nets in trace(layout, source_end, is_sink):
            group = sink_inst.match(sink_end[0])
            slice_index = group.group(1) if sink[0] != "PIN" else None
            if slice_index is None:
                group = source_inst.match(source_end[0])
                slice_index = group.group(1) if group and source[0] != "PIN" else "-"
            start = layout.position(*source_end)
            end = layout.position(*sink_end)
            lengths = collections.Counter()
            over = collections.Counter()
            for net in nets:
                lengths.update(layout.nets[net]["lengths"])
                over.update(layout.over_partitions(net))
            kinds = collections.Counter(kind_of(cell) for cell in cells)
            bits.append({"slice": slice_index, "source": source_end, "sink": sink_end,
                         "distance": abs(end[0] - start[0]) + abs(end[1] - start[1]),
                         "routed": sum(lengths.values()), "lengths": lengths, "over": over,
                         "cells": kinds, "names": cells,
                         "area": sum(layout.area(c) for c in cells if kind_of(c) in REPAIR_KINDS)})
    return bits


def summary_rows(name, bits):
    groups = collections.defaultdict(list)
    for bit in bits:
        groups[bit["slice"]].append(bit)
    rows = []
    for slice_index in sorted(groups):
        members = groups[slice_index]
        layers = collections.Counter()
        over = collections.Counter()
        cells = collections.Counter()
        for bit in members:
            layers.update(bit["lengths"])
            over.update(bit["over"])
            cells.update(bit["cells"])
        total = sum(layers.values())
        rows.append({
            "segment": name, "slice": slice_index, "bits": len(members),
            "distance_median": statistics.median(b["distance"] for b in members),
            "distance_max": max(b["distance"] for b in members),
            "routed_median": statistics.median(b["routed"] for b in members),
            "routed_max": max(b["routed"] for b in members),
            "layers": {layer: layers[layer] / total for layer in LAYERS if layers[layer] > 0} if total else {},
            "over": sum(over.values()) / len(members),
            "over_layers": [layer for layer in LAYERS if over[layer] / len(members) >= 0.5],
            "cells": {kind: cells[kind] / len(members) for kind in KINDS + ["synthesized"]},
        })
    return rows


def main():
    parser = argparse.ArgumentParser(description="Lengths, layers and repair cells of the top's long buses.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="more LEF files, such as the partition abstract")
    parser.add_argument("--out", help="summary file to write")
    parser.add_argument("--bits", help="per-bit table to write")
    args = parser.parse_args()

    # read the views
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(platform, "*.lef"))) + args.lef
    for path in [args.def_file] + args.lef:
        if not os.path.isfile(path):
            say(f"FAIL: file not found: {path}")
            return 1
    say(f"reading {len(lefs)} LEF files and {args.def_file}")
    try:
        layout = Layout(args.def_file, lefs)
    except (SurveyError, OSError, AttributeError, ValueError) as error:
        say(f"FAIL: cannot read the layout: {error}")
        return 1
    say(f"{len(layout.components)} components, {len(layout.nets)} nets, {len(layout.partitions)} partitions")

    # trace every segment
    rows = []
    per_bit = []
    for name, source, sink in SEGMENTS:
        try:
            bits = survey_segment(layout, name, source, sink)
        except SurveyError as error:
            say(f"FAIL: {name}: {error}")
            return 1
        if len(bits) != 512:
            say(f"FAIL: {name}: {len(bits)} source-to-sink paths found, 512 expected")
            return 1
        say(f"{name}: {len(bits)} bits traced")
        rows += summary_rows(name, bits)
        per_bit += [(name, bit) for bit in bits]

    # write the summary
    lines = [f"# Long buses of the top, written by {GENERATOR} from {args.def_file}",
             "# Lengths in um per bit. distance is the Manhattan distance from source pin to sink pin,",
             "# routed is the wire of every net on the path, side branches included. layers are shares of",
             "# the routed wire. over is the wire per bit that lies over a partition. Cells are per bit.",
             ""]
    header = (f"{'segment':<50} {'slice':>5} {'bits':>4} {'dist_med':>8} {'dist_max':>8} {'rout_med':>8} "
              f"{'rout_max':>8} {'over':>6} " + " ".join(f"{k:>10}" for k in KINDS + ["synthesized"]) + "  layers")
    lines.append(header)
    for row in rows:
        layers = " ".join(f"{layer}:{share * 100:.0f}%" for layer, share in row["layers"].items())
        over = f"{row['over']:6.1f}"
        lines.append(f"{row['segment']:<50} {row['slice']:>5} {row['bits']:>4} {row['distance_median']:8.1f} "
                     f"{row['distance_max']:8.1f} {row['routed_median']:8.1f} {row['routed_max']:8.1f} {over} "
                     + " ".join(f"{row['cells'][k]:10.2f}" for k in KINDS + ["synthesized"]) + f"  {layers}"
                     + (f"  over the partitions on {','.join(row['over_layers'])}" if row["over_layers"] else ""))
    over = collections.Counter()
    for _, bit in per_bit:
        over.update(bit["over"])
    lines.append("")
    lines.append("wire over the partitions, all buses, um: "
                 + (" ".join(f"{layer} {over[layer]:.1f}" for layer in LAYERS if over[layer] > 0) or "none"))
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
        say(f"wrote {args.out}")

    # write the bits
    if args.bits:
        with open(args.bits, "w") as handle:
            handle.write(f"# written by {GENERATOR} from {args.def_file}\n")
            handle.write("segment\tslice\tsource\tsink\tdistance_um\trouted_um\t"
                         + "\t".join(f"{layer}_um" for layer in LAYERS[1:7]) + "\t"
                         + "\t".join(KINDS) + "\trepair_area_um2\tcells\n")
            for name, bit in per_bit:
                handle.write("\t".join([name, bit["slice"], " ".join(bit["source"]), " ".join(bit["sink"]),
                                        f"{bit['distance']:.2f}", f"{bit['routed']:.2f}"]
                                       + [f"{bit['lengths'][layer]:.2f}" for layer in LAYERS[1:7]]
                                       + [str(bit["cells"][kind]) for kind in KINDS] + [f"{bit['area']:.4f}"]
                                       + [",".join(bit["names"]) or "-"]) + "\n")
        say(f"wrote {args.bits}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
