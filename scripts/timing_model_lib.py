# Timing model tables and the probe of the routed block

import os
import re
import shlex
import subprocess

PROBE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "timing_model_probe.tcl")

CONSTRAINTS = {"setup_rising": ("setup", "rise"), "setup_falling": ("setup", "fall"),
               "hold_rising": ("hold", "rise"), "hold_falling": ("hold", "fall")}
DELAYS = {"rising_edge": "rise", "falling_edge": "fall"}
CLOCK_TREES = {"min_clock_tree_path": "clock_tree_min", "max_clock_tree_path": "clock_tree_max"}

CLOCK_AXES = ("related_pin_transition", "input_net_transition")
DATA_AXES = ("constrained_pin_transition",)
LOAD_AXES = ("total_output_net_capacitance",)


# Liberty reading

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = []
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    for match in TOKEN.finditer(text):
        word = match.group(0)
        if word.isspace() or word.startswith("/*") or word == "\\\n":
            continue
        yield word


def unquote(word):
    return word[1:-1] if word.startswith('"') and word.endswith('"') else word


def parse_liberty(path):
    """The top group of a Liberty file, with nested groups and attributes."""
    with open(path) as handle:
        words = list(tokens(handle.read()))
    position = 0

    def statement(parent):
        nonlocal position
        name = words[position]
        position += 1
        if words[position] == ":":
            position += 1
            value = []
            while words[position] not in (";", "}"):
                value.append(unquote(words[position]))
                position += 1
            if words[position] == ";":
                position += 1
            parent.attributes[name] = " ".join(value)
            return
        if words[position] != "(":
            raise ValueError(f"{path}: unexpected '{words[position]}' after '{name}'")
        position += 1
        arguments = []
        while words[position] != ")":
            if words[position] != ",":
                arguments.append(unquote(words[position]))
            position += 1
        position += 1
        if position < len(words) and words[position] == "{":
            position += 1
            group = Group(name, arguments)
            while words[position] != "}":
                statement(group)
            position += 1
            parent.groups.append(group)
        else:
            if position < len(words) and words[position] == ";":
                position += 1
            parent.complex.append((name, arguments))

    root = Group("file", [])
    while position < len(words):
        statement(root)
    return root


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


class Table:
    """One table of an arc, with its axes named by variable."""

    def __init__(self, group, templates):
        template = templates.get(group.arguments[0] if group.arguments else "scalar", {})
        self.axes = {}
        local = {name: arguments for name, arguments in group.complex}
        for number in (1, 2):
            variable = template.get(f"variable_{number}")
            index = local.get(f"index_{number}") or template.get(f"index_{number}")
            if variable and index:
                self.axes[variable] = numbers(" ".join(index))
        rows = [numbers(row) for row in local.get("values", [])]
        self.values = rows

    def axis(self, names):
        for name in names:
            if name in self.axes:
                return name, self.axes[name]
        return None, []

    def at(self, point):
        """The value at a point that lies on the table's own grid."""
        order = list(self.axes)
        positions = []
        for variable in order:
            values = self.axes[variable]
            matches = [number for number, value in enumerate(values) if abs(value - point[variable]) < 1e-6]
            if not matches:
                raise LookupError(f"{variable} {point[variable]} is not on the grid {values}")
            positions.append(matches[0])
        if not order:
            return self.values[0][0]
        if len(order) == 1:
            row = self.values[0] if len(self.values) == 1 else [row[0] for row in self.values]
            return row[positions[0]]
        return self.values[positions[0]][positions[1]]


def read_model(path):
    """Pins of the model's one cell, each with its arcs."""
    root = parse_liberty(path)
    libraries = root.children("library")
    if len(libraries) != 1:
        raise ValueError(f"{path} holds {len(libraries)} libraries")
    library = libraries[0]
    templates = {}
    for group in library.children("lu_table_template"):
        template = dict(group.attributes)
        for name, arguments in group.complex:
            template[name] = arguments
        templates[group.arguments[0]] = template
    cells = library.children("cell")
    if len(cells) != 1:
        raise ValueError(f"{path} holds {len(cells)} cells")
    pins = {}

    def add_pin(group):
        name = group.arguments[0]
        pin = {"direction": group.attributes.get("direction", ""), "arcs": [],
               "rise_capacitance": float(group.attributes.get("rise_capacitance",
                                                              group.attributes.get("capacitance", 0))),
               "fall_capacitance": float(group.attributes.get("fall_capacitance",
                                                              group.attributes.get("capacitance", 0)))}
        for timing in group.children("timing"):
            arc = {"related": timing.attributes.get("related_pin", ""),
                   "type": timing.attributes.get("timing_type", "combinational"),
                   "sense": timing.attributes.get("timing_sense", ""),
                   "early": "sdf_cond" in timing.attributes, "tables": {}}
            if arc["type"] in CLOCK_TREES:
                arc["related"] = name
            for table in timing.groups:
                arc["tables"][table.kind] = Table(table, templates)
            pin["arcs"].append(arc)
        pins[name] = pin

    for group in cells[0].groups:
        if group.kind == "pin":
            add_pin(group)
        elif group.kind == "bus":
            for member in group.children("pin"):
                add_pin(member)
    return cells[0].arguments[0], pins


def compared_arc(arc):
    """Whether the probe times an arc of this kind."""
    if arc["type"] in CLOCK_TREES:
        return arc["sense"] != "negative_unate"
    return arc["type"] in CONSTRAINTS or arc["type"] in DELAYS


def read_ports(netlist, top):
    """Directions and bits of the top module's ports."""
    with open(netlist) as handle:
        text = handle.read()
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise ValueError(f"{netlist} has no module {top}")
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"\b(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", match.group(1)):
        for name in names.split(","):
            name = name.strip().lstrip("\\")
            if not name:
                continue
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                ports[name] = {"direction": direction, "bits": list(range(low, high + 1))}
            else:
                ports[name] = {"direction": direction, "bits": None}
    return ports


def port_bits(ports, pattern=None):
    """Every bit of the ports whose base name matches, with its direction."""
    names = []
    for base in sorted(ports):
        if pattern is not None and not re.fullmatch(pattern, base):
            continue
        bits = ports[base]["bits"]
        if bits is None:
            names.append((base, ports[base]["direction"]))
        else:
            names += [(f"{base}[{bit}]", ports[base]["direction"]) for bit in bits]
    return names


# table points

def nearest(values, target):
    return min(values, key=lambda value: (abs(value - target), value))


def choose_points(model, names, clock_slew, data_slew, outside_load):
    """Clock slews, data slews and loads at which both sides are timed.

    Each is the value of the tables' own axes nearest to the one asked for,
    so that no figure of the model is interpolated."""
    problems = []
    clock_axes = {}
    for name, direction in names:
        for arc in model.get(name, {}).get("arcs", []):
            if not compared_arc(arc):
                continue
            for table in arc["tables"].values():
                variable, values = table.axis(CLOCK_AXES)
                if variable is None:
                    continue
                known = clock_axes.get(arc["related"])
                clock_axes[arc["related"]] = set(values) if known is None else known & set(values)
    clock_slews = {}
    for clock, values in clock_axes.items():
        if not values:
            problems.append(f"the tables of {clock} share no clock slew")
            continue
        clock_slews[clock] = nearest(values, clock_slew)

    data_slews = {}
    loads = {}
    for name, direction in names:
        pin = model.get(name)
        if pin is None:
            continue
        if direction == "input":
            common = None
            for arc in pin["arcs"]:
                for table in arc["tables"].values():
                    variable, values = table.axis(DATA_AXES)
                    if variable:
                        common = set(values) if common is None else common & set(values)
            if common is None:
                data_slews[name] = data_slew
            elif not common:
                problems.append(f"the tables of {name} share no data slew")
            else:
                data_slews[name] = nearest(common, data_slew)
        else:
            # One load an edge serves early and late alike, since the
            # timer takes the larger of two loads for late paths.
            load = {}
            for arc in pin["arcs"]:
                if arc["type"] not in DELAYS:
                    continue
                for table_name, edge in (("cell_rise", "rise"), ("cell_fall", "fall")):
                    table = arc["tables"].get(table_name)
                    if table is None:
                        continue
                    variable, values = table.axis(LOAD_AXES)
                    if variable is None:
                        continue
                    load[edge] = set(values) if edge not in load else load[edge] & set(values)
            choice = {}
            for edge, values in load.items():
                # The first axis value is the pin's own capacitance, written
                # with fewer digits than the pin's attribute.
                own = pin[f"{edge}_capacitance"]
                usable = [value for value in values if value >= own - 1e-3]
                if not usable:
                    problems.append(f"the tables of {name} share no load for {edge} edges")
                    continue
                choice[edge] = nearest(usable, own + outside_load)
            loads[name] = choice
    return clock_slews, data_slews, loads, problems


def model_values(model, names, clock_slews, data_slews, loads, derate):
    """Figures of the model keyed as the probe reports them.

    Delay arcs leave out the OCV derate, which the level above puts on every
    cell, the model included, so it is put on them here. Clock tree arcs are
    compared without it."""
    expected = {}
    skipped = []
    for name, direction in names:
        for arc in model.get(name, {}).get("arcs", []):
            clock = arc["related"]
            if arc["type"] in CONSTRAINTS:
                check, capture = CONSTRAINTS[arc["type"]]
                for table_name, data in (("rise_constraint", "rise"), ("fall_constraint", "fall")):
                    table = arc["tables"].get(table_name)
                    if table is None:
                        continue
                    point = {axis: clock_slews.get(clock) for axis in CLOCK_AXES}
                    point.update({axis: data_slews.get(name) for axis in DATA_AXES})
                    expected[(check, name, clock, capture, data)] = table.at(point)
            elif arc["type"] in DELAYS:
                launch = DELAYS[arc["type"]]
                sides = ("delay_min",) if arc["early"] else ("delay_max", "delay_min")
                for table_name, data in (("cell_rise", "rise"), ("cell_fall", "fall")):
                    table = arc["tables"].get(table_name)
                    if table is None:
                        continue
                    for kind in sides:
                        point = {axis: clock_slews.get(clock) for axis in CLOCK_AXES}
                        point.update({axis: loads[name][data] for axis in LOAD_AXES})
                        factor = 1 + derate if kind == "delay_max" else 1 - derate
                        key = (kind, name, clock, launch, data)
                        if kind == "delay_min" and not arc["early"] and key in expected:
                            continue
                        expected[key] = table.at(point) * factor
            elif compared_arc(arc):
                kind = CLOCK_TREES[arc["type"]]
                for table_name, data in (("cell_rise", "rise"), ("cell_fall", "fall")):
                    table = arc["tables"].get(table_name)
                    if table is None:
                        continue
                    point = {axis: clock_slews.get(clock) for axis in CLOCK_AXES}
                    expected[(kind, name, clock, "rise", data)] = table.at(point)
            else:
                kind = f"{arc['sense'].replace('_', ' ')} {arc['type']}" if arc["type"] in CLOCK_TREES else arc["type"]
                skipped.append(f"{name}: {kind} arc from {clock or 'nothing'}")
    return expected, skipped


def write_requests(path, names, clock_slews, data_slews, loads, model, data_slew, outside_load):
    with open(path, "w") as handle:
        for clock, slew in sorted(clock_slews.items()):
            handle.write(f"clock_slew\t{clock}\t{slew}\n")
        for name, direction in names:
            if direction == "input":
                handle.write(f"input\t{name}\t{data_slews.get(name, data_slew)}\n")
            else:
                pin = model.get(name, {"rise_capacitance": 0.0, "fall_capacitance": 0.0})
                outside = []
                for edge in ("rise", "fall"):
                    total = loads.get(name, {}).get(edge)
                    if total is None:
                        total = pin[f"{edge}_capacitance"] + outside_load
                    # The model's pin carries the block's own port net as its
                    # capacitance, which the timer adds to the outside load,
                    # so a table point stands for that much less outside.
                    outside.append(max(total - pin[f"{edge}_capacitance"], 0.0))
                handle.write(f"output\t{name}\t" + "\t".join(f"{value:.6f}" for value in outside) + "\n")


def run_probe(tool, log_path, settings, untimed=None):
    """Time the block at the requested points; figures, problems and whether it finished.

    Where untimed is a set, the keys that the block has no path for are
    added to it."""
    environment = dict(os.environ)
    environment.update(settings)
    with open(log_path, "w") as log:
        status = subprocess.run(shlex.split(tool) + [PROBE], stdout=log, stderr=subprocess.STDOUT,
                                env=environment).returncode
    measured = {}
    problems = []
    finished = False
    with open(log_path) as log:
        for line in log:
            if line.startswith("timing_model_probe: result\t"):
                kind, name, clock, edge, data, value = line.rstrip("\n").split("\t")[1:]
                if value != "none":
                    measured[(kind, name, clock, edge, data)] = float(value)
                elif untimed is not None:
                    untimed.add((kind, name, clock, edge, data))
            elif line.startswith("timing_model_probe: ERROR"):
                problems.append(line.strip())
            elif line.startswith("timing_model_probe: done"):
                finished = True
    return measured, problems, finished and status == 0
