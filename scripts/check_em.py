#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_em.py : current density of the supply grids
# ---------------------------------------------------------------------------

import argparse
import csv
import hashlib
import json
import math
import os
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict

SUPPLY_V = 1.2
SUPPLIES = ("VDD", "VDD_TRN", "VSS")
TAPS = 5
REPORT_SHARE = 0.80
TAP_TOLERANCE = 0.02
BUCKET_UM = 20.0
TOUCH_UM = 0.002
RAIL_VOLTAGE_REACH_UM = 5.0
KIRCHHOFF_SHARE = 0.02
VIA_SLACK_UM = 2.0

# The kit's limits hold for eleven years at 105 C. The kit gives no
# derating, so the check takes the stricter reading and holds the same
# lifetime at the specification's 125 C by Black's law, with the current
# exponent and activation energy usually taken for aluminium lines.
KIT_TEMPERATURE_C = 105.0
JUDGED_TEMPERATURE_C = 125.0
ACTIVATION_EV = 0.9
CURRENT_EXPONENT = 2.0
BOLTZMANN_EV = 8.617333e-5
DERATING = math.exp(-ACTIVATION_EV / (CURRENT_EXPONENT * BOLTZMANN_EV)
                    * (1.0 / (KIT_TEMPERATURE_C + 273.15) - 1.0 / (JUDGED_TEMPERATURE_C + 273.15)))

ROUTING = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
CUT_BETWEEN = {("Metal1", "Metal2"): "Via1", ("Metal2", "Metal3"): "Via2", ("Metal3", "Metal4"): "Via3",
               ("Metal4", "Metal5"): "Via4", ("Metal5", "TopMetal1"): "TopVia1",
               ("TopMetal1", "TopMetal2"): "TopVia2"}
PAD_CUT = "TopVia2"
PAD_LAYER = "TopMetal1"
SRAM_MASTER = re.compile(r"^RM_IHPSG13_")


class InputError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ---------------------------------------------------------------------------
# Limits
# ---------------------------------------------------------------------------

def read_limits(tech_lef, scales):
    """Average current limit of every routing layer (A per um of width) and
    cut layer (A per cut), derated to the judged temperature, with the
    cut layers' size, spacing and enclosure."""
    layers = {}
    layer = None
    with open(tech_lef) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and layer is None:
                layer = {"name": words[1]}
                continue
            if layer is None:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == layer["name"]:
                layers[layer["name"]] = layer
                layer = None
            elif words[0] == "TYPE":
                layer["type"] = words[1]
            elif words[0] == "DCCURRENTDENSITY":
                if len(words) != 3 or words[1] != "AVERAGE":
                    raise InputError(f"{tech_lef} line {number}: a current limit that the check does not read")
                layer["kit"] = float(words[2])
            elif words[0] == "WIDTH" and len(words) == 2:
                layer["width"] = float(words[1])
            elif words[0] == "SPACING" and len(words) == 2:
                layer["spacing"] = float(words[1])
            elif words[0] == "ENCLOSURE" and len(words) == 4 and words[1] == "BELOW":
                layer["enclosure"] = max(float(words[2]), float(words[3]))
    limits = {}
    for name in ROUTING + tuple(CUT_BETWEEN.values()):
        layer = layers.get(name)
        if layer is None or "kit" not in layer:
            raise InputError(f"{tech_lef} gives no average current limit for {name}")
        scale = scales.get(name, 1.0)
        limits[name] = dict(layer, judged=layer["kit"] * 1e-3 * DERATING * scale, scale=scale)
    unknown = sorted(set(scales) - set(limits))
    if unknown:
        raise InputError(f"no limit to scale on {', '.join(unknown)}")
    cut = limits[PAD_CUT]
    for key in ("width", "spacing", "enclosure"):
        if key not in cut:
            raise InputError(f"{tech_lef} gives no {key} of {PAD_CUT}")
    return limits


def sheet_resistances(tech_lef):
    values = {}
    layer = None
    with open(tech_lef) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "LAYER" and len(words) == 2 and layer is None:
                layer = words[1]
            elif words[0] == "END" and layer and len(words) > 1 and words[1] == layer:
                layer = None
            elif layer and words[0] == "RESISTANCE" and words[1] == "RPERSQ":
                values.setdefault(layer, float(words[2].rstrip(";")))
    if "Metal1" not in values:
        raise InputError(f"{tech_lef} gives no sheet resistance of Metal1")
    return values


# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

ORIENT = {
    "N": lambda x, y, w, h: (x, y), "S": lambda x, y, w, h: (w - x, h - y),
    "FN": lambda x, y, w, h: (w - x, y), "FS": lambda x, y, w, h: (x, h - y),
    "E": lambda x, y, w, h: (y, w - x), "W": lambda x, y, w, h: (h - y, x),
    "FE": lambda x, y, w, h: (y, x), "FW": lambda x, y, w, h: (h - y, w - x),
}


class Grid:
    """Shapes of the supply nets: wires, vias, pads and macro supply pins,
    with a bucket index for each net and layer."""

    def __init__(self, def_path, lef_paths):
        self.units = 1000.0
        self.wires = defaultdict(list)
        self.vias = defaultdict(list)
        self.pads = defaultdict(list)
        self.pins = defaultdict(list)
        self.via_rules = {}
        self.cells = {}
        macros = self.read_macros(lef_paths)
        section = None
        buffer = []
        with open(def_path) as handle:
            for line in handle:
                text = line.strip()
                if not text:
                    continue
                if section is None:
                    if text.startswith("UNITS DISTANCE MICRONS"):
                        self.units = float(text.split()[3])
                    elif text.split()[0] in ("VIAS", "SPECIALNETS", "COMPONENTS", "PINS"):
                        section = text.split()[0]
                    continue
                if text.startswith("END " + section):
                    section = None
                    continue
                buffer.append(text)
                if text.endswith(";"):
                    self.statement(section, " ".join(buffer), macros)
                    buffer = []
        for net in SUPPLIES:
            if not self.wires.get((net, "Metal1")):
                raise InputError(f"{def_path} has no Metal1 rails on {net}")
        self.index = {key: self.bucket(shapes) for key, shapes in
                      list(self.wires.items()) + [((net, "pin", layer), [item[0] for item in shapes])
                                                  for (net, layer), shapes in self.pins.items()]}
        self.via_index = {key: self.bucket([item[0] for item in items]) for key, items in self.vias.items()}

    @staticmethod
    def read_macros(lef_paths):
        macros = {}
        for path in lef_paths:
            macro = pin = use = layer = None
            with open(path) as handle:
                for line in handle:
                    words = line.replace(";", " ").split()
                    if not words:
                        continue
                    if words[0] == "MACRO":
                        macro = {"name": words[1], "size": None, "pins": []}
                        macros[words[1]] = macro
                    elif macro is None:
                        continue
                    elif words[0] == "SIZE" and pin is None:
                        macro["size"] = (float(words[1]), float(words[3]))
                    elif words[0] == "PIN":
                        pin, use, layer = words[1], None, None
                    elif pin and words[0] == "USE":
                        use = words[1]
                    elif pin and words[0] == "LAYER":
                        layer = words[1]
                    elif pin and words[0] == "RECT" and use in ("POWER", "GROUND"):
                        macro["pins"].append((pin, use, layer, tuple(float(value) for value in words[1:5])))
                    elif words[0] == "END" and len(words) > 1:
                        if words[1] == pin:
                            pin = None
                        elif words[1] == macro["name"]:
                            macro = None
        return macros

    def um(self, value):
        return float(value) / self.units

    def statement(self, section, text, macros):
        if section == "VIAS":
            name = text.split()[1]
            found = {key: re.search(rf"\+\s+{key}\s+([^+;]+)", text) for key in
                     ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL")}
            if not all(found.values()):
                self.via_rules[name] = None
                return
            values = {key: found[key].group(1).split() for key in found}
            rows, columns = (int(value) for value in values["ROWCOL"])
            cut_x, cut_y = (self.um(value) for value in values["CUTSIZE"])
            space_x, space_y = (self.um(value) for value in values["CUTSPACING"])
            self.via_rules[name] = {"layers": values["LAYERS"], "cuts": rows * columns, "cut": (cut_x, cut_y),
                                    "half": ((columns * cut_x + (columns - 1) * space_x) / 2,
                                             (rows * cut_y + (rows - 1) * space_y) / 2)}
        elif section == "SPECIALNETS":
            net = text.split()[1]
            if net not in SUPPLIES:
                return
            for part in re.split(r"\b(?=ROUTED\b|NEW\b)", text)[1:]:
                found = re.match(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)(.*)", part, re.S)
                if not found:
                    raise InputError(f"a route of {net} is not understood: {part[:60]!r}")
                layer, width, rest = found.group(1), self.um(found.group(2)), found.group(3)
                points = []
                for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest):
                    px = points[-1][0] if x == "*" else self.um(x)
                    py = points[-1][1] if y == "*" else self.um(y)
                    points.append((px, py))
                via = re.search(r"\)\s+([A-Za-z_]\w*)$", rest.strip().rstrip(";+ "))
                if via and via.group(1) not in ("STRIPE", "FOLLOWPIN"):
                    rule = self.via_rules.get(via.group(1))
                    if not rule:
                        raise InputError(f"the via {via.group(1)} of {net} has no cut array in the DEF")
                    x, y = points[-1]
                    half_x, half_y = rule["half"]
                    cut_layer = rule["layers"][1]
                    self.vias[(net, cut_layer)].append(((x - half_x, y - half_y, x + half_x, y + half_y),
                                                         via.group(1), rule["cuts"]))
                    continue
                for (x0, y0), (x1, y1) in zip(points, points[1:]):
                    half = width / 2
                    self.wires[(net, layer)].append((min(x0, x1) - half, min(y0, y1) - half,
                                                     max(x0, x1) + half, max(y0, y1) + half))
        elif section == "PINS":
            net = re.search(r"\+\s+NET\s+(\S+)", text)
            if not net or net.group(1) not in SUPPLIES:
                return
            for port in re.split(r"\+\s+PORT\b", text)[1:] or [text]:
                layer = re.search(r"\+\s+LAYER\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
                place = re.search(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
                if not layer or not place:
                    raise InputError(f"a pin of {net.group(1)} is not understood")
                x, y = self.um(place.group(1)), self.um(place.group(2))
                box = [self.um(value) for value in layer.group(2, 3, 4, 5)]
                self.pads[net.group(1)].append((layer.group(1), (x + box[0], y + box[1], x + box[2], y + box[3])))
        elif section == "COMPONENTS":
            words = text.split()
            master = words[2]
            macro = macros.get(master)
            place = re.search(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text)
            if not SRAM_MASTER.match(master):
                if macro and macro["size"] and place:
                    self.cells[words[1].replace("\\", "")] = (self.um(place.group(1)), self.um(place.group(2)),
                                                               place.group(3), macro["size"])
                return
            if not macro or not macro["size"] or not place:
                raise InputError(f"the SRAM {words[1]} has no LEF or no placement")
            x, y, orient = self.um(place.group(1)), self.um(place.group(2)), place.group(3)
            width, height = macro["size"]
            for pin, use, layer, (a, b, c, d) in macro["pins"]:
                corners = [ORIENT[orient](px, py, width, height) for px, py in ((a, b), (c, d))]
                box = (x + min(p[0] for p in corners), y + min(p[1] for p in corners),
                       x + max(p[0] for p in corners), y + max(p[1] for p in corners))
                self.pins[("SRAM", layer)].append((box, words[1].replace("\\", ""), pin))

    @staticmethod
    def bucket(boxes):
        index = defaultdict(list)
        for number, box in enumerate(boxes):
            for ix in range(int(box[0] // BUCKET_UM), int(box[2] // BUCKET_UM) + 1):
                for iy in range(int(box[1] // BUCKET_UM), int(box[3] // BUCKET_UM) + 1):
                    index[(ix, iy)].append(number)
        return index

    @staticmethod
    def inside(box, x, y):
        return box[0] - TOUCH_UM <= x <= box[2] + TOUCH_UM and box[1] - TOUCH_UM <= y <= box[3] + TOUCH_UM

    def wire_of(self, net, layer, a, b):
        """Width of the widest wire of the net that holds both ends, across
        the segment's direction, and the kind of shape."""
        best = None
        for kind, key, shapes in (("wire", (net, layer), self.wires.get((net, layer), [])),
                                  ("SRAM pin", ("SRAM", "pin", layer), [item[0] for item in self.pins.get(("SRAM", layer), [])])):
            index = self.index.get(key)
            if not index:
                continue
            for number in index.get((int(a[0] // BUCKET_UM), int(a[1] // BUCKET_UM)), []):
                box = shapes[number]
                if self.inside(box, *a) and self.inside(box, *b):
                    across = (box[3] - box[1]) if abs(b[0] - a[0]) >= abs(b[1] - a[1]) else (box[2] - box[0])
                    if best is None or across > best[0]:
                        best = (across, kind)
            if best:
                return best
        return best

    def via_of(self, net, cut, a, b):
        """The via array of the net and cut layer nearest to the resistor.
        The solver puts a via's two nodes on the node grids of its two
        layers, which can lie a little off the cut array."""
        items = self.vias.get((net, cut), [])
        index = self.via_index.get((net, cut))
        if not index:
            return None
        region = (min(a[0], b[0]) - VIA_SLACK_UM, min(a[1], b[1]) - VIA_SLACK_UM,
                  max(a[0], b[0]) + VIA_SLACK_UM, max(a[1], b[1]) + VIA_SLACK_UM)
        middle = ((a[0] + b[0]) / 2, (a[1] + b[1]) / 2)
        best = None
        seen = set()
        for ix in range(int(region[0] // BUCKET_UM), int(region[2] // BUCKET_UM) + 1):
            for iy in range(int(region[1] // BUCKET_UM), int(region[3] // BUCKET_UM) + 1):
                for number in index.get((ix, iy), []):
                    if number in seen:
                        continue
                    seen.add(number)
                    box, name, cuts = items[number]
                    if box[2] < region[0] or box[0] > region[2] or box[3] < region[1] or box[1] > region[3]:
                        continue
                    centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
                    distance = abs(centre[0] - middle[0]) + abs(centre[1] - middle[1])
                    if best is None or distance < best[0]:
                        best = (distance, name, cuts, centre)
        return best[1:] if best else None

    def on_sram_pin(self, x, y, layer):
        for box, instance, pin in self.pins.get(("SRAM", layer), []):
            if self.inside(box, x, y):
                return f"{instance}/{pin}"
        return None


# ---------------------------------------------------------------------------
# Metal1 rails
# ---------------------------------------------------------------------------

def rails_of(grid, net):
    """Metal1 rails of the net: pieces (x0, x1, y) with the x of every Via1
    array on them."""
    rails = []
    for box in grid.wires.get((net, "Metal1"), []):
        if box[2] - box[0] <= box[3] - box[1]:
            continue
        rails.append([box[0], box[2], (box[1] + box[3]) / 2, [], box[3] - box[1]])
    by_row = defaultdict(list)
    for rail in rails:
        by_row[round(rail[2], 3)].append(rail)
    for box, _, _ in grid.vias.get((net, "Via1"), []):
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        for rail in by_row.get(round(y, 3), []):
            if rail[0] <= x <= rail[1]:
                rail[3].append(x)
    return by_row


def read_case_power(folder):
    """Power of every instance in the case: the solver's own table, else the
    sign-off run's instance table beside its IR folder."""
    table = os.path.join(folder, "power.tsv")
    powers = {}
    if os.path.isfile(table):
        with open(table) as handle:
            for number, line in enumerate(handle, 1):
                try:
                    name, watts = line.rstrip("\n").split("\t")
                    powers[name.replace("\\", "")] = float(watts)
                except ValueError:
                    raise InputError(f"{table} line {number} is not understood")
        return powers, table
    table = os.path.join(os.path.dirname(os.path.abspath(folder)), "power", "instances.tsv")
    if not os.path.isfile(table):
        raise InputError(f"{folder} has no power table beside it")
    with open(table) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise InputError(f"{table} has an unknown header")
        for number, line in enumerate(handle, 2):
            columns = line.rstrip("\n").split("\t")
            try:
                powers[columns[0].replace("\\", "")] = float(columns[5])
            except (IndexError, ValueError):
                raise InputError(f"{table} line {number} is not understood")
    return powers, table


def read_terminal_voltages(path):
    """Voltage of every instance's supply terminal on Metal1 by row."""
    voltages = defaultdict(list)
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        for row in reader:
            try:
                if row["Layer"] != "Metal1":
                    continue
                voltages[round(float(row["Y location"]), 3)].append((float(row["X location"]), float(row["Voltage"])))
            except (KeyError, TypeError, ValueError):
                raise InputError(f"{path} line {reader.line_num} is not understood")
    for row in voltages.values():
        row.sort()
    return voltages


def nearest_voltage(row, x):
    """Voltage of the terminal on the row nearest to x, within a cell pitch."""
    if not row:
        return None
    position = min(range(len(row)), key=lambda index: abs(row[index][0] - x)) if len(row) < 8 else None
    if position is None:
        low, high = 0, len(row) - 1
        while low < high:
            middle = (low + high) // 2
            if row[middle][0] < x:
                low = middle + 1
            else:
                high = middle
        candidates = [index for index in (low - 1, low) if 0 <= index < len(row)]
        position = min(candidates, key=lambda index: abs(row[index][0] - x))
    return row[position][1] if abs(row[position][0] - x) <= RAIL_VOLTAGE_REACH_UM else None


def judge_rails(grid, limits, net, powers, voltages, ohms_per_square):
    """Current along every Metal1 rail of the net from the cells' currents
    and the voltages at its via arrays. Between two arrays the rail is a
    uniform line held at both ends: each cell's current divides by its
    distance to the ends, and the difference of the end voltages adds a
    current through the rail."""
    by_row = rails_of(grid, net)
    loads = defaultdict(list)
    ground = net == "VSS"
    for name, (x, y, orient, (width, height)) in grid.cells.items():
        watts = powers.get(name)
        if not watts:
            continue
        flipped = orient in ("FS", "S")
        power_y = y if flipped else y + height
        ground_y = y + height if flipped else y
        row = round(ground_y if ground else power_y, 3)
        centre = x + width / 2
        for rail in by_row.get(row, []):
            if rail[0] <= centre <= rail[1]:
                loads[id(rail)].append((centre, watts / SUPPLY_V))
                break
    worst = None
    over = []
    segments = 0
    sign = -1.0 if ground else 1.0
    for row, rails in by_row.items():
        for rail in rails:
            x0, x1, y, stacks, width = rail
            limit = limits["Metal1"]["judged"] * width
            ohms_per_um = ohms_per_square / width
            cells = sorted(loads.get(id(rail), []))
            stacks = sorted(stacks)
            if not stacks:
                if cells:
                    raise InputError(f"the {net} rail at y {y:.2f} from x {x0:.2f} to {x1:.2f} feeds cells "
                                     f"and has no Via1 array")
                continue
            bounds = [x0] + stacks + [x1]
            cursor = 0
            for left, right in zip(bounds, bounds[1:]):
                inside = []
                while cursor < len(cells) and cells[cursor][0] <= right:
                    inside.append(cells[cursor])
                    cursor += 1
                segments += 1
                length = right - left
                if left == x0 or right == x1:
                    # An open end: every cell between it and the array feeds it.
                    current = sum(amps for _, amps in inside)
                    items = [(current, (left + right) / 2)]
                else:
                    v_left = nearest_voltage(voltages.get(row, []), left)
                    v_right = nearest_voltage(voltages.get(row, []), right)
                    through = 0.0
                    if v_left is not None and v_right is not None and length > 0:
                        through = sign * (v_left - v_right) / (ohms_per_um * length)
                    flow = sum(amps * (right - position) / length for position, amps in inside) + through
                    items = []
                    running = flow
                    items.append((abs(running), left))
                    for position, amps in inside:
                        running -= amps
                        items.append((abs(running), position))
                for amps, place in items:
                    ratio = amps / limit
                    if worst is None or ratio > worst[0]:
                        worst = (ratio, amps, (place, y), "rail", f"{width:.2f} um wide")
                    if ratio > REPORT_SHARE:
                        over.append((ratio, amps, "Metal1", (place, y), "rail", f"{width:.2f} um wide"))
    return worst, over, segments


# ---------------------------------------------------------------------------
# Currents of one case
# ---------------------------------------------------------------------------

def judge_net(grid, limits, case, net, folder, powers, net_amps, ohms):
    """Worst ratio of current to limit per layer and cut layer, the items
    above the report share, and the current of every tap."""
    path = os.path.join(folder, f"{net}.current.csv")
    nodes = {}
    if not os.path.isfile(path):
        raise InputError(f"case {case}: {path} is missing")
    pads = [box for layer, box in grid.pads.get(net, []) if layer == PAD_LAYER]
    if len(pads) != TAPS:
        raise InputError(f"{net} has {len(pads)} pads on {PAD_LAYER}, where the chip has {TAPS}")
    worst = {}
    over = []
    counts = defaultdict(int)
    taps = [0.0] * TAPS
    sram_pin_worst = None
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
                      "Node1 Y location", "Current"]:
            raise InputError(f"{path} has an unknown header")
        for row in reader:
            try:
                layer0, layer1 = row[0], row[3]
                a = (float(row[1]), float(row[2]))
                b = (float(row[4]), float(row[5]))
                amps = abs(float(row[6]))
                if len(row) != 7 or not math.isfinite(amps):
                    raise ValueError
            except (IndexError, ValueError):
                raise InputError(f"{path} line {reader.line_num} is not understood")

            # Current into the grid at each tap
            for end, other, layer_end, layer_other in ((a, b, layer0, layer1), (b, a, layer1, layer0)):
                if layer_end != PAD_LAYER:
                    continue
                for number, box in enumerate(pads):
                    if grid.inside(box, *end) and not (layer_other == PAD_LAYER and grid.inside(box, *other)):
                        taps[number] += amps

            # Largest current at each node and the sum of all, for the
            # solver's own balance of currents
            for node in ((layer0, a), (layer1, b)):
                most, total = nodes.get(node, (0.0, 0.0))
                nodes[node] = (max(most, amps), total + amps)

            if layer0 == layer1 == "Metal1":
                counts["Metal1 from the solver"] += 1
                continue
            if layer0 == layer1:
                if layer0 not in limits:
                    raise InputError(f"{path} line {reader.line_num}: no limit for {layer0}")
                found = grid.wire_of(net, layer0, a, b)
                if not found:
                    raise InputError(f"{path} line {reader.line_num}: the {layer0} segment from {a} to {b} "
                                     f"lies on no shape of {net}")
                width, kind = found
                limit = limits[layer0]["judged"] * width
                item = (layer0, kind, f"{width:.2f} um wide")
            else:
                cut = CUT_BETWEEN.get((layer0, layer1)) or CUT_BETWEEN.get((layer1, layer0))
                if not cut:
                    raise InputError(f"{path} line {reader.line_num}: no cut layer between {layer0} and {layer1}")
                found = grid.via_of(net, cut, a, b)
                if not found:
                    raise InputError(f"{path} line {reader.line_num}: the {cut} resistor at {b} meets no via of {net}")
                name, cuts, centre = found
                limit = limits[cut]["judged"] * cuts
                lower = layer0 if ROUTING.index(layer0) < ROUTING.index(layer1) else layer1
                kind = "via onto SRAM pin" if grid.on_sram_pin(centre[0], centre[1], lower) else "via array"
                item = (cut, kind, f"{cuts} cuts")
                a = b = centre
            ratio = amps / limit
            counts[item[0]] += 1
            place = ((a[0] + b[0]) / 2, (a[1] + b[1]) / 2)
            if item[0] not in worst or ratio > worst[item[0]][0]:
                worst[item[0]] = (ratio, amps, place, item[1], item[2])
            if kind in ("SRAM pin", "via onto SRAM pin") and (sram_pin_worst is None or ratio > sram_pin_worst[0]):
                sram_pin_worst = (ratio, amps, place, kind, item[0])
            if ratio > REPORT_SHARE:
                over.append((ratio, amps, item[0], place, item[1], item[2]))
    if not counts:
        raise InputError(f"case {case}: {path} holds no segment of {net}")

    # A node's largest current can exceed the sum of the others only by
    # what the node takes from cells, SRAMs or a source.
    injected = defaultdict(float)
    for (layer, _), (most, total) in nodes.items():
        injected[layer] += max(0.0, 2 * most - total)
    for layer, amps in injected.items():
        if layer != "Metal1" and amps > (1 + KIRCHHOFF_SHARE) * net_amps + 1e-6:
            raise InputError(f"case {case}: the currents of {net} on {layer} take {amps * 1e3:.3f} mA from their "
                             f"nodes, where the net draws {net_amps * 1e3:.3f} mA")
    balance = (injected.get("Metal1", 0.0), net_amps)

    # Metal1 rails from the cells' currents
    voltages = read_terminal_voltages(os.path.join(folder, f"{net}.voltage.csv"))
    rail_worst, rail_over, rail_segments = judge_rails(grid, limits, net, powers, voltages, ohms["Metal1"])
    if rail_worst:
        worst["Metal1"] = rail_worst
        counts["Metal1"] = rail_segments
        over.extend(rail_over)
    return {"worst": worst, "over": over, "counts": counts, "taps": taps, "pads": pads,
            "sram": sram_pin_worst, "balance": balance}


def case_power(folder, net):
    """Total power of the net that the solver reports in the case's log."""
    for name in (f"{net}.log", "solve.log"):
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            continue
        with open(path) as handle:
            text = handle.read()
        for block in re.findall(r"#+ IR report #+\n(.*?)\n#+", text, re.S):
            fields = dict(re.findall(r"^(\S[^:]*?)\s*:\s*(\S+)", block, re.M))
            if fields.get("Net") == net:
                try:
                    return float(fields["Total power"]), float(fields["Worstcase IR drop"])
                except (KeyError, ValueError):
                    raise InputError(f"the IR report of {net} in {path} is not understood")
    raise InputError(f"{folder} holds no IR report of {net}")


# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------

def parse_case(text):
    found = re.fullmatch(r"([\w-]+)=([^:]+):([\w,]+)(?::(.*))?", text)
    if not found:
        raise InputError(f"the case {text!r} is not NAME=FOLDER:NETS[:TITLE]")
    nets = found.group(3).split(",")
    unknown = [net for net in nets if net not in SUPPLIES]
    if unknown:
        raise InputError(f"case {found.group(1)} names unknown nets {', '.join(unknown)}")
    return found.group(1), found.group(2), nets, found.group(4) or found.group(1)


def run(arguments):
    started = time.time()
    scales = {}
    for text in arguments.scale_limit:
        layer, _, factor = text.partition("=")
        scales[layer] = float(factor)
    limits = read_limits(arguments.lef[0], scales)
    ohms = sheet_resistances(arguments.lef[0])
    cases = [parse_case(text) for text in arguments.case]
    if not cases:
        raise InputError("no case is given")
    for name, folder, nets, title in cases:
        if not os.path.isdir(folder):
            raise InputError(f"case {name}: the folder {folder} is missing")
        manifest = os.path.join(folder, "case.json")
        if os.path.isfile(manifest):
            with open(manifest) as handle:
                recorded = json.load(handle).get("def_sha256")
            if recorded and recorded != sha256(arguments.def_path):
                raise InputError(f"case {name}: the currents were solved on another layout than {arguments.def_path}")
    if arguments.report:
        with open(arguments.report) as handle:
            inputs = json.load(handle).get("inputs", {})
        named = [path for path in inputs if path.endswith(".def")]
        if len(named) != 1:
            raise InputError(f"the sign-off report {arguments.report} names {len(named)} layouts")
        if inputs[named[0]] != sha256(arguments.def_path):
            raise InputError(f"{arguments.def_path} is not the layout of the sign-off run {arguments.report}")
    grid = Grid(arguments.def_path, arguments.lef)

    # Limits
    print("=== Limits")
    print(f"Average current limits of the technology LEF, held for 11 years at {KIT_TEMPERATURE_C:g} C and derated "
          f"to {JUDGED_TEMPERATURE_C:g} C by {DERATING:.3f} (activation energy {ACTIVATION_EV:g} eV, current "
          f"exponent {CURRENT_EXPONENT:g}). Routing layers per um of width, cut layers per cut.")
    print()
    print(f"{'Layer':<10} {'Kit':>8} {'Unit':<8} {'Judged':>8}")
    for layer in ROUTING + tuple(CUT_BETWEEN.values()):
        unit = "mA/um" if layer in ROUTING else "mA/cut"
        scaled = "" if limits[layer]["scale"] == 1.0 else f"  (scaled by {limits[layer]['scale']:g})"
        print(f"{layer:<10} {limits[layer]['kit']:>8.3g} {unit:<8} {limits[layer]['judged'] * 1e3:>8.3f}{scaled}")
    print()

    failed = []
    pad_cut = limits[PAD_CUT]
    tap_summary = defaultdict(dict)
    summary = {}
    for name, folder, nets, title in cases:
        print(f"=== Case {name}: {title}")
        print(f"Currents: {folder}")
        print()
        print(f"{'Net':<8} {'Layer':<10} {'Items':>8} {'Worst (mA)':>11} {'Ratio':>7}  {'Place (um)':<22} Shape")
        powers, power_table = read_case_power(folder)
        print(f"Cell power: {power_table}, {sum(powers.values()) * 1e3:.3f} mW")
        for net in nets:
            watts, drop = case_power(folder, net)
            result = judge_net(grid, limits, name, net, folder, powers, watts / SUPPLY_V, ohms)
            summary[(name, net)] = ({layer: item[0] for layer, item in result["worst"].items()}, watts, drop)
            for layer in ROUTING + tuple(CUT_BETWEEN.values()):
                if layer not in result["worst"]:
                    continue
                ratio, amps, place, kind, detail = result["worst"][layer]
                print(f"{net:<8} {layer:<10} {result['counts'][layer]:>8} {amps * 1e3:>11.4f} {ratio:>7.3f}  "
                      f"({place[0]:>8.2f}, {place[1]:>8.2f})  {kind}, {detail}")
                if ratio > 1.0:
                    failed.append((f"{name}/{net}/{layer}", f"{amps * 1e3:.4f} mA is {ratio:.3f} of the limit at "
                                   f"({place[0]:.2f}, {place[1]:.2f}), {kind}, {detail}"))
            for layer in ("Metal1", "Metal4", "Metal5", "TopMetal1", "Via1", "Via4", "TopVia1"):
                if layer not in result["worst"] and net in ("VDD", "VDD_TRN", "VSS"):
                    failed.append((f"{name}/{net}/{layer}", f"no {layer} item of {net}: the grid is not complete"))
            taken, drawn = result["balance"]
            print(f"{net:<8} {'Metal1':<10} {result['counts']['Metal1 from the solver']:>8} solver resistors not used: "
                  f"their currents take {taken * 1e3:.1f} mA from their nodes where the net draws {drawn * 1e3:.1f} mA")
            if result["sram"]:
                ratio, amps, place, kind, layer = result["sram"]
                print(f"{net:<8} {'SRAM pins':<10} {'':>8} {amps * 1e3:>11.4f} {ratio:>7.3f}  "
                      f"({place[0]:>8.2f}, {place[1]:>8.2f})  {kind} ({layer})")

            # Taps against the total and the cuts a pad holds
            total = sum(result["taps"])
            expected = watts / SUPPLY_V
            if expected > 0 and abs(total - expected) > TAP_TOLERANCE * expected:
                raise InputError(f"case {name}: the taps of {net} carry {total * 1e3:.3f} mA, where its power "
                                 f"{watts * 1e3:.3f} mW draws {expected * 1e3:.3f} mA")
            for number, (amps, box) in enumerate(zip(result["taps"], result["pads"])):
                width, height = box[2] - box[0], box[3] - box[1]
                fit = 1
                for side in (width, height):
                    fit *= max(0, int((side - 2 * pad_cut["enclosure"] + pad_cut["spacing"])
                                      / (pad_cut["width"] + pad_cut["spacing"]) + 1e-9))
                capacity = fit * pad_cut["judged"]
                ratio = amps / capacity if capacity else math.inf
                tap_summary[(net, number)][name] = (amps, fit, ratio, box)
                if ratio > 1.0:
                    failed.append((f"{name}/{net}/pad{number + 1}", f"{amps * 1e3:.3f} mA over the {fit} "
                                   f"{PAD_CUT} cuts that the pad holds ({capacity * 1e3:.1f} mA)"))
            print(f"{net:<8} {'taps':<10} {TAPS:>8} {max(result['taps']) * 1e3:>11.3f} "
                  f"{'':>7}  sum {total * 1e3:.3f} mA for {watts * 1e3:.3f} mW, drop {drop * 1e3:.2f} mV "
                  f"({100 * drop / SUPPLY_V:.3f} %)")
            shown = arguments.list or len(result["over"])
            for ratio, amps, layer, place, kind, detail in sorted(result["over"], reverse=True)[:shown]:
                print(f"{'':<8} over {REPORT_SHARE:.0%}: {layer} {amps * 1e3:.4f} mA, {ratio:.3f} at "
                      f"({place[0]:.2f}, {place[1]:.2f}), {kind}, {detail}")
            if len(result["over"]) > shown:
                print(f"{'':<8} over {REPORT_SHARE:.0%}: {len(result['over']) - shown} more items")
        print()

    # Worst ratio of every layer in every case
    print("=== Worst ratio by case, net and layer")
    print()
    columns = ROUTING[:-1] + tuple(CUT_BETWEEN.values())[:-1]
    print(f"{'Case':<12} {'Net':<8} {'Power (mW)':>10} {'Drop (%)':>8}" + "".join(f" {layer:>9}" for layer in columns))
    for (name, net), (ratios, watts, drop) in summary.items():
        print(f"{name[:12]:<12} {net:<8} {watts * 1e3:>10.2f} {100 * drop / SUPPLY_V:>8.3f}"
              + "".join(f" {ratios[layer]:>9.3f}" if layer in ratios else f" {'-':>9}" for layer in columns))
    print()

    # Taps
    print("=== Taps")
    print(f"Current of each tap in every case, and the {PAD_CUT} cuts that it needs at the judged limit of "
          f"{pad_cut['judged'] * 1e3:.2f} mA a cut")
    print()
    names = [name for name, _, _, _ in cases]
    print(f"{'Tap':<12} {'x (um)':>8}" + "".join(f" {name[:12]:>12}" for name in names)
          + f" {'Cuts needed':>12} {'Cuts fit':>9}")
    for (net, number), by_case in sorted(tap_summary.items(), key=lambda item: (SUPPLIES.index(item[0][0]), item[0][1])):
        box = next(iter(by_case.values()))[3]
        most = max(amps for amps, _, _, _ in by_case.values())
        needed = math.ceil(most / pad_cut["judged"] - 1e-9) if most > 0 else 0
        fit = next(iter(by_case.values()))[1]
        print(f"{net + ' ' + str(number + 1):<12} {(box[0] + box[2]) / 2:>8.1f}"
              + "".join(f" {by_case[name][0] * 1e3:>12.3f}" if name in by_case else f" {'-':>12}" for name in names)
              + f" {needed:>12} {fit:>9}")
    print("(mA)")
    print()

    for rule, text in failed:
        print(f"FAIL {rule}: {text}")
    verdict = "FAIL" if failed else "PASS"
    print(f"check-em: {verdict} in {time.time() - started:.0f} s")
    return 1 if failed else 0


# ---------------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------------

SELFTEST_POWER_W = 0.010
SELFTEST_RATIO = 0.70


def selftest_solve(arguments, work, watts):
    """Always-on grid of the final layout with every always-on cell drawing
    the same power, solved with currents written."""
    import em_cases
    import power_by_unit
    os.makedirs(work, exist_ok=True)
    design = power_by_unit.Design(arguments.netlist, arguments.def_path, arguments.cells)
    always_on = [name for name, group in design.domain.items() if group == power_by_unit.ALWAYS_ON_GROUP]
    if not always_on:
        raise InputError("the netlist has no always-on cell")
    powers = {name: (watts / len(always_on) if name in always_on else 0.0) for name in design.domain}
    solver = argparse.Namespace(lef=arguments.lef, def_path=arguments.def_path, solver=arguments.solver,
                                timeout=1800)
    em_cases.solve(solver, work, powers, ["VDD"])


def selftest(arguments):
    """A good case must pass, and every doctored input must fail for its
    stated reason."""
    work = os.path.abspath(arguments.work)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    base = [sys.executable, os.path.abspath(__file__), "--def", arguments.def_path, "--list", "3"]
    base += [argument for path in arguments.lef for argument in ("--lef", path)]

    def check(case_args, extra=()):
        finished = subprocess.run(base + list(case_args) + list(extra), capture_output=True, text=True, timeout=900)
        return finished.returncode, finished.stdout + finished.stderr

    # Good case at a fixed share of the limit. The grid is linear, so a
    # first solution gives the power that puts its worst item there.
    try:
        selftest_solve(arguments, os.path.join(work, "probe"), SELFTEST_POWER_W)
        code, output = check(["--case", f"probe={os.path.join(work, 'probe')}:VDD"])
        ratios = [float(found) for found in re.findall(r"^VDD\s+\S+\s+\d+\s+\S+\s+(\d+\.\d+)", output, re.M)]
        if code != 0 or not ratios:
            print(output)
            print("selftest: FAIL, the probe case did not pass")
            return 1
        watts = SELFTEST_POWER_W * SELFTEST_RATIO / max(ratios)
        good = os.path.join(work, "good")
        selftest_solve(arguments, good, watts)
    except (InputError, OSError, subprocess.SubprocessError) as error:
        print(f"selftest: FAIL, the good case cannot be solved: {error}")
        return 1
    code, output = check(["--case", f"good={good}:VDD"])
    print(output)
    worst = re.findall(r"^VDD\s+(\S+)\s+\d+\s+(\S+)\s+(\d+\.\d+)\s+\(\s*(\S+),\s*(\S+)\)", output, re.M)
    if code != 0 or not worst:
        print("selftest: FAIL, the good case does not pass")
        return 1
    layer, amps, ratio, x, y = max(worst, key=lambda item: float(item[2]))
    print(f"--- good case: {watts * 1e3:.3f} mW on the always-on cells, worst {layer} at {ratio}")

    # Doctored inputs
    with open(os.path.join(good, "VDD.current.csv")) as handle:
        lines = handle.readlines()
    metal5 = next(number for number, line in enumerate(lines) if line.startswith("Metal5,") and
                  line.split(",")[3] == "Metal5" and float(line.split(",")[6]) > 0)

    def doctored(name, change):
        folder = os.path.join(work, name)
        shutil.copytree(good, folder)
        path = os.path.join(folder, "VDD.current.csv")
        with open(path, "w") as handle:
            handle.writelines(change(list(lines)))
        return folder

    def raised(rows):
        fields = rows[metal5].rstrip("\n").split(",")
        fields[6] = "2.5e-02"
        rows[metal5] = ",".join(fields) + "\n"
        return rows

    def unparsed(rows):
        rows[metal5] = rows[metal5].replace(",", ";", 2)
        return rows

    def off_grid(rows):
        fields = rows[metal5].rstrip("\n").split(",")
        fields[2] = fields[5] = f"{float(fields[2]) + 7.0:.4f}"
        rows[metal5] = ",".join(fields) + "\n"
        return rows

    tech = os.path.join(work, "tech_no_via4.lef")
    with open(arguments.lef[0]) as source, open(tech, "w") as target:
        layer_name = None
        for line in source:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                layer_name = words[1]
            if not (layer_name == "Via4" and words[:1] == ["DCCURRENTDENSITY"]):
                target.write(line)
    no_limit = [argument for path in [tech] + arguments.lef[1:] for argument in ("--lef", path)]

    def doubled(rows):
        out = rows[:1]
        for row in rows[1:]:
            fields = row.rstrip("\n").split(",")
            fields[6] = f"{2 * float(fields[6]):.4e}"
            out.append(",".join(fields) + "\n")
        return out

    # Every current, drop and power twice the good case's, as at twice the
    # load. The rail model takes the through-current of a Metal1 rail from
    # its terminal voltages, so the drops double too.
    twice = doctored("currents_doubled", doubled)
    voltage_path = os.path.join(twice, "VDD.voltage.csv")
    with open(voltage_path, newline="") as handle:
        rows = list(csv.reader(handle))
    column = rows[0].index("Voltage")
    for row in rows[1:]:
        row[column] = f"{SUPPLY_V - 2 * (SUPPLY_V - float(row[column])):.6f}"
    with open(voltage_path, "w", newline="") as handle:
        csv.writer(handle, lineterminator="\n").writerows(rows)
    with open(os.path.join(twice, "power.tsv")) as handle:
        table = [line.rstrip("\n").split("\t") for line in handle]
    with open(os.path.join(twice, "power.tsv"), "w") as handle:
        handle.writelines(f"{name}\t{2 * float(watts):.6e}\n" for name, watts in table)
    with open(os.path.join(twice, "solve.log")) as handle:
        text = handle.read()
    with open(os.path.join(twice, "solve.log"), "w") as handle:
        handle.write(re.sub(r"(Total power\s*:\s*)(\S+)", lambda found: found.group(1) + f"{2 * float(found.group(2)):.3e}",
                            text))

    log_folder = doctored("power_doubled", lambda rows: rows)
    log_path = os.path.join(log_folder, "solve.log")
    with open(log_path) as handle:
        text = handle.read()
    with open(log_path, "w") as handle:
        handle.write(re.sub(r"(Total power\s*:\s*)(\S+)", lambda found: found.group(1) + f"{2 * float(found.group(2)):.3e}",
                            text))
    missing = doctored("net_missing", lambda rows: rows)
    os.remove(os.path.join(missing, "VDD.current.csv"))

    cases = [
        ("halved_limit", ["--case", f"good={good}:VDD", "--scale-limit", f"{layer}=0.5"], f"FAIL good/VDD/{layer}:"),
        ("currents_doubled", ["--case", f"good={twice}:VDD"], f"FAIL good/VDD/{layer}:"),
        ("current_raised", ["--case", f"good={doctored('current_raised', raised)}:VDD"],
         "the currents of VDD on Metal5 take"),
        ("line_unparsed", ["--case", f"good={doctored('line_unparsed', unparsed)}:VDD"], "is not understood"),
        ("segment_off_grid", ["--case", f"good={doctored('segment_off_grid', off_grid)}:VDD"], "lies on no shape"),
        ("no_segments", ["--case", f"good={doctored('no_segments', lambda rows: rows[:1])}:VDD"], "holds no segment"),
        ("net_missing", ["--case", f"good={missing}:VDD"], "is missing"),
        ("power_doubled", ["--case", f"good={log_folder}:VDD"], "where its power"),
        ("limit_missing", ["--case", f"good={good}:VDD"], "gives no average current limit for Via4"),
    ]
    missed = []
    for name, case_args, message in cases:
        if name == "limit_missing":
            finished = subprocess.run([sys.executable, os.path.abspath(__file__), "--def", arguments.def_path,
                                       "--list", "3"] + no_limit + case_args, capture_output=True, text=True,
                                      timeout=900)
            code, output = finished.returncode, finished.stdout + finished.stderr
        else:
            code, output = check(case_args)
        rejected = code != 0 and message in output
        shown = [line for line in output.splitlines() if line.startswith("FAIL")][:2]
        print(f"--- case {name}: exit {code}, must fail with {message!r}: {'yes' if rejected else 'NO'}")
        for line in shown:
            print(f"    {line}")
        if not rejected:
            missed.append(name)
    if missed:
        print(f"selftest: FAIL, not rejected as expected: {', '.join(missed)}")
        return 1
    print(f"selftest: PASS, the good case passed and all {len(cases)} doctored cases were rejected")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Hold the supply grids' currents to the kit's limits.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then the SRAM LEF")
    parser.add_argument("--case", action="append", default=[], help="NAME=FOLDER:NETS[:TITLE]")
    parser.add_argument("--scale-limit", action="append", default=[], help="LAYER=FACTOR")
    parser.add_argument("--list", type=int, default=0, help="items above the report share listed per net, 0 all")
    parser.add_argument("--report", help="sign-off report whose layout the currents must come from")
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--netlist", help="final netlist (self-test)")
    parser.add_argument("--cells", nargs="+", default=[], help="cell and SRAM simulation models (self-test)")
    parser.add_argument("--solver", help="grid solver command line (self-test)")
    parser.add_argument("--work", default="build/checks/em/selftest")
    arguments = parser.parse_args()
    if not arguments.lef:
        parser.error("--lef is needed")
    if arguments.selftest:
        if not arguments.netlist or not arguments.solver or not arguments.cells:
            parser.error("the self-test needs --netlist, --cells and --solver")
        return selftest(arguments)
    try:
        return run(arguments)
    except (InputError, OSError, json.JSONDecodeError) as error:
        print(f"FAIL input: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
