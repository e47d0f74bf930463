# Cell classes of a placed or routed layout

import glob
import gzip
import os
import re

PLATFORM_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

CLASSES = [
    ("logic", "synthesized logic"),
    ("scan", "scan additions"),
    ("clock", "clock tree buffers and gates"),
    ("hold", "hold cells"),
    ("repair", "timing and electrical repair"),
    ("spare", "spare cells"),
    ("tap", "taps and row ends"),
    ("fill", "fill and decap"),
    ("macro", "macros"),
]

# classes whose area is the level's cell area
STANDARD_CLASSES = ("logic", "scan", "clock", "hold", "repair", "spare")

# Instance names that the flow gives to the cells it inserts, by class. Each
# pattern belongs to exactly one class.
NAME_RULES = [
    ("hold", "hold repair", r"hold\d+"),
    ("hold", "hold ECO", r"eco_hold_buf_\d+"),
    ("hold", "fixed delay on the fabric to core chain link", r"scan_crossing_delay\d*"),
    ("clock", "tree builder", r"clkbuf_(?!macro_)\w+"),
    ("clock", "tree builder clone", r"clone_\d+_\w+"),
    ("clock", "SRAM clock buffer", r"sram_clock_buffer_\d+"),
    ("clock", "macro clock buffer", r"clkbuf_macro_\d+"),
    ("clock", "shift branch delay", r"scan_clock_branch\d*"),
    ("scan", "lockup latch", r"scan_lockup_\d+"),
    ("scan", "scan_out buffer", r"scan_out_buffer_\d+"),
    ("scan", "scan_en tree", r"scan_en_buffer_\d+_\d+"),
    ("scan", "scan input tie", r"scan_tie_\d+"),
    ("scan", "scan_en input buffer of the partition ECO", r"input_scan_en"),
    ("repair", "setup repair", r"rebuffer\d+"),
    ("repair", "planned bus repeater", r"bus_repeater_\d+"),
    ("repair", "slew and load repair", r"load_slew\d+"),
    ("repair", "wire length repair", r"max_length\d+"),
    ("repair", "long wire repair", r"wire\d+"),
    ("repair", "input port buffer", r"input\d+"),
    ("repair", "output port buffer", r"output\d+"),
    ("logic", "gate re-mapped by the setup repair", r"remap\d+"),
    ("logic", "gate of the reset repairs' ECO",
     r"eco_(rst_fabric_and|rst_ready_and|tap_rst_or|tap_rst_inv|tlr_and|tlr_inv|tlr_clear_\d+)"),
    ("repair", "repeater of the reset repairs' ECO", r"eco_rst_core_buf_\d+"),
]

# Names that claim a tree. A cell that carries one must drive a net of that
# tree, and a buffer or inverter that drives such a net takes the tree's
# class whatever its name.
CLOCK_TREE_KINDS = ("tree builder", "tree builder clone", "SRAM clock buffer", "macro clock buffer",
                    "shift branch delay")
SCAN_EN_TREE_KINDS = ("scan_en tree", "scan_en input buffer of the partition ECO")

SPACER_PATTERN = r"(FILLER|DECAP)"
TAP_PATTERN = r"TAPCELL"
BUFFER_PATTERN = r"(BUF|INV|HB)"
TIE_PATTERN = r"TIE(LO|HI)"
CLOCK_GATE_PATTERN = r"ICG"

# Spare cells for metal-only ECOs, spare_<cluster>_<kind>_<n>, and the tie
# cells that hold their inputs, spare_<cluster>_tie_<n>
SPARE_CELL_PATTERN = r"spare_[a-z]+_(inv|nand2|nor2|mux2|buf|dff)_[0-9]+"
SPARE_TIE_PATTERN = r"spare_[a-z]+_tie_[0-9]+"
SPARE_TIE_MASTER = r"TIE(LO|HI)x1_ASAP7_75t_(R|L|SL)"


class LayoutError(Exception):
    pass


def platform_lefs():
    return sorted(glob.glob(os.path.join(PLATFORM_DIR, "lef", "*.lef")))


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_lef_masters(paths):
    """Size, class and pins of every macro and site in the LEF files."""
    masters = {}
    for path in paths:
        with open_text(path) as handle:
            name = None
            pin = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" or (words[0] == "SITE" and name is None and words[-1] != ";"):
                    name = words[1]
                    masters[name] = {"class": "SITE" if words[0] == "SITE" else "",
                                     "width": None, "height": None, "pins": {}}
                    pin = None
                elif name and words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    masters[name]["pins"][pin] = {"direction": "", "use": ""}
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin]["direction"] = words[1]
                elif name and pin and words[0] == "USE":
                    masters[name]["pins"][pin]["use"] = words[1]
                elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif name and pin is None and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(w for w in words[1:] if w != ";")
                elif name and pin is None and words[0] == "SIZE":
                    masters[name]["width"] = float(words[1])
                    masters[name]["height"] = float(words[3])
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def plain(name):
    return name.replace("\\", "")


def read_def(path, with_nets=False):
    """Units, die, rows, components, ports and, if asked, nets of a DEF."""
    with open_text(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise LayoutError("no UNITS DISTANCE line")
    scale = float(units.group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        raise LayoutError("no DIEAREA")
    rows = []
    for match in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"(?:\s+STEP\s+(\d+)\s+(\d+))?", text, re.M):
        site, x, y, _, count_x, count_y, step_x, step_y = match.groups()
        rows.append((site, int(x) / scale, int(y) / scale, int(count_x), int(count_y),
                     int(step_x or 0) / scale, int(step_y or 0) / scale))

    # components
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise LayoutError("no COMPONENTS section")
    components = []
    for entry in section.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if len(words) < 3 or words[0] != "-":
            raise LayoutError(f"unread COMPONENTS entry: {' '.join(words)[:80]}")
        placed = None
        status = None
        orientation = "N"
        halo = None
        source = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and index + 4 < len(words):
                placed = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
                status = word
                orientation = words[index + 5] if index + 5 < len(words) else "N"
            if word == "HALO":
                values = [w for w in words[index + 1:index + 6] if re.match(r"-?\d+$", w)][:4]
                halo = [int(v) / scale for v in values]
            if word == "SOURCE" and index + 1 < len(words):
                source = words[index + 1]
        components.append({"name": plain(words[1]), "master": words[2], "placed": placed, "status": status,
                           "orientation": orientation, "halo": halo, "source": source})
    if len(components) != int(section.group(1)):
        raise LayoutError(f"COMPONENTS says {section.group(1)}, {len(components)} read")

    # ports
    ports = {}
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.M | re.S)
    if section:
        for entry in re.split(r"^\s*-\s+", section.group(2), flags=re.M)[1:]:
            words = entry.split()
            direction = re.search(r"\+\s*DIRECTION\s+(\w+)", entry)
            net = re.search(r"\+\s*NET\s+(\S+)", entry)
            ports[plain(words[0])] = {"direction": direction.group(1) if direction else "",
                                      "net": plain(net.group(1)) if net else None}

    # connections of the signal nets
    nets = {}
    if with_nets:
        section = re.search(r"^NETS\s+(\d+)\s*;(.*?)^END NETS", text, re.M | re.S)
        if not section:
            raise LayoutError("no NETS section")
        for entry in re.split(r"^\s*-\s+", section.group(2), flags=re.M)[1:]:
            head = re.split(r"\s\+\s", entry, maxsplit=1)[0]
            words = head.split(None, 1)
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", words[1] if len(words) > 1 else "")
            nets[plain(words[0])] = [(plain(inst), plain(pin)) for inst, pin in pins]
        if len(nets) != int(section.group(1)):
            raise LayoutError(f"NETS says {section.group(1)}, {len(nets)} read")
    return {"scale": scale, "rows": rows, "components": components, "ports": ports, "nets": nets}


def read_netlist_instances(path):
    """Instance names of a flat Verilog netlist."""
    names = set()
    with open_text(path) as handle:
        for line in handle:
            match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                names.add(match.group(2).lstrip("\\"))
    if not names:
        raise LayoutError(f"no instances in {path}")
    return names


def clock_ports_from_sdc(paths):
    """Port patterns of every create_clock in the constraints."""
    patterns = set()
    for path in paths:
        with open(path) as handle:
            for line in handle:
                if not re.match(r"\s*create_clock\b", line):
                    continue
                for port in re.findall(r"get_ports\s+\{?([^\]\}]+)", line):
                    for word in port.split():
                        patterns.add(re.sub(r"\$\{?\w+\}?", "*", word))
    return sorted(patterns)


def glob_regex(pattern):
    return re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")


class Layout:
    """A layout's instances with their masters and connections."""

    def __init__(self, def_path, lef_paths, netlist_paths=(), clock_ports=None, scan_enable_ports=(), used_spares=()):
        self.used_spares = set(used_spares)
        self.masters = read_lef_masters(lef_paths)
        self.design = read_def(def_path, with_nets=clock_ports is not None)
        self.components = self.design["components"]
        missing = sorted({c["master"] for c in self.components if c["master"] not in self.masters})
        if missing:
            raise LayoutError(f"{len(missing)} masters are not in the LEF files: {' '.join(missing[:5])}")
        self.synthesized = set()
        for path in netlist_paths:
            self.synthesized |= read_netlist_instances(path)
        self.by_name = {c["name"]: c for c in self.components}
        self.clock_nets = set()
        self.scan_enable_nets = set()
        self.outputs = {}
        self.loads = {}
        self.drivers = {}
        self.input_nets = {}
        self.port_nets = set()
        if clock_ports is not None:
            self._index_nets()
            self._trace_clocks(clock_ports)
            for port in scan_enable_ports:
                self._trace_scan_enable(port)

    def area(self, component):
        master = self.masters[component["master"]]
        return master["width"] * master["height"]

    def pin(self, component, pin_name):
        return self.masters[component["master"]]["pins"].get(pin_name, {"direction": "", "use": ""})

    def _index_nets(self):
        for net, pins in self.design["nets"].items():
            for inst, pin_name in pins:
                if inst == "PIN":
                    self.port_nets.add(net)
                    continue
                component = self.by_name.get(inst)
                if component is None:
                    raise LayoutError(f"net {net} names an unknown instance {inst}")
                direction = self.pin(component, pin_name)["direction"]
                if direction == "OUTPUT":
                    self.outputs.setdefault(inst, []).append(net)
                    self.drivers[net] = inst
                else:
                    self.loads.setdefault(net, []).append((inst, pin_name))
                    self.input_nets[(inst, pin_name)] = net

    def _trace_clocks(self, patterns):
        """Mark the nets from the clock ports to the clock pins of the registers."""
        regexes = [glob_regex(p) for p in patterns]
        pending = []
        for port, entry in self.design["ports"].items():
            if entry["direction"] == "INPUT" and entry["net"] and any(r.match(port) for r in regexes):
                pending.append(entry["net"])
        if not pending:
            raise LayoutError(f"no input port matches the clock ports {' '.join(patterns)}")
        while pending:
            net = pending.pop()
            if net in self.clock_nets:
                continue
            self.clock_nets.add(net)
            for inst, pin_name in self.loads.get(net, []):
                component = self.by_name[inst]
                master = self.masters[component["master"]]
                if master["class"].startswith(("BLOCK", "PAD", "RING")):
                    continue
                # Registers and latches end the tree, a clock gate passes it on.
                sequential = any(p["use"] == "CLOCK" for p in master["pins"].values())
                if sequential and not re.match(CLOCK_GATE_PATTERN, component["master"]):
                    continue
                if sequential and self.pin(component, pin_name)["use"] != "CLOCK":
                    continue
                pending.extend(self.outputs.get(inst, []))

    def _trace_scan_enable(self, port):
        """Mark the nets from a scan enable port through buffers and inverters."""
        entry = self.design["ports"].get(port)
        if entry is None or entry["direction"] != "INPUT" or not entry["net"]:
            raise LayoutError(f"no connected input port {port} for the scan enable tree")
        pending = [entry["net"]]
        while pending:
            net = pending.pop()
            if net in self.scan_enable_nets:
                continue
            self.scan_enable_nets.add(net)
            for inst, _ in self.loads.get(net, []):
                component = self.by_name[inst]
                if re.match(BUFFER_PATTERN, component["master"]) and \
                        not self.masters[component["master"]]["class"].startswith(("BLOCK", "PAD", "RING")):
                    pending.extend(self.outputs.get(inst, []))

    def drives_scan_enable(self, component):
        return any(net in self.scan_enable_nets for net in self.outputs.get(component["name"], []))

    def drives_clock(self, component):
        return any(net in self.clock_nets for net in self.outputs.get(component["name"], []))

    def load_pins(self, component):
        pins = []
        for net in self.outputs.get(component["name"], []):
            pins.extend(pin for _, pin in self.loads.get(net, []))
        return pins


def read_used_spares(path):
    """Names of the spares that a spare list marks as used by an ECO."""
    used = []
    try:
        with open(path) as handle:
            lines = [line.rstrip("\n") for line in handle if not line.startswith("#")]
    except OSError as error:
        raise LayoutError(f"cannot read the spare list {path}: {error}")
    header = lines[0].split("\t") if lines else []
    if "status" not in header or "name" not in header:
        raise LayoutError(f"{path}: the spare list has no name and status columns")
    for number, line in enumerate(lines[1:], start=2):
        words = line.split("\t")
        if len(words) != len(header):
            raise LayoutError(f"{path}: cannot read row {number}")
        row = dict(zip(header, words))
        if row["status"] not in ("spare", "used"):
            raise LayoutError(f"{path}: row {number} has status {row['status']}")
        if row["status"] == "used":
            used.append(row["name"])
    return used


def name_classes(name):
    """Classes whose insertion patterns match an instance name."""
    return [(key, kind) for key, kind, pattern in NAME_RULES if re.fullmatch(pattern, name)]


def is_spare_tie(layout, name):
    component = layout.by_name.get(name)
    return (component is not None and re.fullmatch(SPARE_TIE_PATTERN, name) is not None
            and re.fullmatch(SPARE_TIE_MASTER, component["master"]) is not None)


def spare_fault(layout, component):
    """Why a cell with a spare name is no spare cell, or None if it is one."""
    name = component["name"]
    if name in layout.synthesized:
        return "it is in the synthesized netlist"
    if component["status"] != "FIXED":
        return f"it is {component['status'] or 'unplaced'}, not FIXED"
    outputs = layout.outputs.get(name, [])

    # A spare tie feeds spare cells alone.
    if re.fullmatch(SPARE_TIE_PATTERN, name):
        if not re.fullmatch(SPARE_TIE_MASTER, component["master"]):
            return "a spare tie must be TIELOx1 or TIEHIx1"
        for net in outputs:
            if net in layout.port_nets:
                return f"it ties the port net {net}"
            for inst, pin_name in layout.loads.get(net, []):
                if not re.fullmatch(SPARE_CELL_PATTERN, inst):
                    return f"it ties {inst}/{pin_name}, which is no spare cell"
        return None

    # A spare cell has every input on a spare tie and no load.
    for pin_name, pin in layout.masters[component["master"]]["pins"].items():
        if pin["direction"] != "INPUT" or pin["use"] in ("POWER", "GROUND"):
            continue
        net = layout.input_nets.get((name, pin_name))
        if net is None:
            return f"its input {pin_name} is open"
        if net in layout.port_nets or not is_spare_tie(layout, layout.drivers.get(net, "")):
            return f"its input {pin_name} is on {net}, which no spare tie drives"
    for net in outputs:
        if layout.loads.get(net) or net in layout.port_nets:
            return f"its output drives {net}"
    return None


def classify(layout, component):
    """Class and kind of one instance, or None with the reason."""
    name = component["name"]
    master_name = component["master"]
    master = layout.masters[master_name]

    # physical cells and macros
    if master["class"].startswith(("BLOCK", "PAD", "RING")):
        return "macro", master_name, None
    if master["class"] == "CORE SPACER" or re.match(SPACER_PATTERN, master_name):
        return "fill", "fill" if "FILLER" in master_name else "decap", None
    if "WELLTAP" in master["class"] or re.match(TAP_PATTERN, master_name):
        return "tap", "tap" if name.startswith("TAP_") else "row end", None

    # A spare name is a claim that must hold, so a cell that fails it fits
    # no class.
    spare = re.fullmatch(SPARE_CELL_PATTERN, name)
    if spare and name in layout.used_spares:
        if component["status"] != "FIXED":
            return None, None, f"{name} ({master_name}) fits no class: it is a used spare, but not FIXED"
        return "logic", f"used spare {spare.group(1)}", None
    if spare or re.fullmatch(SPARE_TIE_PATTERN, name):
        fault = spare_fault(layout, component)
        if fault:
            return None, None, f"{name} ({master_name}) fits no class: it has a spare name, but {fault}"
        return "spare", f"spare {spare.group(1)}" if spare else "spare tie", None

    # Synthesized cells keep their names through the layout. A name that is
    # also an insertion pattern can't be told apart, so it is refused.
    matches = name_classes(name)
    synthesized = name in layout.synthesized
    if synthesized and matches:
        return None, None, f"{name} is in the synthesized netlist and matches the {matches[0][1]} pattern"
    if len(matches) > 1:
        return None, None, f"{name} matches {len(matches)} insertion patterns"
    key, kind = matches[0] if matches else (None, None)

    # A tree's name is a claim that must hold, as a spare name is.
    on_clock = layout.drives_clock(component)
    on_scan_enable = layout.drives_scan_enable(component)
    if kind in CLOCK_TREE_KINDS and not on_clock:
        return None, None, f"{name} ({master_name}) fits no class: it has the {kind} name, but drives no clock net"
    if kind in SCAN_EN_TREE_KINDS and not on_scan_enable:
        return None, None, (f"{name} ({master_name}) fits no class: it has the {kind} name, "
                            f"but drives no net of the scan_en tree")
    if kind == "scan_out buffer" and not any(net in layout.port_nets and net.startswith("scan_out")
                                             for net in layout.outputs.get(name, [])):
        return None, None, f"{name} ({master_name}) fits no class: it has the {kind} name, but drives no scan_out port"

    # Buffers and inverters go by the tree that they drive. Hold cells keep
    # their class, so that the hold share counts every one of them.
    buffer = re.match(BUFFER_PATTERN, master_name) is not None
    if buffer and key != "hold" and (on_clock or on_scan_enable):
        tree, label = ("clock", "a clock net") if on_clock else ("scan", "the scan_en tree")
        if key == tree:
            return key, kind, None
        if synthesized:
            return tree, f"buffer or inverter on {label} from synthesis", None
        if key:
            return tree, f"on {label}, named as {kind}", None
        return tree, f"buffer or inverter on {label}", None

    if synthesized:
        if re.match(CLOCK_GATE_PATTERN, master_name) or on_clock:
            return "clock", "clock gate or multiplexer from synthesis", None
        return "logic", "synthesized", None
    if key:
        return key, kind, None

    # cells that carry no pattern of their own
    if re.match(TIE_PATTERN, master_name) and layout.outputs.get(name):
        pins = layout.load_pins(component)
        if pins and all(pin == "SI" for pin in pins):
            return "scan", "scan input tie", None
        return "repair", "tie copy", None
    if re.fullmatch(r"buf\d+", name) and re.match(BUFFER_PATTERN, master_name) and layout.outputs:
        return "repair", "port or net buffer", None
    return None, None, f"{name} ({master_name}) fits no class"
