# Liberty reader for cell tables

import bisect
import gzip
import re


BRACES = re.compile(r"[{}]")


class LibertyError(Exception):
    pass


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def block_end(text, start):
    """Index just past the brace block that opens at or after start."""
    depth = 0
    for brace in BRACES.finditer(text, text.index("{", start)):
        depth += 1 if brace.group() == "{" else -1
        if depth == 0:
            return brace.end()
    raise LibertyError("unbalanced braces")


def groups(text, kind):
    """Name and body of every group of a kind at any depth."""
    found = []
    for match in re.finditer(r"\b" + kind + r"\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", text):
        end = block_end(text, match.start())
        found.append((match.group(1), text[match.end():end - 1]))
    return found


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", text)]


def table(body, kind):
    """index_1, index_2 and values of the first table of a kind in a body."""
    for _, inner in groups(body, kind):
        first = re.search(r"index_1\s*\(\s*\"([^\"]*)\"", inner)
        second = re.search(r"index_2\s*\(\s*\"([^\"]*)\"", inner)
        values = re.search(r"values\s*\((.*?)\)\s*;", inner, re.S)
        if not (first and values):
            raise LibertyError(f"{kind} table without index or values")
        rows = [numbers(row) for row in re.findall(r"\"([^\"]*)\"", values.group(1))]
        return {"index_1": numbers(first.group(1)),
                "index_2": numbers(second.group(1)) if second else [0.0], "values": rows}
    return None


def attribute(body, name):
    # The kit writes some attributes without their semicolon.
    match = re.search(r"\b" + name + r"\s*:\s*\"?([-\w.+]+)\"?\s*(?:;|$)", body, re.M)
    return match.group(1) if match else None


def read_cells(path, names=None, arcs=True):
    """Area, leakage, pin capacitances and, if asked, arcs of the cells of a Liberty file."""
    with open_text(path) as handle:
        text = handle.read()
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    cells = {}
    for name, body in groups(text, "cell"):
        if names is not None and name not in names:
            continue
        cell = {"area": float(attribute(body, "area") or 0.0), "pins": {}, "arcs": {}, "leakage": None}
        leakage = attribute(body, "cell_leakage_power")
        if leakage is not None:
            cell["leakage"] = float(leakage)

        # The state-free leakage group stands for the cell where there is no
        # cell_leakage_power.
        if cell["leakage"] is None:
            for _, inner in groups(body, "leakage_power"):
                if "when" not in inner and attribute(inner, "related_pg_pin") in (None, "VDD"):
                    cell["leakage"] = float(attribute(inner, "value"))
                    break
        for pin, inner in groups(body, "pin"):
            direction = attribute(inner, "direction")
            entry = {"direction": direction, "capacitance": float(attribute(inner, "capacitance") or 0.0),
                     "max_transition": float(attribute(inner, "max_transition") or 0.0)}
            cell["pins"][pin] = entry
            if direction != "output" or not arcs:
                continue
            for _, arc in groups(inner, "timing"):
                related = attribute(arc, "related_pin")
                cell["arcs"][(related, pin)] = {kind: table(arc, kind) for kind in
                                                ("cell_rise", "cell_fall", "rise_transition", "fall_transition")}
            powers = {}
            for _, arc in groups(inner, "internal_power"):
                powers.setdefault(attribute(arc, "related_pin"), []).append(
                    {kind: table(arc, kind) for kind in ("rise_power", "fall_power")})
            cell["power"] = powers
        cells[name] = cell
    return {"voltage": float(voltage.group(1)) if voltage else None, "cells": cells}


def lookup(entry, first, second):
    """Bilinear interpolation in a table, extrapolated linearly past its ends."""
    def bracket(index, value):
        if len(index) == 1:
            return 0, 0, 0.0
        position = min(max(bisect.bisect_right(index, value) - 1, 0), len(index) - 2)
        low, high = index[position], index[position + 1]
        return position, position + 1, (value - low) / (high - low)
    rows = entry["values"]
    i0, i1, fi = bracket(entry["index_1"], first)
    j0, j1, fj = bracket(entry["index_2"], second)
    top = rows[i0][j0] + (rows[i0][j1] - rows[i0][j0]) * fj
    bottom = rows[i1][j0] + (rows[i1][j1] - rows[i1][j0]) * fj
    return top + (bottom - top) * fi
