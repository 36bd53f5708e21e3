#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_floorplan.py : placed design against the floorplan and scan targets
# ---------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
from collections import Counter

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

DIE = (4435.20, 1126.44)
CORE_MARGIN = 10.0
CORE = (DIE[0] - 2 * CORE_MARGIN, DIE[1] - 2 * CORE_MARGIN)
SNAP = 1.5
BAND = 34.0
WEST = 80.0
GAP = 10.0
SWITCHED = (WEST + GAP, BAND + GAP, CORE[0] - GAP, CORE[1] - BAND - GAP)
SOUTH_BAND = (0.0, 0.0, CORE[0], BAND)
NORTH_BAND = (0.0, CORE[1] - BAND, CORE[0], CORE[1])
WEST_COLUMN = (0.0, BAND, WEST, CORE[1] - BAND)
FRONT_COLUMN = (SWITCHED[0], SWITCHED[0] + 610.0)
BANK_ROW = (FRONT_COLUMN[1] + 10.0, SWITCHED[2])
NORTH_BANK_TOP = SWITCHED[3] - 5.0
SOUTH_BANK_LOW = SWITCHED[1] + 5.0
MAX_UTILIZATION = 0.63
SRAM = "RM_IHPSG13_1P_256x32_c2_bm_bist"
SRAM_COUNT = 21
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SUPPLY_OFFSETS = {"VDD": (-40.0, -60.0), "VDD_TRN": (0.0, 0.0), "VSS": (40.0, 60.0)}
CHAINS = 16
CHAIN_LIMIT = 1000
GRID_DBU = 5

NORTH_INPUTS = ["rx_smp_data", "rx_smp_valid", "rx_smp_first", "rx_byte_data", "rx_byte_valid"]
SOUTH_OUTPUTS = ["tx_pilot_data", "tx_pilot_valid", "tx_byte_data", "tx_byte_valid"]
WEST_ORDER = ["reg_req", "reg_we", "reg_addr", "reg_wdata", "reg_ack", "reg_err", "reg_rdata",
              "pwr_iso_en", "pwr_done", "rst_core_n", "rst_reg_n", "rst_trn_n", "clk_reg",
              "scan_en", "test_mode", "scan_in", "scan_out"]
SPARE_GROUP = Counter({"sg13g2_inv_1": 1, "sg13g2_inv_4": 1, "sg13g2_buf_1": 1, "sg13g2_buf_4": 1,
                       "sg13g2_nand2_1": 1, "sg13g2_nor2_1": 1, "sg13g2_and2_1": 1, "sg13g2_or2_1": 1,
                       "sg13g2_a21oi_1": 1, "sg13g2_o21ai_1": 1, "sg13g2_mux2_1": 1, "sg13g2_xor2_1": 1,
                       "sg13g2_sdfrbpq_1": 2})
SPARE_NAME = re.compile(r"(u_trainer|u_always_on)\.(spare_[a-z0-9_]+?)\.([a-z0-9_]+)")
SPARE_REACH = 150.0
SPARE_INPUTS = {"sg13g2_inv_1": 1, "sg13g2_inv_4": 1, "sg13g2_buf_1": 1, "sg13g2_buf_4": 1,
                "sg13g2_nand2_1": 2, "sg13g2_nor2_1": 2, "sg13g2_and2_1": 2, "sg13g2_or2_1": 2,
                "sg13g2_a21oi_1": 3, "sg13g2_o21ai_1": 3, "sg13g2_mux2_1": 3, "sg13g2_xor2_1": 2,
                "sg13g2_sdfrbpq_1": 5}
TIE = "sg13g2_tielo"
OUTPUT_PINS = ("Q", "X", "Y", "L_LO", "L_HI")
ORIENT_R0 = "N"
ORIENT_MX = "FS"


class Report:
    def __init__(self):
        self.failed = []

    def rule(self, name, problems, detail=""):
        if problems:
            self.failed.append(name)
            shown = problems[:10]
            more = f" (and {len(problems) - 10} more)" if len(problems) > 10 else ""
            print(f"FAIL {name}: " + "; ".join(shown) + more)
        else:
            print(f"PASS {name}" + (f": {detail}" if detail else ""))


def plain(name):
    return name.replace("\\", "")


def base_name(port):
    return re.sub(r"\[\d+\]$", "", port)


def bit_index(port):
    found = re.search(r"\[(\d+)\]$", port)
    return int(found.group(1)) if found else 0


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------

def read_settings(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
            if found:
                values[found.group(1)] = found.group(2).strip("{}").strip()
    return values


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def def_statements(path):
    section = None
    buffer = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                words = stripped.split()
                if not words:
                    continue
                if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "REGIONS", "GROUPS", "BLOCKAGES"):
                    section = words[0]
                    continue
                yield None, stripped
                continue
            if stripped.startswith("END " + section):
                section = None
                buffer = []
                continue
            buffer.append(stripped)
            if stripped.endswith(";"):
                yield section, " ".join(buffer)
                buffer = []


class Design:
    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.directions = {}
        self.nets = {}
        self.special_layers = set()
        self.special_connections = {}
        self.regions = {}
        self.groups = {}
        self.route_layers = set()
        for section, text in def_statements(path):
            if section is None:
                self.header(text)
            elif section == "COMPONENTS":
                self.component(text)
            elif section == "PINS":
                self.pin(text)
            elif section == "NETS":
                self.net(text)
            elif section == "SPECIALNETS":
                self.special_net(text)
            elif section == "REGIONS":
                self.region(text)
            elif section == "GROUPS":
                self.group(text)
        if self.die is None:
            raise ValueError("no DIEAREA")
        self.group_of = {}
        for group, members in self.groups.items():
            for member in members:
                self.group_of[member] = group

    def um(self, value):
        return float(value) / self.units

    def header(self, text):
        words = text.split()
        if text.startswith("UNITS DISTANCE MICRONS"):
            self.units = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(value) for value in re.findall(r"-?\d+", text)]
            self.die = [value / self.units for value in numbers[:4]]
        elif words[0] == "ROW":
            x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
            self.rows.append((x / self.units, y / self.units, (x + count * step) / self.units))

    def component(self, text):
        found = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
        if not found:
            unplaced = re.match(r"-\s+(\S+)\s+(\S+)", text)
            if unplaced:
                self.components[plain(unplaced.group(1))] = (unplaced.group(2), None, None, None)
            return
        name, master, _, x, y, orient = found.groups()
        self.components[plain(name)] = (master, self.um(x), self.um(y), orient)

    def pin(self, text):
        name = plain(text.split()[1])
        use = re.search(r"\+\s+USE\s+(\S+)", text)
        ports = []
        for port in re.split(r"\+\s+PORT", text):
            layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            if layer and place:
                x0, y0, x1, y1 = (self.um(value) for value in layer.groups()[1:])
                x, y = self.um(place.group(1)), self.um(place.group(2))
                ports.append((layer.group(1), x + (x0 + x1) / 2, y + (y0 + y1) / 2))
        self.pins[name] = (use.group(1) if use else "SIGNAL", ports)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", text)
        self.directions[name] = direction.group(1) if direction else "INPUT"

    def net(self, text):
        name = plain(text.split()[1])
        members = [(plain(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)]
        self.nets[name] = members
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", text):
            self.route_layers.add(layer)

    def special_net(self, text):
        name = plain(text.split()[1])
        self.special_connections[name] = [(plain(inst), pin) for inst, pin in
                                          re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text) if inst != "PIN"]
        for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)", text):
            self.special_layers.add(layer)

    def region(self, text):
        words = text.split()
        numbers = [self.um(value) for value in re.findall(r"-?\d+", text)]
        self.regions[words[1]] = numbers[:4]

    def group(self, text):
        words = text.rstrip(";").split()
        name = words[1]
        members = []
        for word in words[2:]:
            if word == "+":
                break
            members.append(plain(word))
        self.groups[name] = members


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 5:
                raise ValueError(f"{path}:{number}: expected 5 fields")
            chain, position, instance, clock, domain = words
            chains.setdefault(int(chain), []).append((int(position), plain(instance), clock, domain))
    return {chain: sorted(entries) for chain, entries in chains.items()}


# ---------------------------------------------------------------------------
# Rules
# ---------------------------------------------------------------------------

def inside(box, x0, y0, x1, y1, slack=0.01):
    return x0 >= box[0] - slack and y0 >= box[1] - slack and x1 <= box[2] + slack and y1 <= box[3] + slack


def overlaps(box, x0, y0, x1, y1):
    return x0 < box[2] and x1 > box[0] and y0 < box[3] and y1 > box[1]


def grown(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def die_box(core_box):
    return tuple(value + CORE_MARGIN for value in core_box)


def footprint(design, sizes, name):
    master, x, y, orient = design.components[name]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def check(design, settings, chains, sizes, report):
    # Outline
    problems = []
    if abs(design.die[2] - DIE[0]) > 1e-3 or abs(design.die[3] - DIE[1]) > 1e-3:
        problems.append(f"die {design.die[2]} x {design.die[3]}")
    for key, target in (("die_width", DIE[0]), ("die_height", DIE[1]), ("core_margin", CORE_MARGIN),
                        ("band_height", BAND), ("west_width", WEST), ("domain_gap", GAP)):
        if key not in settings or abs(float(settings[key]) - target) > 1e-6:
            problems.append(f"settings {key} = {settings.get(key)}, target {target}")
    if not design.rows:
        problems.append("no rows")
    else:
        low = min(row[1] for row in design.rows)
        left = min(row[0] for row in design.rows)
        if not (CORE_MARGIN <= low <= CORE_MARGIN + SNAP and CORE_MARGIN <= left <= CORE_MARGIN + SNAP):
            problems.append(f"rows start at ({left}, {low})")
    report.rule("outline", problems, f"die {DIE[0]:g} x {DIE[1]:g} um, core {CORE_MARGIN:g} um inside")

    # Utilization, over the rows' bounding box
    problems = []
    core_width = core_height = 0.0
    if design.rows:
        row_height = sizes["CoreSite"][1]
        core_width = max(row[2] for row in design.rows) - min(row[0] for row in design.rows)
        core_height = max(row[1] for row in design.rows) + row_height - min(row[1] for row in design.rows)
    unknown = sorted({master for master, *_ in design.components.values() if master not in sizes})
    if unknown:
        problems.append("no LEF size for " + ", ".join(unknown[:5]))
    area = sum(sizes[master][0] * sizes[master][1] for master, *_ in design.components.values()
               if master in sizes and not master.startswith("sg13g2_fill"))
    utilization = area / (core_width * core_height) if design.rows else 1.0
    if utilization > MAX_UTILIZATION:
        problems.append(f"utilization {utilization:.1%} over {MAX_UTILIZATION:.0%}")
    report.rule("utilization", problems, f"{utilization:.1%} of the core, cells and SRAMs")

    # Keep-outs and domains
    problems = []
    switched = die_box(SWITCHED)
    bands = [grown(die_box(box), SNAP) for box in (SOUTH_BAND, NORTH_BAND, WEST_COLUMN)]
    region = design.regions.get("TRN")
    if region is None:
        problems.append("no region TRN")
    elif any(abs(a - b) > 1e-3 for a, b in zip(region, switched)):
        problems.append(f"region TRN {region}, target {switched}")
    halo = float(settings.get("macro_halo", 0))
    if halo < 5.0:
        problems.append(f"macro halo {halo} under 5 um")
    macros = [name for name, (master, *_) in design.components.items() if master == SRAM]
    keep_outs = []
    for name in macros:
        x0, y0, x1, y1 = footprint(design, sizes, name)
        keep_outs.append((name, (x0 - halo, y0 - halo, x1 + halo, y1 + halo)))
    switched_members = set(design.groups.get("TRN", []))
    counts = {"switched": 0, "always-on": 0}
    for name, (master, x, y, orient) in design.components.items():
        if master == SRAM or master not in sizes:
            continue
        if x is None:
            problems.append(f"{name} is not placed")
            continue
        box = footprint(design, sizes, name)
        if name in switched_members:
            counts["switched"] += 1
            if not inside(switched, *box):
                problems.append(f"switched cell {name} at ({x:.1f}, {y:.1f}) is outside the region")
        else:
            counts["always-on"] += 1
            if overlaps(switched, *box):
                problems.append(f"always-on cell {name} at ({x:.1f}, {y:.1f}) is inside the region")
            elif not any(inside(band, *box) for band in bands):
                problems.append(f"always-on cell {name} at ({x:.1f}, {y:.1f}) is outside the bands and west column")
        for macro, keep_out in keep_outs:
            if overlaps(keep_out, *box):
                problems.append(f"{name} lies in the halo of {macro}")
                break
    for macro in macros:
        if macro not in switched_members:
            problems.append(f"SRAM {macro} is not in the switched domain")
    for name in design.components:
        if name.startswith("u_trainer.") and name not in switched_members:
            problems.append(f"{name} of u_trainer is not in the switched domain")
        if name.startswith("u_always_on.") and name in switched_members:
            problems.append(f"{name} of u_always_on is in the switched domain")
    report.rule("domains and keep-outs", problems,
                f"{counts['switched']} switched and {counts['always-on']} always-on cells, halo {halo:g} um")

    # Supplies
    problems = []
    for net, members in design.special_connections.items():
        for inst, pin in members:
            if inst not in design.components:
                continue
            on_switched = inst in switched_members
            if net == "VDD" and on_switched:
                problems.append(f"switched {inst}/{pin} on VDD")
            if net == "VDD_TRN" and not on_switched:
                problems.append(f"always-on {inst}/{pin} on VDD_TRN")
    for net in ("VDD", "VDD_TRN", "VSS"):
        if net not in design.special_connections:
            problems.append(f"no supply net {net}")
    report.rule("supply nets", problems, "every switched cell on VDD_TRN, every other on VDD")

    # Tap store halves
    problems = []
    for bus, band, side in (("ff_tap", grown(die_box(NORTH_BAND), SNAP), "north"),
                            ("fb_tap", grown(die_box(SOUTH_BAND), SNAP), "south")):
        for index in range(768):
            port = f"{bus}[{index}]"
            for inst, pin in design.nets.get(port, []):
                if inst == "PIN" or inst not in design.components:
                    continue
                master = design.components[inst][0]
                if "df" in master and pin == "Q" and not inside(band, *footprint(design, sizes, inst)):
                    problems.append(f"{port} flop {inst} is not in the {side} band")
    report.rule("tap store", problems, "feed-forward flops in the north band, feedback in the south")

    # Pins
    problems = []
    top, right = DIE[1], DIE[0]
    signal_pins = {name: ports for name, (use, ports) in design.pins.items() if use not in ("POWER", "GROUND")}
    for name, ports in signal_pins.items():
        if len(ports) != 1:
            problems.append(f"{name} has {len(ports)} shapes")
            continue
        layer, x, y = ports[0]
        if layer not in LAYERS:
            problems.append(f"{name} on {layer}")
        base = base_name(name)
        if base in NORTH_INPUTS or base in ("ff_tap", "clk_core"):
            side = "north"
        elif base in SOUTH_OUTPUTS or base == "fb_tap":
            side = "south"
        elif base in WEST_ORDER:
            side = "west"
        else:
            problems.append(f"{name} is no port of the interface")
            continue
        edge = {"north": abs(y - top) < 2.0, "south": abs(y) < 2.0, "west": abs(x) < 2.0}[side]
        if not edge:
            problems.append(f"{name} at ({x:.2f}, {y:.2f}) is not on the {side} edge")
        if base in NORTH_INPUTS + SOUTH_OUTPUTS and not (FRONT_COLUMN[0] + CORE_MARGIN <= x <= FRONT_COLUMN[1] + CORE_MARGIN):
            problems.append(f"{name} at x {x:.2f} is not over the front-end column")
        if base == "clk_core" and abs(x - DIE[0] / 2) > 50:
            problems.append(f"clk_core at x {x:.2f} is off the centre")
    for bus in ("ff_tap", "fb_tap"):
        places = [signal_pins.get(f"{bus}[{index}]") for index in range(768)]
        if any(place is None or len(place) != 1 for place in places):
            problems.append(f"{bus} lacks bits")
            continue
        xs = [place[0][1] for place in places]
        if any(b <= a for a, b in zip(xs, xs[1:])):
            problems.append(f"{bus} is not in tap order west to east")
    west = []
    for name, ports in signal_pins.items():
        base = base_name(name)
        if base in WEST_ORDER and len(ports) == 1:
            west.append((WEST_ORDER.index(base), bit_index(name), -ports[0][2], name))
    ordered = [entry[3] for entry in sorted(west)]
    by_height = [entry[3] for entry in sorted(west, key=lambda entry: entry[2])]
    if ordered != by_height:
        problems.append("west pins are not in interface order north to south")
    expected = 24 + 1 + 1 + 8 + 1 + 768 + 2 + 1 + 8 + 1 + 768 + 1 + 1 + 12 + 32 + 1 + 1 + 32 + 1 + 1 + 3 + 1 + 1 + 1 + 16 + 16 + 1
    if len(signal_pins) != expected:
        problems.append(f"{len(signal_pins)} signal pins, expected {expected}")
    report.rule("pins", problems, f"{len(signal_pins)} signal pins on their edges and in order")

    # Macros
    problems = []
    if len(macros) != SRAM_COUNT:
        problems.append(f"{len(macros)} SRAMs, expected {SRAM_COUNT}")
    places = {}
    for name in macros:
        master, x, y, orient = design.components[name]
        if x is None:
            problems.append(f"{name} is not placed")
            continue
        if round(x * design.units) % GRID_DBU or round(y * design.units) % GRID_DBU:
            problems.append(f"{name} is off the manufacturing grid")
        bank = re.search(r"g_bank\[(\d+)\]", name)
        capture = re.search(r"g_capture\[(\d+)\]", name)
        if bank:
            places[("bank", int(bank.group(1)))] = (name,) + footprint(design, sizes, name) + (orient,)
        elif capture:
            places[("capture", int(capture.group(1)))] = (name,) + footprint(design, sizes, name) + (orient,)
        elif "u_vector_store" in name:
            places[("vector", 0)] = (name,) + footprint(design, sizes, name) + (orient,)
        else:
            problems.append(f"{name} matches no SRAM of the floorplan")
    for bank in range(16):
        place = places.get(("bank", bank))
        if place is None:
            problems.append(f"bank{bank} is missing")
            continue
        name, x0, y0, x1, y1, orient = place
        if not (BANK_ROW[0] + CORE_MARGIN - SNAP <= x0 and x1 <= BANK_ROW[1] + CORE_MARGIN + SNAP):
            problems.append(f"bank{bank} at x {x0:.2f} is outside the bank row")
        if bank < 8:
            if orient != ORIENT_R0 or abs(y1 - (NORTH_BANK_TOP + CORE_MARGIN)) > SNAP:
                problems.append(f"bank{bank} is {orient} with its top at {y1:.2f}, not R0 at {NORTH_BANK_TOP + CORE_MARGIN}")
        elif orient != ORIENT_MX or abs(y0 - (SOUTH_BANK_LOW + CORE_MARGIN)) > SNAP:
            problems.append(f"bank{bank} is {orient} with its bottom at {y0:.2f}, not MX at {SOUTH_BANK_LOW + CORE_MARGIN}")
        if bank % 8 and ("bank", bank - 1) in places and places[("bank", bank - 1)][1] >= x0:
            problems.append(f"bank{bank} is not east of bank{bank - 1}")
    column = []
    for key, orient in ((("capture", 0), ORIENT_R0), (("capture", 1), ORIENT_MX), (("vector", 0), None),
                        (("capture", 2), ORIENT_R0), (("capture", 3), ORIENT_MX)):
        place = places.get(key)
        if place is None:
            problems.append(f"{key[0]}{key[1]} is missing")
            continue
        name, x0, y0, x1, y1, actual = place
        if not (FRONT_COLUMN[0] + CORE_MARGIN <= x0 and x1 <= FRONT_COLUMN[1] + CORE_MARGIN):
            problems.append(f"{name} is outside the front-end column")
        if orient and actual != orient:
            problems.append(f"{name} is {actual}, not {'R0' if orient == ORIENT_R0 else 'MX'}")
        column.append((y0, name))
    if len(column) == 5 and [entry[1] for entry in column] != [entry[1] for entry in sorted(column, reverse=True)]:
        problems.append("front-end column is not capture0, capture1, vector_store, capture2, capture3 from north")
    report.rule("macros", problems, f"{len(macros)} SRAMs in their rows, pins facing the logic")

    # Layers
    problems = []
    for key in ("signal_layers", "clock_layers"):
        low, _, high = settings.get(key, "").partition("-")
        if low not in LAYERS or high not in LAYERS:
            problems.append(f"settings {key} = {settings.get(key)}")
    for layer in sorted(design.special_layers | design.route_layers):
        if layer.startswith("TopMetal2") or layer.startswith("TopVia2"):
            problems.append(f"wiring on {layer}")
        elif re.match(r"(Metal|TopMetal)\d", layer) and layer not in LAYERS:
            problems.append(f"wiring on {layer}")
    for name, (use, ports) in design.pins.items():
        for layer, *_ in ports:
            if layer not in LAYERS:
                problems.append(f"pin {name} on {layer}")
    report.rule("routing layers", problems, "Metal1 to TopMetal1 only")

    # Supply pads
    problems = []
    supply_pins = {name: ports for name, (use, ports) in design.pins.items() if use in ("POWER", "GROUND")}
    if sorted(supply_pins) != sorted(SUPPLY_OFFSETS):
        problems.append(f"supply pins {sorted(supply_pins)}")
    centre = DIE[1] / 2
    total = 0
    for net, (dx, dy) in SUPPLY_OFFSETS.items():
        wanted = sorted(((2 * k + 1) / 10 * DIE[0] + dx, centre + dy) for k in range(5))
        found = sorted((x, y) for layer, x, y in supply_pins.get(net, []) if layer == "TopMetal1")
        total += len(supply_pins.get(net, []))
        if len(supply_pins.get(net, [])) != 5 or len(found) != 5 or any(
                abs(a[0] - b[0]) > 0.01 or abs(a[1] - b[1]) > 0.01 for a, b in zip(found, wanted)):
            problems.append(f"{net} pads at {found}, expected {wanted}")
    report.rule("supply pads", problems, f"{total} TopMetal1 pads")

    # Scan chains
    problems = []
    if sorted(chains) != list(range(CHAINS)):
        problems.append(f"chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    net_of = {}
    for net, members in design.nets.items():
        for member in members:
            net_of[member] = net

    # Repair may buffer a scan wire, with buffers or pairs of inverters, so a
    # link is followed back to the flop or port that drives it.
    def source(inst, pin, any_parity=False):
        net = net_of.get((inst, pin))
        inversions = 0
        for _ in range(64):
            if net is None:
                return None
            drivers = [(other, other_pin) for other, other_pin in design.nets[net]
                       if (other == "PIN" and design.directions.get(other_pin) == "INPUT")
                       or (other != "PIN" and other_pin in ("Q", "X", "Y"))]
            if len(drivers) != 1:
                return None
            other, other_pin = drivers[0]
            master = design.components.get(other, ("",))[0]
            if other == "PIN" or not re.match(r"sg13g2_(buf|dlygate|inv)", master):
                return drivers[0] if inversions % 2 == 0 or any_parity else None
            if master.startswith("sg13g2_inv"):
                inversions += 1
            net = net_of.get((other, "A"))
        return None

    seen = {}
    for chain, entries in sorted(chains.items()):
        if len(entries) > CHAIN_LIMIT:
            problems.append(f"chain {chain} has {len(entries)} flops")
        if [entry[0] for entry in entries] != list(range(len(entries))):
            problems.append(f"chain {chain} positions are not 0 to {len(entries) - 1}")
        clocks = {entry[2] for entry in entries}
        domains = {entry[3] for entry in entries}
        wanted_clock = "clk_reg" if chain == 2 else "clk_core"
        wanted_domain = "VDD_TRN" if chain >= 3 else "VDD"
        if clocks != {wanted_clock} or domains != {wanted_domain}:
            problems.append(f"chain {chain} runs on {sorted(clocks)} in {sorted(domains)}")
        if entries and "meta_q" in entries[-1][1]:
            problems.append(f"chain {chain} ends on the synchronizer stage {entries[-1][1]}")
        for position, instance, clock, domain in entries:
            if instance in seen:
                problems.append(f"{instance} is on chains {seen[instance]} and {chain}")
            seen[instance] = chain
            if instance not in design.components:
                problems.append(f"{instance} of chain {chain} is not in the design")
            elif (instance in switched_members) != (domain == "VDD_TRN"):
                problems.append(f"{instance} of chain {chain} is not in {domain}")
        if entries and source(entries[0][1], "SCD") != ("PIN", f"scan_in[{chain}]"):
            problems.append(f"scan_in[{chain}] does not reach {entries[0][1]}")
        end = source("PIN", f"scan_out[{chain}]")
        if entries and chain >= 3:
            clamp = end[0] if end else ""
            inputs = [pin for inst, pin in net_of if inst == clamp] if clamp else []
            sources = {source(clamp, pin, any_parity=True) for pin in inputs}
            data = {source(clamp, pin) for pin in inputs}
            if clamp not in design.components or clamp in switched_members \
                    or (entries[-1][1], "Q") not in data or ("PIN", "pwr_iso_en") not in sources:
                problems.append(f"scan_out[{chain}] is not the clamped output of {entries[-1][1]}")
        elif entries and end != (entries[-1][1], "Q"):
            problems.append(f"scan_out[{chain}] is not driven by {entries[-1][1]}")
        for (_, first, *_), (_, second, *_) in zip(entries, entries[1:]):
            if source(second, "SCD") != (first, "Q"):
                problems.append(f"chain {chain}: {second} does not follow {first}")
                break
    # Spare flops stay off the chains: their clock is tied and they drive
    # nothing until a fix takes them.
    flops = {name for name, (master, *_) in design.components.items() if master.startswith("sg13g2_sdf")}
    spare_flops = {name for name in flops if SPARE_NAME.fullmatch(name)}
    missing = sorted(flops - spare_flops - set(seen))
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, first {missing[0]}")
    plain_flops = sorted(name for name, (master, *_) in design.components.items()
                         if re.match(r"sg13g2_df", master))
    if plain_flops:
        problems.append(f"{len(plain_flops)} flops without scan, first {plain_flops[0]}")
    report.rule("scan chains", problems, f"{len(seen)} flops on {len(chains)} chains, "
                f"{len(spare_flops)} spare flops off them")

    check_spares(design, sizes, net_of, report)


def check_spares(design, sizes, net_of, report):
    """Spare groups: their contents, ties and supplies, and their reach.

    The reach of a cell is the Euclidean distance from the centre of its box
    to the centre of the nearest group of its domain, a group's centre being
    the mean of its cells' box centres. A cell inside the switched region
    belongs to the switched domain. Every cell must lie within SPARE_REACH."""
    problems = []
    switched = die_box(SWITCHED)
    groups = {}
    for name, (master, x, y, _) in design.components.items():
        found = SPARE_NAME.fullmatch(name)
        if found:
            groups.setdefault(found.group(1) + "." + found.group(2), []).append(name)
    if not groups:
        problems.append("no spare groups")
    spare_pins = {}
    for (inst, pin), net in net_of.items():
        if SPARE_NAME.fullmatch(inst) and net not in ("VDD", "VDD_TRN", "VSS"):
            spare_pins.setdefault(inst, []).append((pin, net))

    centres = {"TRN": [], "AON": []}
    area = {"TRN": 0.0, "AON": 0.0}
    for group, members in sorted(groups.items()):
        domain = "TRN" if group.startswith("u_trainer.") else "AON"
        masters = Counter(design.components[name][0] for name in members)
        ties = masters.pop(TIE, 0)
        if masters != SPARE_GROUP or not ties:
            problems.append(f"{group} holds {dict(masters)} and {ties} ties")
        boxes = [footprint(design, sizes, name) for name in members]
        for name, box in zip(members, boxes):
            in_region = inside(switched, *box)
            if (domain == "TRN") != in_region or (domain == "AON" and overlaps(switched, *box)):
                problems.append(f"{name} stands outside the {domain} rows")
            if design.group_of.get(name) != domain:
                problems.append(f"{name} is in group {design.group_of.get(name)}, not {domain}")
        member_set = set(members)
        for name in members:
            master = design.components[name][0]
            inputs = [pin for pin, _ in spare_pins.get(name, []) if pin not in OUTPUT_PINS]
            if master != TIE and len(inputs) != SPARE_INPUTS.get(master, -1):
                problems.append(f"{name} has {len(inputs)} inputs tied, not {SPARE_INPUTS.get(master)}")
            for pin, net in spare_pins.get(name, []):
                others = [member for member in design.nets[net] if member != (name, pin)]
                if master == TIE or pin in OUTPUT_PINS:
                    if master == TIE and any(other[0] not in member_set or design.components[other[0]][0] == TIE
                                             for other in others):
                        problems.append(f"{name} drives {len(others)} pins, some outside its group")
                    elif master != TIE and others:
                        problems.append(f"{name}/{pin} drives {others[0][0]}")
                elif not any(other[0] in member_set and design.components[other[0]][0] == TIE for other in others):
                    problems.append(f"{name}/{pin} is not held by a tie of its group")
        area[domain] += sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes)
        centres[domain].append((sum((box[0] + box[2]) / 2 for box in boxes) / len(boxes),
                                sum((box[1] + box[3]) / 2 for box in boxes) / len(boxes)))

    # Reach of the groups over every other cell of the same domain
    reach = {"TRN": 0.0, "AON": 0.0}
    beyond = {"TRN": 0, "AON": 0}
    bare = Counter()
    by_column = {domain: {} for domain in centres}
    for domain, points in centres.items():
        for gx, gy in points:
            by_column[domain].setdefault(int(gx // 100.0), []).append((gx, gy))
    for name, (master, x, y, _) in design.components.items():
        if x is None or master == SRAM or SPARE_NAME.fullmatch(name) or master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        box = footprint(design, sizes, name)
        domain = "TRN" if inside(switched, *box) else "AON"
        if not centres[domain]:
            bare[domain] += 1
            continue
        cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        column = int(cx // 100.0)
        near = [point for step in range(-3, 4) for point in by_column[domain].get(column + step, [])]
        nearest = min((cx - gx) ** 2 + (cy - gy) ** 2 for gx, gy in near or centres[domain]) ** 0.5
        if nearest > 300.0:
            nearest = min((cx - gx) ** 2 + (cy - gy) ** 2 for gx, gy in centres[domain]) ** 0.5
        reach[domain] = max(reach[domain], nearest)
        if nearest > SPARE_REACH:
            beyond[domain] += 1
            problems.append(f"{name} ({domain}) is {nearest:.1f} um from the nearest spare group")
    for domain, count in sorted(bare.items()):
        problems.append(f"{count} {domain} cells and no {domain} spare group")
    if any(beyond.values()):
        problems.insert(0, f"{beyond['TRN']} switched and {beyond['AON']} always-on cells over {SPARE_REACH:.0f} um")
    report.rule("spare cells", problems, "; ".join(
        f"{len(centres[domain])} {label} groups ({area[domain]:.0f} um2), farthest cell {reach[domain]:.1f} um "
        f"of {SPARE_REACH:.0f} um" for domain, label in (("TRN", "switched"), ("AON", "always-on"))))


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def lef_paths(settings):
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    return [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
            os.path.join(kit, "sg13g2_sram", "lef", SRAM + ".lef")]


def run(settings_path, def_path, chains_path):
    report = Report()
    try:
        settings = read_settings(settings_path)
        sizes = read_lef_sizes(lef_paths(settings))
        design = Design(def_path)
        chains = read_chains(chains_path)
        check(design, settings, chains, sizes, report)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL input: {error}")
        return 1, ["input"]
    print("floorplan check: " + ("FAIL (" + ", ".join(report.failed) + ")" if report.failed else "PASS"))
    return (1 if report.failed else 0), report.failed


def selftest(folder):
    # A line names a rule that must fail. "RULE: TEXT" also wants TEXT in
    # its report line, and "not RULE: TEXT" wants TEXT absent from it.
    expected = []
    with open(os.path.join(folder, "expected.txt")) as handle:
        expected = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    output = subprocess.run(
        [sys.executable, os.path.abspath(__file__), "--settings", os.path.join(folder, "settings.tcl"),
         "--def", os.path.join(folder, "doctored.def"), "--chains", os.path.join(folder, "chains.txt")],
        capture_output=True, text=True, timeout=300)
    print(output.stdout, end="")
    lines = {}
    for line in output.stdout.splitlines():
        if line.startswith(("FAIL ", "PASS ")):
            rule, _, text = line[5:].partition(":")
            lines[rule] = (line.startswith("FAIL "), text)
    failed = {rule for rule, (fail, _) in lines.items() if fail}
    missed = []
    for entry in expected:
        absent = entry.startswith("not ")
        rule, _, text = entry[4 if absent else 0:].partition(":")
        rule, text = rule.strip(), text.strip()
        if rule not in lines:
            missed.append(entry)
        elif absent:
            if text in lines[rule][1]:
                missed.append(entry)
        elif not lines[rule][0] or text not in lines[rule][1]:
            missed.append(entry)
    if output.returncode == 0 or missed or "input" in failed:
        print("selftest: FAIL, the doctored case was not rejected on " + ", ".join(missed or ["its exit code"]))
        return 1
    print(f"selftest: PASS, the doctored case was rejected as expected on {len(expected)} lines")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Check a placed DEF against the floorplan and scan targets.")
    parser.add_argument("--settings")
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--chains")
    parser.add_argument("--selftest")
    arguments = parser.parse_args()
    if arguments.selftest:
        return selftest(arguments.selftest)
    if not (arguments.settings and arguments.def_path and arguments.chains):
        parser.error("--settings, --def and --chains are needed")
    status, _ = run(arguments.settings, arguments.def_path, arguments.chains)
    return status


if __name__ == "__main__":
    sys.exit(main())
