#!/usr/bin/env python3
# Repeater spacing and count of the top's long buses

import argparse
import collections
import csv
import math
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty_tables  # noqa: E402

GENERATOR = "scripts/repeater_plan.py"
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
BUFFERS = ["BUFx2", "BUFx4", "BUFx8"]
THRESHOLDS = {"R": "RVT", "L": "LVT"}
SLEW_RATIO = math.log(9.0)

# Buses of the repair plan: segment of the survey and partition slices.
BUSES = [
    ("cost_data ports to the input registers", "cost_data ports to the input registers", "0123"),
    ("input registers to the spine registers", "input registers to the spine registers", "0123"),
    ("spine registers to the partition input registers", "spine registers to the partition input registers",
     "0123"),
    ("spine to u_part0 and u_part2 in_cost", "partition input registers to in_cost", "02"),
    ("spine to u_part1 in_cost", "partition input registers to in_cost", "1"),
    ("spine to u_part3 in_cost", "partition input registers to in_cost", "3"),
    ("u_part0 and u_part2 out_cost to the gather", "out_cost to the first gather registers", "02"),
    ("u_part1 and u_part3 out_cost to the gather", "out_cost to the first gather registers", "13"),
    ("gather first to second stage, u_part0", "first to second gather registers", "0"),
    ("gather first to second stage, u_part2", "first to second gather registers", "2"),
    ("gather first to second stage, u_part1 and u_part3", "first to second gather registers", "13"),
    ("gather second to output stage", "second gather registers to the output registers", "0123"),
    ("gather output registers to the agg_data ports", "output registers to the agg_data ports", "0123"),
]


class PlanError(Exception):
    pass


def say(text):
    print(f"repeater_plan: {text}", flush=True)


def read_set_rc(path):
    """Resistance (kOhm/um) and capacitance (fF/um) of each layer as the flow sets them."""
    layers = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set_layer_rc\s+-layer\s+(\w+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
            if match:
                layers[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    missing = [layer for layer in LAYERS if layer not in layers]
    if missing:
        raise PlanError(f"{path} sets no RC for {' '.join(missing)}")
    return layers


def read_rcx_rules(path):
    """Per-layer resistance and capacitance of the extraction rules.

    The rules give, per um of a wire of the layer's minimum width, the
    resistance in kOhm and the coupling to one neighbour and the fringe to
    the layers around in pF. A bus wire has a neighbour on each side at
    minimum spacing and a layer of wires above and below, so its
    capacitance is the fringe plus twice the coupling of the OVER n-1 UNDER
    n+1 table at its first distance.
    """
    with open(path) as handle:
        text = handle.read()
    layers = {}
    for layer in LAYERS:
        number = int(layer[1:])
        resistance = re.search(rf"^Metal {number} RESOVER 0\s*\nDIST count \d+ width ([\d.]+)\s*\n([^\n]+)", text, re.M)
        dense = re.search(rf"^Metal {number} OVER {number - 1} UNDER {number + 1}\s*\nDIST count \d+ width [\d.]+\s*\n"
                          r"([^\n]+)\n(.*?)END DIST", text, re.M | re.S)
        if not (resistance and dense):
            raise PlanError(f"{path} has no RESOVER or OVER {number - 1} UNDER {number + 1} table for {layer}")
        width = float(resistance.group(1))
        ohms = float(resistance.group(2).split()[-1])
        first = [float(v) for v in dense.group(1).split()]
        rows = [[float(v) for v in row.split()] for row in dense.group(2).strip().splitlines()]
        isolated = next((row for row in rows if row[1] == 0.0), rows[-1])
        layers[layer] = {"width": width, "r": ohms, "spacing": first[0],
                         "c_dense": (first[2] + 2 * first[1]) * 1000.0,
                         "c_isolated": isolated[2] * 1000.0, "isolated_spacing": isolated[0]}
    return layers


def buffer_name(size, threshold):
    return f"{size}_ASAP7_75t_{threshold}"


def read_buffers(corner):
    """Tables of the BUFx2, x4 and x8 cells, RVT and LVT, at a corner."""
    cells = {}
    for suffix, threshold in THRESHOLDS.items():
        path = os.path.join(PLATFORM, "lib", "NLDM", f"asap7sc7p5t_INVBUF_{threshold}_{corner}_nldm_220122.lib.gz")
        if not os.path.isfile(path):
            raise PlanError(f"file not found: {path}")
        names = {buffer_name(size, suffix) for size in BUFFERS}
        library = liberty_tables.read_cells(path, names)
        if set(library["cells"]) != names:
            raise PlanError(f"{path} lacks {' '.join(sorted(names - set(library['cells'])))}")
        cells.update(library["cells"])
    return cells


class Repeater:
    """One buffer driving a wire of length L into the next buffer's input."""

    def __init__(self, cell, r, c):
        self.cell = cell
        self.arc = cell["arcs"][("A", "Y")]
        self.c_in = cell["pins"]["A"]["capacitance"]
        self.r = r
        self.c = c

    def segment(self, length, slew_in):
        load = self.c * length + self.c_in
        delay = 0.5 * (liberty_tables.lookup(self.arc["cell_rise"], slew_in, load)
                       + liberty_tables.lookup(self.arc["cell_fall"], slew_in, load))
        driven = max(liberty_tables.lookup(self.arc["rise_transition"], slew_in, load),
                     liberty_tables.lookup(self.arc["fall_transition"], slew_in, load))
        elmore = self.r * length * (self.c * length / 2 + self.c_in)
        far = math.sqrt(driven ** 2 + (SLEW_RATIO * elmore) ** 2)
        return delay + elmore, far

    def steady(self, length):
        """Delay and slew of a segment in a long chain of equal segments."""
        slew = 20.0
        for _ in range(200):
            delay, far = self.segment(length, slew)
            if abs(far - slew) < 0.01:
                return delay, far
            slew = far
        raise PlanError(f"slew does not settle at {length} um")

    def drive(self, slew_in=40.0):
        """Drive resistance (kOhm) and intrinsic delay (ps) from the tables at one input slew."""
        loads = [load for load in self.arc["cell_rise"]["index_2"] if load <= 50.0]
        delays = [0.5 * (liberty_tables.lookup(self.arc["cell_rise"], slew_in, load)
                         + liberty_tables.lookup(self.arc["cell_fall"], slew_in, load)) for load in loads]
        mean_load = sum(loads) / len(loads)
        mean_delay = sum(delays) / len(delays)
        slope = (sum((x - mean_load) * (y - mean_delay) for x, y in zip(loads, delays))
                 / sum((x - mean_load) ** 2 for x in loads))
        return slope, mean_delay - slope * mean_load

    def optimal_length(self):
        best = min(range(10, 1001), key=lambda length: self.steady(length)[0] / length)
        return best, self.steady(best)

    def slew_length(self, limit):
        longest = None
        for length in range(10, 1501):
            if self.steady(length)[1] > limit:
                break
            longest = length
        return longest


def read_bits(path):
    bits = []
    with open(path) as handle:
        generator = handle.readline()
        if "bus_survey" not in generator:
            raise PlanError(f"{path} was not written by the bus survey")
        for row in csv.DictReader(handle, delimiter="\t"):
            bits.append(row)
    if not bits:
        raise PlanError(f"no bits in {path}")
    return bits


def main():
    parser = argparse.ArgumentParser(description="Repeater spacing per layer and bus, and the count it gives.")
    parser.add_argument("bits", help="per-bit table of the bus survey")
    parser.add_argument("--slew-limit", type=float, default=320.0, help="slew limit at the slow corner, ps")
    parser.add_argument("--slew-margin", type=float, default=10.0, help="percent of the limit kept in hand")
    parser.add_argument("--cell", default="BUFx4_ASAP7_75t_R", help="repeater for the spacing and count")
    parser.add_argument("--out", help="report to write")
    args = parser.parse_args()

    # read the kit
    lines = [f"# Repeater spacing of the top's long buses, written by {GENERATOR}",
             f"# from setRC.tcl, rcx_patterns.rules and the INVBUF SS Liberty of the asap7 platform, and {args.bits}", ""]
    try:
        set_rc = read_set_rc(os.path.join(PLATFORM, "setRC.tcl"))
        rules = read_rcx_rules(os.path.join(PLATFORM, "rcx_patterns.rules"))
        buffers = read_buffers("SS")
        bits = read_bits(args.bits)
    except (PlanError, liberty_tables.LibertyError, OSError) as error:
        say(f"FAIL: {error}")
        return 1
    say(f"read {len(set_rc)} layers, {len(buffers)} buffers and {len(bits)} bits")
    if args.cell not in buffers:
        say(f"FAIL: {args.cell} is not one of {' '.join(sorted(buffers))}")
        return 1
    limit = args.slew_limit * (1 - args.slew_margin / 100)

    # layers
    lines.append("Layers: r in kOhm/um, c in fF/um. set is setRC.tcl, rules is the extraction rules with")
    lines.append("neighbours at minimum spacing on both sides (dense) or none (isolated).")
    lines.append(f"{'layer':<6} {'set r':>8} {'set c':>7} {'set rc ps/um2':>14} {'rules r':>8} {'c dense':>8} "
                 f"{'c isolated':>10}")
    for layer in LAYERS:
        r, c = set_rc[layer]
        rule = rules[layer]
        lines.append(f"{layer:<6} {r:8.4f} {c:7.4f} {r * c:14.6f} {rule['r']:8.4f} {rule['c_dense']:8.4f} "
                     f"{rule['c_isolated']:10.4f}")
    lines.append("")

    # buffers
    lines.append("Buffers at SS (0.63 V, 100 C): input capacitance, drive resistance and intrinsic delay from the")
    lines.append("mean of the rise and fall delay tables at 40 ps input slew, loads up to 50 fF, area and leakage.")
    lines.append(f"{'cell':<20} {'C_in fF':>8} {'R_b kOhm':>9} {'t0 ps':>7} {'R_b*C_in ps':>12} {'area um2':>9} "
                 f"{'leak nW':>8}")
    for name in sorted(buffers, key=lambda n: (n[-1], int(re.search(r"x(\d+)", n).group(1)))):
        cell = buffers[name]
        resistance, intrinsic = Repeater(cell, 0.0, 0.0).drive()
        c_in = cell["pins"]["A"]["capacitance"]
        lines.append(f"{name:<20} {c_in:8.3f} {resistance:9.3f} {intrinsic:7.1f} {resistance * c_in:12.2f} "
                     f"{cell['area']:9.4f} {cell['leakage'] / 1000:8.2f}")
    lines.append("")

    # spacing per layer
    lines.append("Spacing per layer with set RC, in um. classic is sqrt(2 R_b C_in / (r c)), and with t0 adds the")
    lines.append("intrinsic delay, sqrt(2 (t0 + R_b C_in) / (r c)). optimum is the length of least delay per mm")
    lines.append("in a chain of equal segments, from the tables with Elmore wires. slew is the longest segment")
    lines.append(f"whose far-end slew stays under {limit:.0f} ps ({args.slew_limit:.0f} ps less {args.slew_margin:.0f}%).")
    lines.append(f"{'cell':<20} {'layer':<6} {'classic':>8} {'with t0':>8} {'optimum':>8} {'ps/mm':>7} "
                 f"{'slew':>6} {'ps/mm':>7} {'shorter':>8}")
    spacing = {}
    for name in [buffer_name(size, suffix) for suffix in THRESHOLDS for size in BUFFERS]:
        for layer in ("M4", "M5", "M6", "M7"):
            r, c = set_rc[layer]
            repeater = Repeater(buffers[name], r, c)
            resistance, intrinsic = repeater.drive()
            classic = math.sqrt(2 * resistance * repeater.c_in / (r * c))
            with_intrinsic = math.sqrt(2 * (intrinsic + resistance * repeater.c_in) / (r * c))
            best, (delay, _) = repeater.optimal_length()
            longest = repeater.slew_length(limit)
            slew_delay = repeater.steady(longest)[0] if longest else float("nan")
            shorter = "slew" if longest and longest < best else "optimum"
            spacing[(name, layer)] = (best, longest)
            lines.append(f"{name:<20} {layer:<6} {classic:8.1f} {with_intrinsic:8.1f} {best:8d} "
                         f"{1000 * delay / best:7.0f} {longest or 0:6d} {1000 * slew_delay / longest:7.0f} {shorter:>8}")
    lines.append("")

    # count per bus
    groups = collections.defaultdict(list)
    for bit in bits:
        groups[(bit["segment"], bit["slice"])].append(bit)
    lines.append(f"Repeaters per bus with {args.cell}, on the layer mix that each bus uses now (r and c weighted by")
    lines.append("its routed length on M2 to M7). A bit of length L takes ceil(L / spacing) - 1 repeaters, at the")
    lines.append("optimum spacing (opt) or the slew-limited one (slew). routed is the 1.2 wire of the bit, distance")
    lines.append("its pins' Manhattan distance. repair and hold are the 1.2 cells on the bus, area that of the")
    lines.append("repair cells now and of the repeaters at the slew spacing on the routed length. worst is the wire")
    lines.append("and repeater delay of the longest routed bit at SS, at each spacing.")
    lines.append(f"{'segment':<50} {'slice':>5} {'bits':>4} {'opt':>4} {'slew':>4} {'n opt':>6} {'n slew':>6} "
                 f"{'n dist':>6} {'repair':>6} {'hold':>5} {'area now':>8} {'area plan':>9} {'worst opt':>9} "
                 f"{'worst slew':>10}")
    totals = collections.Counter()
    spacings = {}
    for (segment, slice_index), members in groups.items():
        lengths = {layer: sum(float(b[f"{layer}_um"]) for b in members) for layer in LAYERS}
        total = sum(lengths.values())
        r = sum(set_rc[layer][0] * lengths[layer] for layer in LAYERS) / total
        c = sum(set_rc[layer][1] * lengths[layer] for layer in LAYERS) / total
        repeater = Repeater(buffers[args.cell], r, c)
        best, _ = repeater.optimal_length()
        longest = repeater.slew_length(limit)
        spacings[(segment, slice_index)] = (best, longest)

        # count the repeaters and time the longest bit
        counts = {}
        for key, step, column in (("opt", best, "routed_um"), ("slew", longest, "routed_um"),
                                  ("dist", longest, "distance_um")):
            counts[key] = sum(max(0, math.ceil(float(b[column]) / step) - 1) for b in members)
        worst = max(float(b["routed_um"]) for b in members)
        delays = {}
        for key, step in (("opt", best), ("slew", longest)):
            pieces = max(1, math.ceil(worst / step))
            delays[key] = repeater.steady(worst / pieces)[0] * pieces
        repair = sum(sum(int(b[kind]) for kind in ("load_slew", "max_length", "wire", "rebuffer")) for b in members)
        hold = sum(int(b["hold"]) for b in members)
        area_now = sum(float(b["repair_area_um2"]) for b in members)
        area_plan = counts["slew"] * buffers[args.cell]["area"]
        totals.update({"bits": len(members), "opt": counts["opt"], "slew": counts["slew"], "dist": counts["dist"],
                       "repair": repair, "hold": hold, "area_now": area_now, "area_plan": area_plan})
        lines.append(f"{segment:<50} {slice_index:>5} {len(members):4d} {best:4d} {longest:4d} {counts['opt']:6d} "
                     f"{counts['slew']:6d} {counts['dist']:6d} {repair:6d} {hold:5d} {area_now:8.1f} "
                     f"{area_plan:9.1f} {delays['opt']:9.0f} {delays['slew']:10.0f}")
    lines.append(f"{'all buses':<50} {'':>5} {totals['bits']:4d} {'':>4} {'':>4} {totals['opt']:6d} "
                 f"{totals['slew']:6d} {totals['dist']:6d} {totals['repair']:6d} {totals['hold']:5d} "
                 f"{totals['area_now']:8.1f} {totals['area_plan']:9.1f}")
    lines.append("")
    lines.append("repair counts load_slew, max_length, wire and rebuffer cells. Port buffers stay and are not counted.")
    lines.append("")

    # buses of the plan
    lines.append(f"Buses of the plan with {args.cell}: per bit, the typical (median) and longest distance and routed")
    lines.append("length in um, the three main layers by routed share, the 1.2 repair and hold cells, the spacing")
    lines.append("range over the slices, and the repeaters at the optimum and the slew-limited spacing.")
    lines.append(f"{'bus':<50} {'bits':>4} {'dist':>11} {'routed':>11} {'layers':<20} {'repair':>6} {'hold':>5} "
                 f"{'opt':>7} {'slew':>7} {'n opt':>6} {'n slew':>6}")
    for label, segment, slices in BUSES:
        members = [b for b in bits if b["segment"] == segment and b["slice"] in slices]
        if not members:
            say(f"FAIL: no bits for {label}")
            return 1
        distances = sorted(float(b["distance_um"]) for b in members)
        routed = sorted(float(b["routed_um"]) for b in members)
        lengths = collections.Counter({layer: sum(float(b[f"{layer}_um"]) for b in members) for layer in LAYERS})
        total = sum(lengths.values())
        main = " ".join(f"{layer} {100 * length / total:.0f}%" for layer, length in lengths.most_common(3))
        repair = sum(int(b[kind]) for b in members for kind in ("load_slew", "max_length", "wire", "rebuffer"))
        hold = sum(int(b["hold"]) for b in members)
        steps = [spacings[(segment, index)] for index in slices]
        counts = {"opt": 0, "slew": 0}
        for bit in members:
            best, longest = spacings[(segment, bit["slice"])]
            counts["opt"] += max(0, math.ceil(float(bit["routed_um"]) / best) - 1)
            counts["slew"] += max(0, math.ceil(float(bit["routed_um"]) / longest) - 1)
        opt = f"{min(s[0] for s in steps)}-{max(s[0] for s in steps)}"
        slew = f"{min(s[1] for s in steps)}-{max(s[1] for s in steps)}"
        lines.append(f"{label:<50} {len(members):4d} {statistics.median(distances):5.0f}/{distances[-1]:<5.0f} "
                     f"{statistics.median(routed):5.0f}/{routed[-1]:<5.0f} {main:<20} "
                     f"{repair / len(members):6.2f} {hold / len(members):5.2f} {opt:>7} {slew:>7} "
                     f"{counts['opt']:6d} {counts['slew']:6d}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
        say(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
