#!/usr/bin/env python3
# Crosstalk glitch estimate

import argparse
import collections
import heapq
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty_tables  # noqa: E402

UNITS_FF = {"FF": 1.0, "PF": 1e3, "NF": 1e6, "UF": 1e9}
UNITS_OHM = {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}
CLASSES = ["clock", "reset", "test", "tap"]
PARTS = ["u_part0", "u_part1", "u_part2", "u_part3"]
LIBRARY_GROUPS = [("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"),
                  ("SIMPLE", "211120.lib.gz"), ("SEQ", "220123.lib")]
VT_OF_SUFFIX = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

NUMBER = r"-?[0-9]+(?:\.[0-9]+)?"
DRIVER_LINE = re.compile(rf"^DRIVER (\S+) (\S+) ([01X]) ({NUMBER}|-) ({NUMBER}|-)$")
VICTIM_LINE = re.compile(rf"^VICTIM ({'|'.join(CLASSES)}) (\S+) (high|low|both) ({NUMBER})$")


class GlitchError(Exception):
    pass


def say(text):
    print(f"glitch: {text}", flush=True)


def plain(name):
    return name.replace("\\", "")


# Sign-off parasitics

class Spef:
    """Nets of one SPEF, with their capacitors, resistors and connections."""

    def __init__(self, path):
        self.path = path
        self.names = {}
        self.total = {}
        self.ground = collections.Counter()
        self.couplings = collections.defaultdict(list)
        self.resistors = collections.defaultdict(list)
        self.connections = collections.defaultdict(list)
        self.pin_net = {}
        self.c_scale = None
        self.r_scale = None
        self.read()

    def name(self, token):
        if token.startswith("*"):
            if token[1:] not in self.names:
                raise GlitchError(f"{self.path}: {token} is not in the name map")
            return self.names[token[1:]]
        return plain(token)

    def node(self, token):
        head, _, tail = token.rpartition(":")
        if not head:
            return self.name(token)
        return f"{self.name(head)}:{tail}"

    def read(self):
        if not os.path.exists(self.path):
            raise GlitchError(f"cannot read {self.path}: no such file")
        section = None
        net = None
        with open(self.path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words or words[0].startswith("//"):
                    continue
                key = words[0]
                where = f"{self.path}:{number}"
                if key == "*C_UNIT":
                    unit = words[2].upper() if len(words) > 2 else ""
                    if unit not in UNITS_FF:
                        raise GlitchError(f"{where}: capacitance unit {' '.join(words[1:])}")
                    self.c_scale = float(words[1]) * UNITS_FF[unit]
                elif key == "*R_UNIT":
                    unit = words[2].upper() if len(words) > 2 else ""
                    if unit not in UNITS_OHM:
                        raise GlitchError(f"{where}: resistance unit {' '.join(words[1:])}")
                    self.r_scale = float(words[1]) * UNITS_OHM[unit]
                elif key == "*NAME_MAP":
                    section = "map"
                elif key == "*PORTS":
                    section = "ports"
                elif key == "*D_NET":
                    if self.c_scale is None or self.r_scale is None:
                        raise GlitchError(f"{self.path}: no *C_UNIT or *R_UNIT before the first net")
                    if len(words) != 3:
                        raise GlitchError(f"{where}: unparsed line: {line.strip()}")
                    net = self.name(words[1])
                    self.total[net] = float(words[2]) * self.c_scale
                    section = None
                elif key in ("*CONN", "*CAP", "*RES"):
                    if net is None:
                        raise GlitchError(f"{where}: {key} outside a net")
                    section = key
                elif key == "*END":
                    section = None
                    net = None
                elif section == "map" and key.startswith("*") and len(words) == 2:
                    self.names[key[1:]] = plain(words[1])
                elif section == "ports" and len(words) >= 2 and words[1] in ("I", "O", "B"):
                    continue
                elif section == "*CONN" and key in ("*P", "*I"):
                    self.connection(net, words, where, line)
                elif section == "*CAP" and len(words) in (3, 4):
                    self.capacitor(net, words, where, line)
                elif section == "*RES" and len(words) == 4:
                    self.resistors[net].append((self.node(words[1]), self.node(words[2]),
                                                self.number(words[3], where, line) * self.r_scale))
                elif key.startswith("*") and section in (None, "map") and key not in ("*P", "*I"):
                    # header keywords: *SPEF, *DESIGN, *T_UNIT and the like
                    continue
                else:
                    raise GlitchError(f"{where}: unparsed line: {line.strip()}")
        if not self.total:
            raise GlitchError(f"{self.path}: no *D_NET found")

    @staticmethod
    def number(text, where, line):
        try:
            return float(text)
        except ValueError:
            raise GlitchError(f"{where}: unparsed line: {line.strip()}") from None

    def connection(self, net, words, where, line):
        if len(words) < 3 or words[2] not in ("I", "O", "B"):
            raise GlitchError(f"{where}: unparsed line: {line.strip()}")
        if words[0] == "*P":
            port = self.name(words[1])
            self.connections[net].append(("port", port, words[2], None))
            self.pin_net[port] = net
            return
        instance, _, pin = words[1].rpartition(":")
        instance = self.name(instance)
        cell = words[words.index("*D") + 1] if "*D" in words else None
        self.connections[net].append((instance, pin, words[2], cell))
        self.pin_net[f"{instance}:{pin}"] = net

    def capacitor(self, net, words, where, line):
        value = self.number(words[-1], where, line) * self.c_scale
        if len(words) == 3:
            self.ground[net] += value
        elif value > 0.0:
            self.couplings[net].append((self.node(words[1]), self.node(words[2]), value))

    def node_net(self, node):
        if node in self.pin_net:
            return self.pin_net[node]
        head, _, tail = node.rpartition(":")
        if head in self.total:
            return head
        if not head and node in self.total:
            return node
        return None


class Layout:
    """The level's SPEFs joined at the partition pins into whole nets."""

    def __init__(self, level, part_spef, top_spef=None):
        self.level = level
        self.part = part_spef
        self.top = top_spef
        self.scopes = {"": top_spef} if level == "flat" else {"": part_spef}
        self.drivers = {}
        if level == "flat":
            for part in PARTS:
                self.scopes[part + "/"] = part_spef

    @staticmethod
    def flat_node(scope, node):
        head, _, tail = node.rpartition(":")
        if head:
            return f"{scope}{head}/{tail}"
        return f"{scope}{node}"

    def segment_of_pin(self, pin):
        """SPEF segment that holds a flat pin or port name."""
        for scope, spef in self.scopes.items():
            if scope and not pin.startswith(scope):
                continue
            local = pin[len(scope):]
            instance, _, port = local.rpartition("/")
            key = f"{instance}:{port}" if instance else local
            if key in spef.pin_net:
                return (scope, spef.pin_net[key])
        return None

    def joined(self, segment):
        """Every segment of the whole net, through partition pins."""
        found = [segment]
        seen = {segment}
        for scope, net in found:
            spef = self.scopes[scope]
            for instance, pin, direction, cell in spef.connections[net]:
                other = None
                if self.level == "flat" and scope == "" and instance in PARTS:
                    if pin in self.part.pin_net:
                        other = (instance + "/", self.part.pin_net[pin])
                elif self.level == "flat" and scope and instance == "port":
                    if f"{scope[:-1]}:{pin}" in self.top.pin_net:
                        other = ("", self.top.pin_net[f"{scope[:-1]}:{pin}"])
                if other is not None and other not in seen:
                    seen.add(other)
                    found.append(other)
        return found

    def driver(self, segments):
        """Flat name of the leaf output or input port that drives a whole net."""
        for scope, net in segments:
            for instance, pin, direction, cell in self.scopes[scope].connections[net]:
                if instance == "port":
                    if direction == "I" and not scope:
                        return pin
                elif direction == "O" and not (self.level == "flat" and not scope and instance in PARTS):
                    return f"{scope}{instance}/{pin}"
        return None

    def segment_driver(self, segment):
        if segment not in self.drivers:
            self.drivers[segment] = self.driver(self.joined(segment))
        return self.drivers[segment]

    def receivers(self, segments):
        nodes = []
        for scope, net in segments:
            for instance, pin, direction, cell in self.scopes[scope].connections[net]:
                if instance == "port":
                    if direction == "O" and not scope:
                        nodes.append(pin)
                elif direction == "I" and not (self.level == "flat" and not scope and instance in PARTS):
                    nodes.append(f"{scope}{instance}/{pin}")
        return nodes


# Holding resistance

class Library:
    """Output resistance of kit cells from their transition tables."""

    def __init__(self, platform, corner):
        self.folder = os.path.join(platform, "lib", "NLDM")
        self.corner = corner.upper()
        self.texts = {}
        self.cells = {}
        self.span = None

    def text(self, path):
        if path not in self.texts:
            if not os.path.exists(path):
                raise GlitchError(f"cannot read {path}")
            with liberty_tables.open_text(path) as handle:
                self.texts[path] = handle.read()
            text = self.texts[path]
            lower = liberty_tables.attribute(text[:20000], "slew_lower_threshold_pct_rise")
            upper = liberty_tables.attribute(text[:20000], "slew_upper_threshold_pct_rise")
            derate = liberty_tables.attribute(text[:20000], "slew_derate_from_library") or "1"
            if lower is None or upper is None:
                raise GlitchError(f"{path}: no slew thresholds")
            span = (float(upper) - float(lower)) / 100.0 / float(derate)
            if self.span is not None and abs(span - self.span) > 1e-9:
                raise GlitchError(f"{path}: slew thresholds differ from the other libraries'")
            self.span = span
            self.lower = float(lower)
            self.upper = float(upper)
        return self.texts[path]

    def cell(self, name):
        if name in self.cells:
            return self.cells[name]
        suffix = name.rsplit("_", 1)[-1]
        if suffix not in VT_OF_SUFFIX:
            raise GlitchError(f"cell {name} is not a kit cell")
        vt = VT_OF_SUFFIX[suffix]
        for group, release in LIBRARY_GROUPS:
            path = os.path.join(self.folder, f"asap7sc7p5t_{group}_{vt}_{self.corner}_nldm_{release}")
            text = self.text(path)
            match = re.search(r"\bcell\s*\(\s*\"?" + re.escape(name) + r"\"?\s*\)\s*\{", text)
            if not match:
                continue
            body = text[match.end():liberty_tables.block_end(text, match.start()) - 1]
            pins = {}
            for pin, inner in liberty_tables.groups(body, "pin"):
                if liberty_tables.attribute(inner, "direction") != "output":
                    continue
                tables = {"rise": [], "fall": []}
                for _, arc in liberty_tables.groups(inner, "timing"):
                    for edge in ("rise", "fall"):
                        entry = liberty_tables.table(arc, f"{edge}_transition")
                        if entry is not None:
                            tables[edge].append(entry)
                pins[pin] = tables
            self.cells[name] = pins
            return pins
        raise GlitchError(f"cell {name} is in no {self.corner} library of the kit")

    def resistance(self, name, pin, state):
        """kOhm: the slope of the output transition against load at the fastest input, over the
        last two loads, divided by the log of the threshold ratio. The weakest arc is taken. A
        cell with no timing at all (a tie cell) gives None."""
        pins = self.cell(name)
        if pin not in pins:
            raise GlitchError(f"cell {name} has no output {pin}")
        edges = ["rise", "fall"] if state == "both" else ["rise" if state == "high" else "fall"]
        ratio = math.log((100.0 - self.lower) / (100.0 - self.upper))
        worst = None
        for edge in edges:
            for entry in pins[pin][edge]:
                loads = entry["index_2"]
                row = entry["values"][0]
                if len(loads) < 2 or len(row) != len(loads):
                    raise GlitchError(f"cell {name} pin {pin}: {edge} transition table has no load axis")
                slope = (row[-1] - row[-2]) / (loads[-1] - loads[-2])
                value = slope / ratio
                worst = value if worst is None else max(worst, value)
        if worst is None and any(pins[pin][edge] for edge in ("rise", "fall")):
            raise GlitchError(f"cell {name} pin {pin}: no {'/'.join(edges)} transition table")
        return worst


# Timer sessions

class Session:
    def __init__(self, name):
        self.name = name
        self.drivers = {}
        self.victims = []


def read_session(folder, name):
    log = os.path.join(folder, f"{name}.log")
    status_file = os.path.join(folder, f"{name}.status")
    if not os.path.exists(log):
        raise GlitchError(f"{name}: no log")
    if not os.path.exists(status_file):
        raise GlitchError(f"{name}: no exit status")
    status = open(status_file).read().strip()
    if status == "124":
        raise GlitchError(f"{name}: timed out")
    if status.isdigit() and int(status) > 128:
        raise GlitchError(f"{name}: crashed with signal {int(status) - 128}")
    if status != "0":
        raise GlitchError(f"{name}: ended with exit {status}")
    session = Session(name)
    done = False
    with open(log) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line == f"glitch: DONE: {name}":
                done = True
            keyword = line.split(" ", 1)[0]
            if keyword == "DRIVER":
                match = DRIVER_LINE.match(line)
                if not match:
                    raise GlitchError(f"{name}.log:{number}: unparsed line: {line}")
                pin, cell, value, rise, fall = match.groups()
                session.drivers[plain(pin)] = (cell, value, rise, fall)
            elif keyword == "VICTIM":
                match = VICTIM_LINE.match(line)
                if not match:
                    raise GlitchError(f"{name}.log:{number}: unparsed line: {line}")
                kind, pin, state, load = match.groups()
                session.victims.append((kind, plain(pin), state, float(load)))
    if not done:
        raise GlitchError(f"{name}: the log does not end its run")
    if not session.drivers:
        raise GlitchError(f"{name}: no driver listed")
    return session


# Peak

def path_resistance(spefs, segments, start, ends):
    """Largest resistance from the driver node to a receiver node, in ohm."""
    graph = collections.defaultdict(list)
    for scope, net in segments:
        for first, second, value in spefs[scope].resistors[net]:
            a = Layout.flat_node(scope, first)
            b = Layout.flat_node(scope, second)
            graph[a].append((b, value))
            graph[b].append((a, value))
    if not graph:
        return 0.0
    distance = {start: 0.0}
    queue = [(0.0, start)]
    while queue:
        here, node = heapq.heappop(queue)
        if here > distance.get(node, math.inf):
            continue
        for other, value in graph[node]:
            if here + value < distance.get(other, math.inf):
                distance[other] = here + value
                heapq.heappush(queue, (here + value, other))
    reached = [distance[end] for end in ends if end in distance]
    if start not in graph or not reached:
        raise GlitchError(f"no resistor path from {start} to its receivers")
    return max(reached)


def estimate(layout, library, session, victim, port_driver):
    kind, pin, state, load_ff = victim
    segment = layout.segment_of_pin(pin)
    if segment is None:
        raise GlitchError(f"victim {pin}: no net of the SPEF holds it")
    segments = layout.joined(segment)
    scope, net = segment
    name = f"{scope}{net}"

    # capacitance
    wire = sum(layout.scopes[s].total[n] for s, n in segments)
    coupling = collections.Counter()
    for s, n in segments:
        spef = layout.scopes[s]
        for first, second, value in spef.couplings[n]:
            other = spef.node_net(second)
            if other == n:
                other = spef.node_net(first)
            if other is None:
                raise GlitchError(f"{name}: the coupling to {second} names no net")
            if other == n:
                continue
            coupling[(s, other)] += value
    coupled = sum(coupling.values())
    total = wire + load_ff

    # holding driver
    if pin not in session.drivers:
        raise GlitchError(f"victim {pin}: the timer lists no such driver")
    cell = session.drivers[pin][0]
    if cell == "port":
        cell = port_driver
        output = "Y"
    else:
        output = pin.rsplit("/", 1)[1]
    hold = library.resistance(cell, output, state)
    ends = layout.receivers(segments)
    wire_resistance = path_resistance(layout.scopes, segments, pin, ends) / 1000.0 if ends else 0.0

    # A tie cell has no timing table. Its net is given the bound of a
    # driver that does not hold at all, where each aggressor brings Cc/Ctotal.
    tau = math.inf if hold is None else (hold + wire_resistance) * total

    # aggressors, summed as if they switched together
    peak = 0.0
    aggressors = []
    quiet = 0
    for (s, other), value in coupling.items():
        key = layout.segment_driver((s, other))
        if key is None:
            raise GlitchError(f"{name}: aggressor {s}{other} has no driver in the SPEF")
        if key not in session.drivers:
            raise GlitchError(f"{name}: aggressor {s}{other}: the timer gives no figure for its driver {key}")
        _, value_at_driver, rise, fall = session.drivers[key]
        if value_at_driver in ("0", "1"):
            quiet += 1
            continue
        slews = [float(slew) for slew in (rise, fall) if slew != "-"]
        if not slews:
            raise GlitchError(f"{name}: aggressor {s}{other}: the timer gives no slew at {key}")
        slew = min(slews)
        ramp = max(slew / library.span, 1e-3)
        share = value / total
        if math.isinf(tau):
            part = share
        else:
            part = share * (tau / ramp) * (1.0 - math.exp(-ramp / tau)) if tau > 0 else 0.0
        peak += part
        aggressors.append((part, f"{s}{other}", value, slew))
    aggressors.sort(reverse=True)
    return {
        "net": name, "class": kind, "driver": pin, "cell": cell, "state": state,
        "hold_kohm": hold, "wire_kohm": wire_resistance, "wire_ff": wire, "pin_ff": load_ff,
        "coupling_ff": coupled, "share_pct": 100.0 * coupled / wire if wire > 0 else 0.0,
        "aggressors": aggressors, "quiet": quiet, "peak_pct": 100.0 * peak,
        "segments": len(segments),
    }


def main():
    parser = argparse.ArgumentParser(description="crosstalk glitch estimate on quiet nets")
    parser.add_argument("folder", help="folder of the timer sessions' logs; the tables are written there")
    parser.add_argument("--level", choices=["part", "flat"], required=True)
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
    parser.add_argument("--part-spef", nargs="+", required=True, help="CORNER=PATH of the partition's SPEF")
    parser.add_argument("--top-spef", nargs="*", default=[], help="CORNER=PATH of the top's SPEF")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                            "platforms", "asap7"))
    parser.add_argument("--port-driver", default="BUFx4_ASAP7_75t_R")
    parser.add_argument("--bar", type=float, default=25.0, help="peak limit in percent of VDD")
    parser.add_argument("--shown", type=int, default=5)
    parser.add_argument("--min-coupled", type=float, default=50.0,
                        help="least share in percent of the estimated nets that must have any coupling")
    parser.add_argument("--ports-judged-flat", action="store_true",
                        help="report, and leave to the flat level, a partition net driven from its port")
    arguments = parser.parse_args()

    try:
        failing = run(arguments)
    except GlitchError as error:
        say(f"FAIL: {error}")
        sys.exit(1)
    if failing:
        say(f"FAIL: {arguments.level}: {len(failing)} nets above {arguments.bar:.0f}% of VDD")
        for row in failing:
            say(f"FAIL: {row}")
        sys.exit(1)
    say(f"PASS: {arguments.level}: every net under {arguments.bar:.0f}% of VDD")


def spef_paths(options, label):
    paths = {}
    for option in options:
        corner, _, path = option.partition("=")
        if not path:
            raise GlitchError(f"{label} SPEF {option}: wanted CORNER=PATH")
        paths[corner.lower()] = path
    return paths


def run(arguments):
    part_paths = spef_paths(arguments.part_spef, "partition")
    top_paths = spef_paths(arguments.top_spef, "top")
    results = {}
    spefs = {}
    for corner in arguments.corners:
        if corner not in part_paths or (arguments.level == "flat" and corner not in top_paths):
            raise GlitchError(f"no SPEF given for {corner}")
        func = read_session(arguments.folder, f"{arguments.level}_func_{corner}")
        shift = read_session(arguments.folder, f"{arguments.level}_shift_{corner}")

        # Victims of func, and the clock nets of shift that func does not list
        victims = {pin: victim for victim in func.victims for pin in [victim[1]]}
        for victim in shift.victims:
            if victim[0] == "clock" and victim[1] not in victims:
                victims[victim[1]] = victim
        counts = collections.Counter(victim[0] for victim in victims.values())
        say(f"{arguments.level} {corner}: " + ", ".join(f"{counts[kind]} {kind}" for kind in CLASSES))
        if counts["clock"] == 0:
            raise GlitchError(f"{arguments.level} {corner}: no clock net found")

        # read the parasitics
        for path in [part_paths[corner]] + ([top_paths[corner]] if arguments.level == "flat" else []):
            if path not in spefs:
                say(f"reading {path}")
                spefs[path] = Spef(path)
                spef = spefs[path]
                say(f"{path}: {len(spef.total)} nets, {sum(spef.ground.values()):.1f} fF to ground, "
                    f"{sum(v for c in spef.couplings.values() for _, _, v in c):.1f} fF coupling")

                # An extraction written without couplings would read 0% on every net.
                if not any(spef.couplings.values()):
                    raise GlitchError(f"{path} holds no coupling capacitor, so every peak would read 0%")
        part = spefs[part_paths[corner]]
        top = spefs[top_paths[corner]] if arguments.level == "flat" else None
        layout = Layout(arguments.level, part, top)
        library = Library(arguments.platform, corner)

        rows = []
        for victim in victims.values():
            rows.append(estimate(layout, library, func, victim, arguments.port_driver))
        results[corner] = {row["driver"]: row for row in rows}
        coupled = sum(1 for row in rows if row["coupling_ff"] > 0.0)
        say(f"{arguments.level} {corner}: {coupled} of {len(rows)} nets have coupling")
        if 100.0 * coupled < arguments.min_coupled * len(rows):
            raise GlitchError(f"{arguments.level} {corner}: only {coupled} of the {len(rows)} estimated nets have "
                              f"any coupling, under {arguments.min_coupled:g}%, so the SPEF has lost couplings")
        worst = max(rows, key=peak_of)
        say(f"{arguments.level} {corner}: {len(rows)} nets, worst {worst['peak_pct']:.1f}% of VDD on "
            f"{worst['net']} ({worst['class']})")

    # the worse corner of each net
    table = []
    for pin in results[arguments.corners[0]]:
        by_corner = {corner: results[corner][pin] for corner in arguments.corners if pin in results[corner]}
        corner, row = max(by_corner.items(), key=lambda pair: peak_of(pair[1]))
        table.append((corner, row, by_corner))
    table.sort(key=lambda entry: -peak_of(entry[1]))
    path = os.path.join(arguments.folder, f"{arguments.level}_nets.tsv")
    with open(path, "w") as handle:
        columns = ["net", "class", "driver", "cell", "state", "segments", "wire_ff", "pin_ff", "coupling_ff",
                   "share_pct"]
        for corner in arguments.corners:
            columns += [f"share_pct_{corner}", f"hold_kohm_{corner}", f"wire_kohm_{corner}", f"peak_pct_{corner}"]
        columns += ["worst_corner", "peak_pct", "aggressors", "quiet_aggressors", "worst_aggressors"]
        handle.write("\t".join(columns) + "\n")
        for corner, row, by_corner in table:
            fields = [row["net"], row["class"], row["driver"], row["cell"], row["state"], str(row["segments"]),
                      f"{row['wire_ff']:.3f}", f"{row['pin_ff']:.3f}", f"{row['coupling_ff']:.3f}",
                      f"{row['share_pct']:.1f}"]
            for name in arguments.corners:
                entry = by_corner.get(name)
                fields += [f"{entry['share_pct']:.1f}", figure(entry["hold_kohm"], 3), figure(entry["wire_kohm"], 3),
                           figure(entry["peak_pct"], 2)]
            shown = "; ".join(f"{net} {value:.3f} fF {slew:.1f} ps" for _, net, value, slew in
                              row["aggressors"][:3])
            fields += [corner.upper(), figure(row["peak_pct"], 2), str(len(row["aggressors"])), str(row["quiet"]),
                       shown or "-"]
            handle.write("\t".join(fields) + "\n")
    say(f"{path}: {len(table)} nets")

    # worst of each class
    for kind in CLASSES:
        entries = [entry for entry in table if entry[1]["class"] == kind]
        above = sum(1 for entry in entries if peak_of(entry[1]) > arguments.bar)
        say(f"{arguments.level} {kind}: {len(entries)} nets, {above} above {arguments.bar:.0f}% of VDD")
        for corner, row, _ in entries[:arguments.shown]:
            print(f"WORST {arguments.level} {kind} {row['net']} {row['peak_pct']:.2f}% {corner.upper()} "
                  f"share {row['share_pct']:.1f}% hold {row['cell']} {figure(row['hold_kohm'], 2)} kOhm", flush=True)

    bounded = [row["net"] for _, row, _ in table if row["hold_kohm"] is None]
    if bounded:
        say(f"{arguments.level}: {len(bounded)} nets driven by cells without timing tables, given the bound "
            f"of an open driver: {' '.join(bounded)}")
    # A net that the partition's port drives has its real driver at the top,
    # where the flat level joins the two and judges the whole net.
    failing = []
    for corner, row, _ in table:
        if row["peak_pct"] <= arguments.bar:
            continue
        text = f"{row['net']} {row['class']} {row['peak_pct']:.2f}% of VDD at {corner.upper()}"
        if arguments.ports_judged_flat and "/" not in row["driver"]:
            say(f"{arguments.level}: {text} behind the assumed port driver, judged at the flat level")
            continue
        failing.append(text)
    return failing


def peak_of(row):
    return row["peak_pct"]


def figure(value, digits):
    return "-" if value is None else f"{value:.{digits}f}"


if __name__ == "__main__":
    main()
