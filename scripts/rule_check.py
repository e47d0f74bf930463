#!/usr/bin/env python3
# Routing rule check

import argparse
import collections
import fnmatch
import os
import re
import statistics
import sys


class CheckError(Exception):
    pass


def say(text):
    print(f"rule_check: {text}", flush=True)


def plain(name):
    return name.replace("\\", "")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"{where}: unparsed number '{text}'") from None


def read_lines(path, what):
    if not os.path.isfile(path):
        raise CheckError(f"cannot read {what} {path}: no such file")
    try:
        with open(path, errors="strict") as handle:
            return handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise CheckError(f"cannot read {what} {path}: {error}") from None


# Class table

SHARE_COLUMNS = ("max_coupling_share", "max_share")
SELECTOR_FORMS = ("clock", "clock_tree", "clock_leaf")
SELECTOR_PREFIXES = ("net:", "to:", "from:", "reset:")
# a rule of "-" gives a class a driver floor alone, which is reported, not judged
FLOOR_ONLY = "-"
# a net over this length with more than this share as taper lost its rule
TAPER_LENGTH = 10.0
TAPER_SHARE = 0.5
SEQUENTIAL_PREFIXES = ("DFF", "SDF", "DHL", "DLL", "ICG", "ASYNC")


class RuleClass:
    def __init__(self, name, rule, layers, max_share, min_length, selectors, where):
        self.name = name
        self.rule = rule
        self.layers = layers
        self.max_share = max_share
        self.min_length = min_length
        self.selectors = selectors
        self.where = where
        self.nets = []


def read_classes(path):
    rows = []
    header = None
    for index, line in enumerate(read_lines(path, "class table"), 1):
        where = f"{path}:{index}"
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            header = fields
            missing = [column for column in ("class", "rule", "layers", "selector") if column not in header]
            if not any(column in header for column in SHARE_COLUMNS):
                missing.append(" or ".join(SHARE_COLUMNS))
            if missing:
                raise CheckError(f"{where}: the header lacks {', '.join(missing)}")
            continue
        if len(fields) != len(header):
            raise CheckError(f"{where}: unparsed line: {len(fields)} fields under a header of {len(header)}")
        row = dict(zip(header, fields))
        share_column = next(column for column in SHARE_COLUMNS if column in header)
        share = number(row[share_column], where)
        if not 0.0 <= share <= 1.0:
            raise CheckError(f"{where}: {share_column} {share} is not between 0 and 1")
        if row["rule"] == FLOOR_ONLY and row["layers"] == FLOOR_ONLY:
            layers = (FLOOR_ONLY, FLOOR_ONLY)
        else:
            layers = row["layers"].split("-")
            if len(layers) != 2 or not all(layers) or row["rule"] == FLOOR_ONLY:
                raise CheckError(f"{where}: layers '{row['layers']}' is not a range such as M4-M7, or a class "
                                 "under no rule has layers")
        min_length = number(row["min_length_um"], where) if "min_length_um" in row else 0.0
        selectors = row["selector"].split()
        if not selectors:
            raise CheckError(f"{where}: class {row['class']} has no selector")
        for selector in selectors:
            if selector not in SELECTOR_FORMS and not (selector.startswith(SELECTOR_PREFIXES)
                                                       and selector.split(":", 1)[1]):
                raise CheckError(f"{where}: unknown selector '{selector}'")
        if any(entry.name == row["class"] for entry in rows):
            raise CheckError(f"{where}: class {row['class']} is listed twice")
        rows.append(RuleClass(row["class"], row["rule"], tuple(layers), share, min_length, selectors, where))
    if header is None or not rows:
        raise CheckError(f"{path}: no class in the table")
    return rows


# Router messages

class Message:
    def __init__(self, pattern, meaning, fails, example, where):
        try:
            self.regex = re.compile(pattern)
        except re.error as error:
            raise CheckError(f"{where}: pattern does not compile: {error}") from None
        self.pattern = pattern
        self.meaning = meaning
        self.fails = fails
        if example and not self.regex.search(example):
            raise CheckError(f"{where}: the pattern does not match its own example")


def read_messages(path):
    messages = []
    header = None
    for index, line in enumerate(read_lines(path, "message table"), 1):
        where = f"{path}:{index}"
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            header = fields
            if header[:3] != ["pattern", "meaning", "fails"]:
                raise CheckError(f"{where}: the header must begin with pattern, meaning and fails")
            continue
        if len(fields) != len(header):
            raise CheckError(f"{where}: unparsed line: {len(fields)} fields under a header of {len(header)}")
        row = dict(zip(header, fields))
        if row["fails"] not in ("yes", "no"):
            raise CheckError(f"{where}: fails must be yes or no, not '{row['fails']}'")
        messages.append(Message(row["pattern"], row["meaning"], row["fails"] == "yes", row.get("example", ""), where))
    if not messages:
        raise CheckError(f"{path}: no message pattern")
    if not any(message.fails for message in messages):
        raise CheckError(f"{path}: no pattern fails, so no rule given up could be seen")
    return messages


def scan_logs(paths, messages, faults):
    """Counts each message in each log. A failing message with a count of
    nets above 0, or without a count, is a fault."""
    for path in paths:
        try:
            lines = read_lines(path, "router log")
        except CheckError as error:
            faults.append(("log", str(error)))
            continue
        if not lines:
            faults.append(("log", f"router log {path} is empty"))
            continue
        hits = collections.Counter()
        for index, line in enumerate(lines, 1):
            for message in messages:
                match = message.regex.search(line)
                if not match:
                    continue
                hits[message.meaning] += 1
                count = match.groupdict().get("count")
                if count is not None and not count.isdigit():
                    faults.append(("log", f"{path}:{index}: unparsed count '{count}' in: {line.strip()}"))
                    continue
                if message.fails and (count is None or int(count) > 0):
                    faults.append(("log", f"{path}:{index}: the router gave up a rule ({message.meaning}): "
                                          f"{line.strip()}"))
                elif not message.fails:
                    say(f"{os.path.basename(path)}:{index}: {message.meaning}: {line.strip()}")
        summary = ", ".join(f"{count} {meaning}" for meaning, count in hits.items()) or "no rule message"
        say(f"{path}: {len(lines)} lines, {summary}")


# LEF views

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.size = (0.0, 0.0)
        self.origin = (0.0, 0.0)
        self.pins = {}


def read_lefs(paths):
    masters = {}
    layers = []
    for path in paths:
        master = None
        pin = None
        block = None
        in_port = False
        for index, line in enumerate(read_lines(path, "LEF"), 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            key = words[0]
            if master is None and block is None:
                if key == "MACRO" and len(words) == 2:
                    master = Master(words[1])
                    masters[master.name] = master
                elif key in ("LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE") and len(words) >= 2 \
                        and words[-1] != ";":
                    block = (key, words[1])
                elif key in ("UNITS", "PROPERTYDEFINITIONS", "SPACING") and len(words) == 1:
                    block = (key, key)
                continue
            if block is not None:
                if block[0] == "LAYER" and key == "TYPE" and words[1:2] == ["ROUTING"] and block[1] not in layers:
                    layers.append(block[1])
                elif key == "END" and len(words) >= 2 and words[1] == block[1]:
                    block = None
                continue
            if pin is None:
                if key == "CLASS" and len(words) >= 2:
                    master.kind = words[1]
                elif key == "SIZE" and len(words) >= 4:
                    master.size = (number(words[1], f"{path}:{index}"), number(words[3], f"{path}:{index}"))
                elif key == "ORIGIN" and len(words) >= 3:
                    master.origin = (number(words[1], f"{path}:{index}"), number(words[2], f"{path}:{index}"))
                elif key == "PIN" and len(words) >= 2:
                    pin = {"name": words[1], "direction": "", "box": None}
                    in_port = False
                elif key == "END" and len(words) >= 2 and words[1] == master.name:
                    master = None
                continue
            if key == "DIRECTION" and len(words) >= 2:
                pin["direction"] = words[1]
            elif key == "PORT":
                in_port = True
            elif key == "RECT" and in_port and len(words) >= 5:
                values = [number(word, f"{path}:{index}") for word in words[1:5]]
                box = (min(values[0], values[2]), min(values[1], values[3]),
                       max(values[0], values[2]), max(values[1], values[3]))
                old = pin["box"]
                pin["box"] = box if old is None else (min(old[0], box[0]), min(old[1], box[1]),
                                                      max(old[2], box[2]), max(old[3], box[3]))
            elif key == "END" and len(words) == 1:
                in_port = False
            elif key == "END" and len(words) >= 2 and words[1] == pin["name"]:
                master.pins[pin["name"]] = pin
                pin = None
        if master is not None or block is not None:
            raise CheckError(f"{path}: ends inside {'MACRO ' + master.name if master else ' '.join(block)}")
    return masters, layers


def placed_box(box, origin, size, location, orientation, scale):
    """Pin box of a master placed at location with orientation, in DEF units."""
    width, height = size
    corners = []
    for x, y in ((box[0], box[1]), (box[2], box[3])):
        x += origin[0]
        y += origin[1]
        turned = {
            "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
            "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
        }[orientation]
        corners.append((location[0] + turned[0] * scale, location[1] + turned[1] * scale))
    return (min(corners[0][0], corners[1][0]), min(corners[0][1], corners[1][1]),
            max(corners[0][0], corners[1][0]), max(corners[0][1], corners[1][1]))


# Routed DEF

WIRE_KEYS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
NET_KEYS_WITH_VALUE = ("USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "FREQUENCY",
                       "XTALK", "SHIELDNET")


class Net:
    def __init__(self, name):
        self.name = name
        self.connections = []
        self.use = "SIGNAL"
        self.rule = None
        self.length = collections.Counter()
        self.taper = collections.Counter()
        self.stubs = collections.Counter()


class Design:
    def __init__(self, pin_access):
        self.pin_access = pin_access
        self.scale = None
        self.rules = {}
        self.rule_layers = []
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.special = set()


def def_statements(lines, start, end_keyword, path):
    """Statements of one DEF section as (first line number, tokens)."""
    tokens = []
    first = None
    for index in range(start, len(lines)):
        words = lines[index].split()
        if not words:
            continue
        if words[0] == "END" and len(words) >= 2 and words[1] == end_keyword and not tokens:
            return index
        if first is None:
            first = index + 1
            if words[0] != "-":
                raise CheckError(f"{path}:{first}: unparsed line: {lines[index].strip()}")
        tokens.extend(words)
        if tokens[-1] == ";" or tokens[-1].endswith(";"):
            if tokens[-1] != ";":
                tokens[-1] = tokens[-1][:-1]
                tokens.append(";")
            yield first, tokens
            tokens = []
            first = None
    raise CheckError(f"{path}: no END {end_keyword}")


def read_def(path, pin_access):
    lines = read_lines(path, "DEF")
    design = Design(pin_access)
    index = 0
    sections = set()
    while index < len(lines):
        words = lines[index].split()
        index += 1
        if not words:
            continue
        key = words[0]
        where = f"{path}:{index}"
        if key == "UNITS" and len(words) >= 4 and words[1:3] == ["DISTANCE", "MICRONS"]:
            design.scale = number(words[3], where)
        elif key in ("NONDEFAULTRULES", "COMPONENTS", "PINS", "NETS", "SPECIALNETS") and len(words) >= 2:
            if key != "NONDEFAULTRULES" and design.scale is None:
                raise CheckError(f"{where}: {key} before UNITS DISTANCE MICRONS")
            statements = def_statements(lines, index, key, path)
            reader = {"NONDEFAULTRULES": read_rule, "COMPONENTS": read_component, "PINS": read_port,
                      "NETS": read_net, "SPECIALNETS": read_special}[key]
            while True:
                try:
                    line, tokens = next(statements)
                except StopIteration as stop:
                    index = stop.value + 1
                    break
                try:
                    reader(design, tokens, f"{path}:{line}")
                except (IndexError, ValueError):
                    raise CheckError(f"{path}:{line}: unparsed statement: {' '.join(tokens[:12])} ...") from None
            sections.add(key)
    for key in ("COMPONENTS", "NETS"):
        if key not in sections:
            raise CheckError(f"{path}: no {key} section")
    return design


def read_rule(design, tokens, where):
    name = tokens[1]
    layers = {}
    position = 2
    while tokens[position] != ";":
        if tokens[position] != "+":
            raise CheckError(f"{where}: rule {name}: unparsed token '{tokens[position]}'")
        key = tokens[position + 1]
        position += 2
        if key == "LAYER":
            layer = tokens[position]
            position += 1
            entry = {}
            while tokens[position] not in ("+", ";"):
                entry[tokens[position]] = tokens[position + 1]
                position += 2
            layers[layer] = entry
        else:
            while tokens[position] not in ("+", ";"):
                position += 1
    design.rules[name] = layers
    if not design.rule_layers:
        design.rule_layers = list(layers)


def read_component(design, tokens, where):
    if len(tokens) < 4:
        raise CheckError(f"{where}: unparsed component: {' '.join(tokens)}")
    name = plain(tokens[1])
    placement = None
    for position, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "COVER") and tokens[position - 1] == "+":
            if tokens[position + 1] != "(" or tokens[position + 4] != ")":
                raise CheckError(f"{where}: unparsed placement of {name}")
            placement = ((number(tokens[position + 2], where), number(tokens[position + 3], where)),
                         tokens[position + 5])
    design.components[name] = (tokens[2], placement)


def read_port(design, tokens, where):
    name = plain(tokens[1])
    direction = ""
    location = None
    extent = 0.0
    for position, token in enumerate(tokens):
        if tokens[position - 1] != "+":
            continue
        if token == "DIRECTION":
            direction = tokens[position + 1]
        elif token in ("PLACED", "FIXED", "COVER") and tokens[position + 1] == "(":
            location = (number(tokens[position + 2], where), number(tokens[position + 3], where))
        elif token == "LAYER":
            values = [number(value, where) for value in tokens[position + 2:position + 10]
                      if value not in ("(", ")")]
            extent = max(extent, max(abs(value) for value in values[:4]))
    design.ports[name] = (direction, location, extent)


def read_special(design, tokens, where):
    design.special.add(plain(tokens[1]))


def read_net(design, tokens, where):
    name = plain(tokens[1])
    if name in design.nets:
        raise CheckError(f"{where}: net {name} is listed twice, or two of its spellings meet once escapes are "
                         "taken off")
    net = Net(name)
    position = 2
    while tokens[position] == "(":
        end = tokens.index(")", position)
        words = tokens[position + 1:end]
        if len(words) < 2 or words[0] == "*" or (len(words) > 2 and words[2:] != ["+", "SYNTHESIZED"]):
            raise CheckError(f"{where}: net {name}: unparsed connection ( {' '.join(words)} )")
        net.connections.append((plain(words[0]), plain(words[1])))
        position = end + 1
    while tokens[position] != ";":
        if tokens[position] != "+":
            raise CheckError(f"{where}: net {name}: unparsed token '{tokens[position]}'")
        key = tokens[position + 1]
        position += 2
        if key in WIRE_KEYS:
            position = read_wiring(design, net, tokens, position, where)
        elif key in NET_KEYS_WITH_VALUE:
            if key == "USE":
                net.use = tokens[position]
            elif key == "NONDEFAULTRULE":
                net.rule = tokens[position]
            position += 1
        elif key == "FIXEDBUMP":
            continue
        elif key == "PROPERTY":
            while tokens[position] not in ("+", ";"):
                position += 1
        else:
            raise CheckError(f"{where}: net {name}: unparsed option + {key}")
    design.nets[name] = net


def read_wiring(design, net, tokens, position, where):
    """Adds the length of each wire of one wiring statement to the net, by layer,
    and its taper length. Returns the position of the next option."""
    scale = design.scale
    while True:
        layer = tokens[position]
        position += 1
        taper = False
        if tokens[position] == "TAPER":
            taper = True
            position += 1
        elif tokens[position] == "TAPERRULE":
            taper = True
            position += 2
        if tokens[position] == "STYLE":
            position += 2
        last = None
        after_via = False
        while tokens[position] not in ("NEW", "+", ";"):
            token = tokens[position]
            if token == "(":
                end = tokens.index(")", position)
                values = tokens[position + 1:end]
                if len(values) not in (2, 3) or after_via:
                    raise CheckError(f"{where}: net {net.name}: unparsed wiring point ( {' '.join(values)} )"
                                     + (" after a via" if after_via else ""))
                x = last[0] if values[0] == "*" and last else number(values[0], where)
                y = last[1] if values[1] == "*" and last else number(values[1], where)
                if last is not None:
                    length = (abs(x - last[0]) + abs(y - last[1])) / scale
                    net.length[layer] += length
                    if taper:
                        net.taper[layer] += length
                    if length < design.pin_access:
                        net.stubs[layer] += length
                last = (x, y)
                position = end + 1
            elif token == "RECT":
                if tokens[position + 1] != "(" or tokens[position + 6] != ")":
                    raise CheckError(f"{where}: net {net.name}: unparsed RECT")
                position += 7
            elif token == "VIRTUAL":
                if tokens[position + 1] != "(" or tokens[position + 4] != ")":
                    raise CheckError(f"{where}: net {net.name}: unparsed VIRTUAL point")
                last = (number(tokens[position + 2], where), number(tokens[position + 3], where))
                position += 5
            elif token == "MASK":
                position += 2
            elif re.fullmatch(r"[A-Za-z_][\w\[\]<>.$/-]*", token):
                # a via ends the path on this layer
                after_via = True
                position += 1
            else:
                raise CheckError(f"{where}: net {net.name}: unparsed wiring token '{token}'")
        if tokens[position] != "NEW":
            return position
        position += 1


# Sign-off extraction

UNITS_FF = {"FF": 1.0, "PF": 1e3, "NF": 1e6, "UF": 1e9}


class Parasitics:
    def __init__(self):
        self.ground = {}
        self.coupling = {}
        self.total = {}
        self.directions = {}
        self.couplings = 0


def read_spef(path):
    lines = read_lines(path, "SPEF")
    spef = Parasitics()
    names = {}
    scale = None
    section = None
    net = None

    def name_of(token, where):
        if token.startswith("*"):
            if token[1:] not in names:
                raise CheckError(f"{where}: {token} is not in the name map")
            return names[token[1:]]
        return plain(token)

    def pin_of(token, where):
        head, colon, tail = token.rpartition(":")
        if not colon:
            return name_of(token, where)
        return f"{name_of(head, where)}:{tail}"

    for index, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("//"):
            continue
        key = words[0]
        where = f"{path}:{index}"
        if key == "*C_UNIT":
            unit = words[2].upper() if len(words) > 2 else ""
            if unit not in UNITS_FF:
                raise CheckError(f"{where}: capacitance unit {' '.join(words[1:])}")
            scale = number(words[1], where) * UNITS_FF[unit]
        elif key == "*NAME_MAP":
            section = "map"
        elif key == "*PORTS":
            section = "ports"
        elif key == "*D_NET":
            if scale is None:
                raise CheckError(f"{where}: *D_NET before *C_UNIT")
            if len(words) != 3:
                raise CheckError(f"{where}: unparsed line: {line.strip()}")
            net = name_of(words[1], where)
            if net in spef.total:
                raise CheckError(f"{where}: net {net} is listed twice, or two of its spellings meet once "
                                 "escapes are taken off")
            spef.total[net] = number(words[2], where) * scale
            spef.ground[net] = 0.0
            spef.coupling[net] = 0.0
            section = None
        elif key in ("*CONN", "*CAP", "*RES", "*INDUC"):
            if net is None:
                raise CheckError(f"{where}: {key} outside a net")
            section = key
        elif key == "*END":
            if net is not None:
                wire = spef.ground[net] + spef.coupling[net]
                if abs(wire - spef.total[net]) > 1e-3 * max(spef.total[net], 1e-6) + 1e-9:
                    raise CheckError(f"{where}: net {net}: its capacitors add up to {wire:.6g} fF, its total is "
                                     f"{spef.total[net]:.6g} fF")
            section = None
            net = None
        elif key == "*R_NET":
            raise CheckError(f"{where}: reduced net, which this check does not read: {line.strip()}")
        elif section == "map" and key.startswith("*") and len(words) == 2:
            if key[1:] in names:
                raise CheckError(f"{where}: {key} is mapped twice")
            names[key[1:]] = plain(words[1])
        elif section == "ports" and len(words) >= 2 and words[1] in ("I", "O", "B"):
            spef.directions[name_of(words[0], where)] = words[1]
        elif section == "*CONN" and key in ("*P", "*I"):
            if len(words) < 3 or words[2] not in ("I", "O", "B"):
                raise CheckError(f"{where}: unparsed line: {line.strip()}")
            spef.directions[pin_of(words[1], where)] = words[2]
        elif section == "*CAP" and len(words) in (3, 4):
            value = number(words[-1], where) * scale
            if len(words) == 3:
                spef.ground[net] += value
            else:
                spef.coupling[net] += value
                if value > 0.0:
                    spef.couplings += 1
        elif section in ("*RES", "*INDUC") and len(words) == 4:
            number(words[3], where)
        elif key.startswith("*") and section in (None, "map") and not net:
            # header keywords such as *SPEF, *DESIGN and *T_UNIT
            continue
        else:
            raise CheckError(f"{where}: unparsed line: {line.strip()}")
    if not spef.total:
        raise CheckError(f"{path}: no *D_NET found")
    return spef


# Net selection

class Netlist:
    """Pins, drivers and loads of the DEF's nets, with the pin directions of
    the LEF views, or of the extraction where no view is given."""

    def __init__(self, design, spef, masters, buffers):
        self.design = design
        self.spef = spef
        self.masters = masters
        self.buffers = buffers
        self.instance_pins = collections.defaultdict(dict)
        self.pin_list = []
        for net in design.nets.values():
            for instance, pin in net.connections:
                if instance != "PIN":
                    self.instance_pins[instance][pin] = net.name
                self.pin_list.append((instance, pin, net.name))

    def master(self, instance):
        if instance not in self.design.components:
            raise CheckError(f"instance {instance} is not in the DEF's components")
        return self.design.components[instance][0]

    def direction(self, instance, pin):
        if instance == "PIN":
            direction = self.design.ports.get(pin, ("", None, 0.0))[0]
            if direction in ("INPUT", "OUTPUT", "INOUT"):
                # a top input drives its net like a cell output
                return {"INPUT": "O", "OUTPUT": "I", "INOUT": "B"}[direction]
            direction = self.spef.directions.get(pin)
        else:
            master = self.masters.get(self.master(instance))
            if master is not None and pin in master.pins and master.pins[pin]["direction"]:
                return {"INPUT": "I", "OUTPUT": "O"}.get(master.pins[pin]["direction"], "B")
            direction = self.spef.directions.get(f"{instance}:{pin}")
        if direction is None:
            raise CheckError(f"no direction for pin {instance}/{pin} in the LEF views or the SPEF")
        return direction

    def is_buffer(self, instance):
        return instance != "PIN" and any(fnmatch.fnmatchcase(self.master(instance), pattern)
                                         for pattern in self.buffers)

    def driver(self, net):
        for instance, pin in self.design.nets[net].connections:
            if self.direction(instance, pin) == "O":
                return instance, pin
        return None

    def cell_nets(self, instance, direction):
        return [net for pin, net in sorted(self.instance_pins[instance].items())
                if self.direction(instance, pin) == direction and self.design.nets[net].use not in
                ("POWER", "GROUND")]

    def starts(self, pattern):
        """Nets on the pins or ports that a glob names."""
        if "/" in pattern:
            instance_glob, _, pin_glob = pattern.rpartition("/")
            return [(instance, pin, net) for instance, pin, net in self.pin_list if instance != "PIN"
                    and fnmatch.fnmatchcase(pin, pin_glob) and fnmatch.fnmatchcase(instance, instance_glob)]
        return [("PIN", pin, net) for instance, pin, net in self.pin_list if instance == "PIN"
                and fnmatch.fnmatchcase(pin, pattern)]

    def back_from(self, pattern):
        found = []
        for _, _, net in self.starts(pattern):
            for _ in range(200):
                if net not in found:
                    found.append(net)
                driver = self.driver(net)
                if driver is None or not self.is_buffer(driver[0]):
                    break
                inputs = self.cell_nets(driver[0], "I")
                if len(inputs) != 1:
                    raise CheckError(f"{driver[0]} ({self.master(driver[0])}) has {len(inputs)} input nets, "
                                     "not one")
                net = inputs[0]
            else:
                raise CheckError(f"the chain back from {pattern} runs past 200 buffers")
        return found

    def forward_from(self, pattern):
        found = []
        todo = [net for _, _, net in self.starts(pattern)]
        while todo:
            net = todo.pop()
            if net in found:
                continue
            found.append(net)
            for instance, pin in self.design.nets[net].connections:
                if self.is_buffer(instance) and self.direction(instance, pin) == "I":
                    todo.extend(self.cell_nets(instance, "O"))
        return found

    def is_sequential(self, instance):
        return self.master(instance).startswith(SEQUENTIAL_PREFIXES)

    def reset_from(self, ports):
        """Nets that carry a reset: from the ports through registers' D pins
        and through gates whose other inputs carry it too or stand at a
        constant (ties, and the test_mode and scan_en trees)."""
        constant = set(self.forward_from("test_mode")) | set(self.forward_from("scan_en"))
        for instance, (master, _) in self.design.components.items():
            if master.startswith("TIE"):
                constant.update(self.cell_nets(instance, "O"))
        found = []
        seen = set()
        todo = []
        for port in ports:
            todo += [net for _, _, net in self.starts(port)]
        while todo:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            found.append(net)
            for instance, pin in self.design.nets[net].connections:
                if instance == "PIN" or self.direction(instance, pin) != "I":
                    continue
                view = self.masters.get(self.master(instance))
                if view is not None and view.kind == "BLOCK":
                    continue
                if self.is_sequential(instance):
                    if pin != "D":
                        continue
                elif any(other != net and other not in seen and other not in constant
                         for other in self.cell_nets(instance, "I")):
                    continue
                todo.extend(self.cell_nets(instance, "O"))
        return found

    def is_clock_leaf(self, net):
        for instance, pin in self.design.nets[net].connections:
            if instance == "PIN" or self.direction(instance, pin) != "I":
                continue
            master = self.master(instance)
            view = self.masters.get(master)
            if (view is not None and view.kind == "BLOCK") or pin in ("CLK", "clk") or master.startswith("ICG"):
                return True
        return False

    def select(self, selector):
        nets = self.design.nets
        if selector in SELECTOR_FORMS:
            clocks = [name for name, net in nets.items() if net.use == "CLOCK"]
            if selector == "clock":
                return clocks
            return [name for name in clocks if self.is_clock_leaf(name) == (selector == "clock_leaf")]
        form, _, glob = selector.partition(":")
        if form == "reset":
            return self.reset_from(glob.split(","))
        if form == "net":
            return [name for name in nets if fnmatch.fnmatchcase(name, glob)]
        if form == "to":
            return self.back_from(glob)
        return self.forward_from(glob)

    def span(self, net):
        """Half-perimeter of the pins of a net, in um."""
        xs = []
        ys = []
        scale = self.design.scale
        for instance, pin in self.design.nets[net].connections:
            if instance == "PIN":
                direction, location, extent = self.design.ports.get(pin, ("", None, 0.0))
                if location is None:
                    continue
                xs += [location[0] - extent, location[0] + extent]
                ys += [location[1] - extent, location[1] + extent]
                continue
            master_name, placement = self.design.components[instance]
            if placement is None:
                continue
            master = self.masters.get(master_name)
            if master is None or pin not in master.pins or master.pins[pin]["box"] is None:
                raise CheckError(f"no pin shape for {instance}/{pin} ({master_name}) in the LEF views")
            box = placed_box(master.pins[pin]["box"], master.origin, master.size, placement[0], placement[1], scale)
            xs += [box[0], box[2]]
            ys += [box[1], box[3]]
        if len(xs) < 4:
            return 0.0
        return ((max(xs) - min(xs)) + (max(ys) - min(ys))) / scale


def plan_nets(classes, netlist, design):
    """Each net goes to the first class that selects it. A net under the
    class's least span is taken but left to the default rule."""
    taken = set()
    for entry in classes:
        selected = []
        for selector in entry.selectors:
            found = netlist.select(selector)
            if not found:
                say(f"class {entry.name}: {selector} selects no net")
            for net in found:
                if net not in selected:
                    selected.append(net)
        short = 0
        for net in selected:
            if net in taken:
                continue
            taken.add(net)
            if net in design.special or design.nets[net].use in ("POWER", "GROUND"):
                continue
            if entry.min_length > 0.0 and netlist.span(net) < entry.min_length:
                short += 1
                continue
            entry.nets.append(net)
        say(f"class {entry.name}: {len(selected)} nets selected, {len(entry.nets)} planned"
            + (f", {short} under {entry.min_length:g} um left to the default rule" if short else ""))


# Checks and report

def layer_span(order, layers, where):
    for layer in layers:
        if layer not in order:
            raise CheckError(f"{where}: layer {layer} is not a routing layer ({' '.join(order)})")
    return order.index(layers[0]), order.index(layers[1])


def judge(classes, design, spef, order, limit, faults):
    pin_access = design.pin_access
    rows = []
    for entry in classes:
        where = entry.where
        if entry.rule == FLOOR_ONLY:
            for name in entry.nets:
                coupled = spef.coupling.get(name)
                wire = spef.ground.get(name, 0.0) + (coupled or 0.0)
                net = design.nets[name]
                rows.append({
                    "class": entry.name, "net": name, "rule_planned": FLOOR_ONLY, "rule_in_def": net.rule or "-",
                    "layers": FLOOR_ONLY, "length_um": sum(net.length.values(), 0.0),
                    "taper_um": sum(net.taper.values(), 0.0), "below_um": 0.0, "above_um": 0.0,
                    "pin_access_um": 0.0, "wire_ff": wire if coupled is not None else None, "coupling_ff": coupled,
                    "coupling_share": coupled / wire if coupled is not None and wire > 0.0 else None,
                    "max_share": entry.max_share, "verdict": "floor", "why": "driver floor only, not judged",
                    "by_layer": net.length,
                })
            continue
        low, high = layer_span(order, entry.layers, where)
        if entry.rule not in design.rules:
            faults.append(("def", f"class {entry.name}: rule {entry.rule} is not in the DEF's NONDEFAULTRULES"))
        if not entry.nets:
            faults.append(("def", f"class {entry.name}: its selectors select no net"))
        for name in entry.nets:
            net = design.nets[name]
            reasons = []
            if net.rule is None:
                reasons.append(("def", f"{name} ({entry.name}) has no NONDEFAULTRULE, planned {entry.rule}"))
            elif net.rule != entry.rule:
                reasons.append(("def", f"{name} ({entry.name}) has rule {net.rule}, planned {entry.rule}"))
            for layer in net.length:
                if layer not in order:
                    raise CheckError(f"net {name}: wire on {layer}, which is not a routing layer")
            # Pin access leaves short pieces below the range, which are not counted.
            outside = [layer for layer in net.length if not low <= order.index(layer) <= high]
            below = sum((net.length[layer] - net.stubs[layer] for layer in outside if order.index(layer) < low), 0.0)
            above = sum((net.length[layer] - net.stubs[layer] for layer in outside if order.index(layer) > high), 0.0)
            stubs = sum((net.stubs[layer] for layer in outside), 0.0)
            if below > limit:
                reasons.append(("def", f"{name} ({entry.name}) has {below:.2f} um of wire below "
                                       f"{entry.layers[0]} in pieces of {pin_access:g} um or more, more than "
                                       f"{limit:g} um"))
            if above > limit:
                reasons.append(("def", f"{name} ({entry.name}) has {above:.2f} um of wire above "
                                       f"{entry.layers[1]} in pieces of {pin_access:g} um or more, more than "
                                       f"{limit:g} um"))
            # A net written mostly as taper is routed without its rule.
            length = sum(net.length.values(), 0.0)
            taper = sum(net.taper.values(), 0.0)
            if length > TAPER_LENGTH and taper > TAPER_SHARE * length:
                reasons.append(("def", f"{name} ({entry.name}) is {taper:.1f} of {length:.1f} um taper, routed "
                                       "without its rule"))
            share = None
            wire = coupled = None
            if name not in spef.total:
                reasons.append(("spef", f"{name} ({entry.name}) is not in the SPEF"))
            else:
                coupled = spef.coupling[name]
                wire = spef.ground[name] + coupled
                if wire <= 0.0:
                    reasons.append(("spef", f"{name} ({entry.name}) has no capacitance in the SPEF"))
                else:
                    share = coupled / wire
                    if share > entry.max_share:
                        reasons.append(("spef", f"{name} ({entry.name}) has a coupling share of {share:.3f}, "
                                                f"above {entry.max_share:g}"))
            faults.extend(reasons)
            rows.append({
                "class": entry.name, "net": name, "rule_planned": entry.rule, "rule_in_def": net.rule or "-",
                "layers": "-".join(entry.layers), "length_um": sum(net.length.values(), 0.0),
                "taper_um": sum(net.taper.values(), 0.0), "below_um": below, "above_um": above,
                "pin_access_um": stubs,
                "wire_ff": wire, "coupling_ff": coupled, "coupling_share": share, "max_share": entry.max_share,
                "verdict": "FAIL" if reasons else "PASS", "why": "; ".join(text for _, text in reasons),
                "by_layer": net.length,
            })
    return rows


def report(classes, rows, order, shown):
    for entry in classes:
        own = [row for row in rows if row["class"] == entry.name]
        lengths = collections.Counter()
        for row in own:
            lengths.update(row["by_layer"])
        shares = [row["coupling_share"] for row in own if row["coupling_share"] is not None]
        layers = ", ".join(f"{layer} {lengths[layer]:.1f}" for layer in order if lengths[layer] > 0.0) or "none"
        taper = sum(row["taper_um"] for row in own)
        rule = "driver floor only" if entry.rule == FLOOR_ONLY else f"{entry.rule}, {'-'.join(entry.layers)}"
        text = (f"class {entry.name} ({rule}): {len(own)} nets, "
                f"{sum(lengths.values()):.1f} um ({layers}), taper {taper:.1f} um")
        if shares:
            text += f", coupling share mean {statistics.mean(shares):.3f}, worst {max(shares):.3f} " \
                    f"(limit {entry.max_share:g})"
        say(text)
        worst = sorted((row for row in own if row["coupling_share"] is not None),
                       key=lambda row: -row["coupling_share"])[:shown]
        if worst:
            say(f"class {entry.name} worst: " + ", ".join(f"{row['net']} {row['coupling_share']:.3f}"
                                                          for row in worst))
        # A net written mostly as taper keeps the rule in name only.
        tapered = [row["net"] for row in own if row["taper_um"] > 0.5 * row["length_um"] > 0.0]
        if tapered:
            say(f"class {entry.name}: {len(tapered)} nets are more than half taper: {' '.join(tapered[:shown])}"
                + (" and more" if len(tapered) > shown else ""))


def write_table(path, rows):
    columns = ["class", "net", "rule_planned", "rule_in_def", "layers", "length_um", "taper_um", "below_um",
               "above_um", "pin_access_um", "wire_ff", "coupling_ff", "coupling_share", "max_share", "verdict", "why"]
    with open(path, "w") as handle:
        handle.write("\t".join(columns) + "\n")
        for row in rows:
            fields = []
            for column in columns:
                value = row[column]
                if value is None:
                    fields.append("-")
                elif isinstance(value, float):
                    fields.append(f"{value:.4f}" if column in ("coupling_share", "max_share") else f"{value:.3f}")
                else:
                    fields.append(str(value) or "-")
            handle.write("\t".join(fields) + "\n")
    say(f"{path}: {len(rows)} planned nets")


def main():
    parser = argparse.ArgumentParser(description="check the routing rules of planned nets on a routed layout")
    parser.add_argument("--classes", required=True, help="class table (TSV)")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--spef", required=True, help="sign-off extraction of that layout")
    parser.add_argument("--logs", nargs="+", required=True, help="the router's logs")
    parser.add_argument("--messages", required=True, help="table of the router's messages")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF views, for pin shapes, directions and layers")
    parser.add_argument("--buffers", default="BUF*,INV*,HB*", help="masters that selectors trace through")
    parser.add_argument("--off-layer-limit", type=float, default=2.0,
                        help="um of wire that a net may have below or above its class's layers")
    parser.add_argument("--pin-access", type=float, default=1.0,
                        help="wire pieces shorter than this, in um, outside the layers are taken as pin access")
    parser.add_argument("--table", help="TSV of every planned net")
    parser.add_argument("--shown", type=int, default=5)
    arguments = parser.parse_args()

    faults = []
    try:
        run(arguments, faults)
    except CheckError as error:
        faults.append(("input", str(error)))
    for _, text in faults:
        say(f"FAIL: {text}")
    if faults:
        kinds = collections.Counter(kind for kind, _ in faults)
        say(f"FAIL: {len(faults)} faults (" + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
            + ")")
        sys.exit(1)
    say("PASS: every planned net keeps its rule, its layers and its coupling share, and no log gives a rule up")


def run(arguments, faults):
    classes = read_classes(arguments.classes)
    say(f"{arguments.classes}: {len(classes)} classes")
    messages = read_messages(arguments.messages)
    say(f"{arguments.messages}: {len(messages)} message patterns, {sum(m.fails for m in messages)} of them fail")

    # logs first, so that a give-up shows even where a later input fails
    scan_logs(arguments.logs, messages, faults)

    masters, lef_layers = read_lefs(arguments.lef)
    if arguments.lef:
        say(f"{len(arguments.lef)} LEF files: {len(masters)} masters, {len(lef_layers)} routing layers")
    if not arguments.lef and any(entry.min_length > 0.0 for entry in classes):
        raise CheckError("the class table gives min_length_um, which needs the LEF views (--lef)")

    say(f"reading {arguments.def_path}")
    design = read_def(arguments.def_path, arguments.pin_access)
    say(f"{arguments.def_path}: {len(design.nets)} nets, {len(design.components)} components, "
        f"rules {' '.join(sorted(design.rules)) or 'none'}")
    order = lef_layers or design.rule_layers
    if not order:
        raise CheckError("no routing layer order: give the technology LEF, or a DEF with NONDEFAULTRULES")

    say(f"reading {arguments.spef}")
    spef = read_spef(arguments.spef)
    total_coupling = sum(spef.coupling.values())
    say(f"{arguments.spef}: {len(spef.total)} nets, {sum(spef.ground.values()):.1f} fF to ground, "
        f"{total_coupling:.1f} fF in {spef.couplings} coupling capacitors")
    if spef.couplings == 0:
        faults.append(("spef", f"{arguments.spef} holds no coupling capacitor"))

    netlist = Netlist(design, spef, masters, arguments.buffers.split(","))
    plan_nets(classes, netlist, design)
    rows = judge(classes, design, spef, order, arguments.off_layer_limit, faults)
    report(classes, rows, order, arguments.shown)
    if arguments.table:
        write_table(arguments.table, rows)


if __name__ == "__main__":
    main()
