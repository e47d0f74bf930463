#!/usr/bin/env python3
# Power of the top by cell class, and the power of a repair plan

import argparse
import collections
import csv
import glob
import json
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_classes  # noqa: E402
import liberty_tables  # noqa: E402

GENERATOR = "scripts/repair_power.py"
NLDM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
THRESHOLDS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}

# Kinds of the plan: the census kind of the cells they hold.
KINDS = [
    ("synthesized logic", "logic", None),
    ("scan additions", "scan", None),
    ("clock tree buffers and gates", "clock", None),
    ("hold", "hold", None),
    ("load_slew", "repair", "slew and load repair"),
    ("max_length", "repair", "wire length repair"),
    ("wire", "repair", "long wire repair"),
    ("rebuffer", "repair", "setup repair"),
    ("port buffers", "repair", ("input port buffer", "output port buffer", "port or net buffer")),
    ("tie copies", "repair", "tie copy"),
    ("planned repeaters", "repair", "planned bus repeater"),
    ("spare cells", "spare", None),
]

SCENARIOS = [
    ("remove 9,000 load_slew and 2,000 hold, add 1,500 repeaters",
     {"load_slew": 9000, "hold": 2000}, 1500, 0, 0),
    ("remove the buses' repair cells, add 299 repeaters",
     {"load_slew.bus": "all", "max_length.bus": "all", "wire.bus": "all", "rebuffer.bus": "all"}, 299, 0, 0),
    ("remove the buses' repair cells, add 887 repeaters",
     {"load_slew.bus": "all", "max_length.bus": "all", "wire.bus": "all", "rebuffer.bus": "all"}, 887, 0, 0),
    ("as the line above, with every other load_slew and 2,000 hold",
     {"load_slew": "all", "max_length.bus": "all", "wire.bus": "all", "rebuffer.bus": "all", "hold": 2000},
     887, 0, 0),
    ("remove 9,000 load_slew and 2,000 hold, add 900 repeaters, 500 SLVT to LVT",
     {"load_slew": 9000, "hold": 2000}, 900, 500, 0),
]


class PowerError(Exception):
    pass


def say(text):
    print(f"repair_power: {text}", flush=True)


def read_activity(path):
    """Toggle density (per second) of each pin and port that the workload set."""
    density = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}\s*$')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                density[match.group(1).replace("\\", "")] = float(match.group(2))
            elif line.startswith("set "):
                raise PowerError(f"unread activity line: {line.strip()[:80]}")
    if not density:
        raise PowerError(f"no activity in {path}")
    return density


def read_instances(path):
    rows = {}
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        expected = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
        if not expected <= set(reader.fieldnames or []):
            raise PowerError(f"{path} lacks the columns {' '.join(sorted(expected))}")
        for row in reader:
            rows[row["instance"]] = {key: float(row[key]) if key.endswith("_w") else row[key] for key in row}
    return rows


def read_typical_libraries():
    """Input pin capacitances and leakage of every cell at TT, all thresholds."""
    cells = {}
    voltage = None
    paths = []
    for threshold in THRESHOLDS.values():
        paths += sorted(glob.glob(os.path.join(NLDM, f"asap7sc7p5t_*_{threshold}_TT_nldm_*.lib*")))
    if not paths:
        raise PowerError(f"no TT Liberty under {NLDM}")
    for path in paths:
        library = liberty_tables.read_cells(path, arcs=False)
        voltage = voltage or library["voltage"]
        if library["voltage"] != voltage:
            raise PowerError(f"{path} is at {library['voltage']} V, not {voltage} V")
        cells.update(library["cells"])
    return cells, voltage, len(paths)


def threshold_of(master):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    return match.group(1) if match else None


def twin(master, threshold):
    return re.sub(r"_ASAP7_75t_(SL|L|R)$", f"_ASAP7_75t_{threshold}", master)


def bus_cells(path):
    """Names of the repair and hold cells on the long buses."""
    names = set()
    with open(path) as handle:
        if "bus_survey" not in handle.readline():
            raise PowerError(f"{path} was not written by the bus survey")
        for row in csv.DictReader(handle, delimiter="\t"):
            names.update(name for name in row["cells"].split(",") if re.match(r"[a-z_]+\d+$", name))
    return names


def main():
    parser = argparse.ArgumentParser(description="Power of the top by cell class, and a repair plan's power.")
    parser.add_argument("run", help="folder of a sign-off run with the power check (report.json, power/, activity/)")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--sdc", action="append", default=[])
    parser.add_argument("--bits", help="per-bit table of the bus survey, to split repair cells on the buses")
    parser.add_argument("--remove", action="append", default=[], metavar="KIND=N",
                        help="cells removed, by kind (load_slew, hold, rebuffer, ...; KIND.bus or KIND.other "
                             "for those on the long buses or elsewhere; N may be all)")
    parser.add_argument("--repeaters", type=int, default=0, help="repeaters added")
    parser.add_argument("--repeater-cell", default="BUFx4_ASAP7_75t_R")
    parser.add_argument("--repeater-load", type=float, default=40.0, help="load of one repeater, fF")
    parser.add_argument("--slvt-to-lvt", type=int, default=0, help="SLVT cells swapped to LVT")
    parser.add_argument("--lvt-to-rvt", type=int, default=0, help="LVT cells swapped to RVT")
    parser.add_argument("--classes-only", action="store_true",
                        help="write the power by class of the run's layout alone, with no plan")
    parser.add_argument("--scenarios", action="store_true", help="print the plan's scenario table")
    parser.add_argument("--out", help="report to write")
    args = parser.parse_args()

    # read the run
    report_path = os.path.join(args.run, "report.json")
    instances_path = os.path.join(args.run, "power", "instances.tsv")
    activity_path = os.path.join(args.run, "activity", "activity.tcl")
    for path in [report_path, instances_path, activity_path, args.def_file] + args.netlist + args.lef + args.sdc:
        if not os.path.isfile(path):
            say(f"FAIL: file not found: {path}")
            return 1
    try:
        with open(report_path) as handle:
            figures = json.load(handle)["figures"]
        baseline = figures["power_mw"]
        instances = read_instances(instances_path)
        density = read_activity(activity_path)
        libraries, voltage, library_count = read_typical_libraries()
        on_buses = bus_cells(args.bits) if args.bits else set()
    except (PowerError, liberty_tables.LibertyError, KeyError, ValueError, OSError) as error:
        say(f"FAIL: {error}")
        return 1
    say(f"{len(instances)} instances, {len(density)} pins with activity, {len(libraries)} cells from "
        f"{library_count} TT libraries at {voltage} V, {len(on_buses)} cells on the long buses")

    # classify the layout as the census does
    lefs = cell_classes.platform_lefs() + args.lef
    clock_ports = cell_classes.clock_ports_from_sdc(args.sdc)
    try:
        layout = cell_classes.Layout(args.def_file, lefs, args.netlist, clock_ports)
    except (cell_classes.LayoutError, OSError) as error:
        say(f"FAIL: cannot read the layout: {error}")
        return 1
    pins_of = collections.defaultdict(list)
    for net, pins in layout.design["nets"].items():
        for inst, pin in pins:
            pins_of[inst].append(pin)

    # power and input pin power of every standard cell
    members = collections.defaultdict(list)
    missing_activity = 0
    for component in layout.components:
        key, kind, reason = cell_classes.classify(layout, component)
        if key is None:
            say(f"FAIL: {reason}")
            return 1
        if key in ("tap", "fill", "macro"):
            continue
        name = component["name"]
        row = instances.get(name)
        if row is None:
            say(f"FAIL: {name} is not in {instances_path}")
            return 1
        cell = libraries.get(component["master"])
        if cell is None:
            say(f"FAIL: no TT Liberty for {component['master']}")
            return 1
        input_power = 0.0
        for pin in pins_of[name]:
            entry = cell["pins"].get(pin)
            if entry is None or entry["direction"] != "input":
                continue
            toggles = density.get(f"{name}.{pin}")
            if toggles is None:
                missing_activity += 1
                continue
            input_power += 0.5 * entry["capacitance"] * 1e-15 * voltage ** 2 * toggles
        label = None
        for plan_kind, census_key, census_kind in KINDS:
            kinds = census_kind if isinstance(census_kind, tuple) else (census_kind,)
            if census_key == key and (census_kind is None or kind in kinds):
                label = plan_kind
        if label is None:
            say(f"FAIL: {name} ({key}, {kind}) fits no kind of the plan")
            return 1
        members[label].append({"name": name, "master": component["master"], "internal": row["internal_w"],
                               "switching": row["switching_w"], "leakage": row["leakage_w"],
                               "input": input_power, "bus": name in on_buses})
    if missing_activity:
        say(f"FAIL: {missing_activity} input pins have no activity")
        return 1

    lines = [f"# Power of the top by cell class, written by {GENERATOR}",
             f"# from {args.run} (power_mw {baseline:.2f}, mode func, corner TT) and {args.def_file}", ""]

    # classes
    lines.append("Power by class in mW. internal, switching and leakage are the instances' own, as the power")
    lines.append("check splits them: switching is that of the nets that the cell drives (wire and load pins).")
    lines.append("input is the part of the drivers' switching that charges the cell's own input pins,")
    lines.append(f"C_in V^2 / 2 times the pin's toggles per second, at {voltage} V. The saving per removed")
    lines.append("cell, in uW, is internal + leakage + input: its output wire still switches, now from its driver.")
    lines.append(f"{'kind':<30} {'cells':>6} {'internal':>9} {'switching':>9} {'leakage':>8} {'total':>8} "
                 f"{'input':>7} {'saving/cell':>11} {'total/cell':>10}")
    savings = {}
    sums = collections.Counter()
    for plan_kind, _, _ in KINDS:
        groups = [(plan_kind, members[plan_kind])]
        if on_buses and any(m["bus"] for m in members[plan_kind]):
            groups += [(f"{plan_kind}.bus", [m for m in members[plan_kind] if m["bus"]]),
                       (f"{plan_kind}.other", [m for m in members[plan_kind] if not m["bus"]])]
        for label, cells in groups:
            if not cells:
                continue
            total = {field: sum(m[field] for m in cells) for field in ("internal", "switching", "leakage", "input")}
            saving = (total["internal"] + total["leakage"] + total["input"]) / len(cells)
            savings[label] = saving
            whole = total["internal"] + total["switching"] + total["leakage"]
            if "." not in label:
                sums.update(total)
                sums["cells"] += len(cells)
            indent = "  " if "." in label else ""
            lines.append(f"{indent + label:<30} {len(cells):6d} {total['internal'] * 1e3:9.4f} "
                         f"{total['switching'] * 1e3:9.4f} {total['leakage'] * 1e3:8.4f} {whole * 1e3:8.4f} "
                         f"{total['input'] * 1e3:7.4f} {saving * 1e6:11.3f} {whole / len(cells) * 1e6:10.3f}")
    standard = sums["internal"] + sums["switching"] + sums["leakage"]
    lines.append(f"{'standard cells':<30} {sums['cells']:6d} {sums['internal'] * 1e3:9.4f} "
                 f"{sums['switching'] * 1e3:9.4f} {sums['leakage'] * 1e3:8.4f} {standard * 1e3:8.4f} "
                 f"{sums['input'] * 1e3:7.4f}")
    rest = baseline - standard * 1e3
    lines.append(f"{'macros, partitions and SRAMs':<30} {'':>6} {'':>9} {'':>9} {'':>8} {rest:8.4f}")
    lines.append(f"{'power_mw of the run':<30} {'':>6} {'':>9} {'':>9} {'':>8} {baseline:8.4f}")
    lines.append("")

    # A layout's own table of classes ends here.
    if args.classes_only:
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        say(f"wrote {args.out}")
        return 0

    # the repeater that the plan adds
    cell = libraries.get(args.repeater_cell)
    if cell is None:
        say(f"FAIL: no TT Liberty for {args.repeater_cell}")
        return 1
    path = glob.glob(os.path.join(NLDM, f"asap7sc7p5t_INVBUF_{THRESHOLDS[threshold_of(args.repeater_cell)]}"
                                        f"_TT_nldm_*.lib*"))[0]
    timed = liberty_tables.read_cells(path, {args.repeater_cell})["cells"][args.repeater_cell]
    # The power check adds the VDD and the VSS groups of the kit's internal
    # power, so the repeater's energy does the same.
    energy = sum(0.5 * (liberty_tables.lookup(group["rise_power"], 20.0, args.repeater_load)
                        + liberty_tables.lookup(group["fall_power"], 20.0, args.repeater_load))
                 for group in timed["power"]["A"])
    bus_toggles = [density[f"{m['name']}.A"] for plan_kind in ("load_slew", "rebuffer")
                   for m in members[plan_kind] if m["bus"] and f"{m['name']}.A" in density]
    if not bus_toggles:
        say("FAIL: no toggles found on the buses' repair cells")
        return 1
    toggles = statistics.mean(bus_toggles)
    repeater_internal = energy * 1e-15 * toggles
    repeater_input = 0.5 * cell["pins"]["A"]["capacitance"] * 1e-15 * voltage ** 2 * toggles
    repeater_leakage = cell["leakage"] * 1e-12
    repeater = repeater_internal + repeater_input + repeater_leakage
    same = [m for m in members["load_slew"] if m["bus"] and m["master"] == args.repeater_cell]
    lines.append(f"Added repeater {args.repeater_cell} at TT: {energy:.3f} fJ per transition at 20 ps and "
                 f"{args.repeater_load:.0f} fF, {toggles / 1e6:.1f} M toggles/s")
    lines.append(f"(the mean over the buses' repair cells), so internal {repeater_internal * 1e6:.3f} uW, input "
                 f"{repeater_input * 1e6:.3f} uW, leakage {repeater_leakage * 1e6:.4f} uW:")
    lines.append(f"{repeater * 1e6:.3f} uW per repeater. The {len(same)} {args.repeater_cell} load_slew cells on "
                 f"the buses now average "
                 + (f"{statistics.mean(m['internal'] + m['leakage'] + m['input'] for m in same) * 1e6:.3f} uW."
                    if same else "nothing, as there are none."))
    lines.append("")

    # threshold swaps
    lines.append("Leakage change per swapped cell at TT, over the top's own cells of each threshold. liberty is the")
    lines.append("difference of the two cells' state-free leakage, run scales each cell's leakage in the run by the")
    lines.append("ratio of those values, and the prediction uses run.")
    swaps = {}
    for source, target, label in (("SL", "L", "SLVT to LVT"), ("L", "R", "LVT to RVT")):
        plain = []
        scaled = []
        for plan_kind, _, _ in KINDS:
            for m in members[plan_kind]:
                if threshold_of(m["master"]) != source:
                    continue
                other = libraries.get(twin(m["master"], target))
                own = libraries[m["master"]]["leakage"]
                if other is None or not own:
                    continue
                plain.append((other["leakage"] - own) * 1e-12)
                scaled.append(m["leakage"] * (other["leakage"] / own - 1))
        if not plain:
            say(f"FAIL: no {label} pairs found")
            return 1
        swaps[label] = statistics.mean(scaled)
        lines.append(f"  {label:<12} {len(plain):6d} cells, liberty {statistics.mean(plain) * 1e9:8.3f} nW, run "
                     f"{swaps[label] * 1e9:8.3f} nW per cell, {sum(scaled) * 1e3:8.4f} mW if all were swapped")
    lines.append("")

    def predict(removed, repeaters, slvt, lvt):
        change = 0.0
        for label, count in removed.items():
            if label not in savings:
                raise PowerError(f"unknown kind {label}; known: {' '.join(sorted(savings))}")
            pool = len(members[label.split(".")[0]]) if "." not in label else \
                sum(1 for m in members[label.split(".")[0]] if m["bus"] == label.endswith(".bus"))
            if count == "all":
                count = pool
            if count > pool:
                raise PowerError(f"{count} {label} cells removed, only {pool} exist")
            change -= count * savings[label]
        change += repeaters * repeater + slvt * swaps["SLVT to LVT"] + lvt * swaps["LVT to RVT"]
        return baseline + change * 1e3, change * 1e3

    # scenarios and the asked prediction
    try:
        if args.scenarios:
            lines.append("Scenarios, power_mw from the run's figure:")
            lines.append(f"{'scenario':<72} {'change mW':>9} {'power_mw':>9}")
            for label, removed, repeaters, slvt, lvt in SCENARIOS:
                total, change = predict(removed, repeaters, slvt, lvt)
                lines.append(f"{label:<72} {change:9.3f} {total:9.3f}")
            lines.append("")
        removed = {}
        for entry in args.remove:
            kind, _, count = entry.partition("=")
            removed[kind] = "all" if count == "all" else removed.get(kind, 0) + int(count)
        total, change = predict(removed, args.repeaters, args.slvt_to_lvt, args.lvt_to_rvt)
    except (PowerError, ValueError) as error:
        say(f"FAIL: {error}")
        return 1
    asked = ", ".join(f"{count} {kind}" for kind, count in removed.items()) or "nothing"
    lines.append(f"Asked: remove {asked}, add {args.repeaters} repeaters, swap {args.slvt_to_lvt} SLVT to LVT "
                 f"and {args.lvt_to_rvt} LVT to RVT.")
    lines.append(f"predicted power_mw {total:.3f} ({change:+.3f} mW)")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
        say(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
