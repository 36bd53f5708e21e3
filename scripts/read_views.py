#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# read_views.py : hand-off views read back against the sign-off
# ---------------------------------------------------------------------------

import argparse
import fnmatch
import json
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import hand_off_views  # noqa: E402

DESIGN = "link_trainer"
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
MODES = ("trainer_on", "trainer_off", "scan_shift")
SUPPLY_PINS = {"VDD": "POWER", "VDD_TRN": "POWER", "VSS": "GROUND"}
PADS_PER_RAIL = 5
PAD_LAYER = "TopMetal1"
OBSTRUCTED = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
GDS_TEXT = {(8, 25): "Metal1", (10, 25): "Metal2", (30, 25): "Metal3", (50, 25): "Metal4",
            (67, 25): "Metal5", (126, 25): "TopMetal1", (134, 25): "TopMetal2"}
SESSION_LIMIT = 900

# The chip top may read up to 50 ps more slack than sign-off, and less by
# up to 100 ps or by VARIATION times the clock's mean register latency at
# the corner, whichever is more. For an output the top counts the budget
# from (1 - VARIATION) of that latency and takes the view's clock-to-output
# arc, which holds no derate; sign-off counts it from the reference
# register's own arrival, derated late like the launching register's for
# setup and early like it for hold, with no reconvergence credit on such a
# path. The top then reads about VARIATION x (latency - clock-to-output)
# less slack on both checks, never more than VARIATION x latency. On release
# 2.1's layout (run 21) the outputs on clk_core read 3.4 % of that latency
# less at each corner: 0.105 ns of 3.130 at slow, 0.066 of 1.953 at typ,
# 0.043 of 1.282 at fast. For inputs the same offsets and the view's check
# arcs, which hold no derate either, nearly cancel.
OPTIMISM = 0.050
PESSIMISM = 0.100


def pessimism_bound(latency):
    """Largest shortfall of slack in the chip top for a port on a clock of this latency."""
    return max(PESSIMISM, VARIATION * latency)

# A stand-alone SDC names one reference register for each clock, the one
# nearest the mean arrival at all corners, where the project's constraints
# find the nearest at the corner in hand. The flow's extraction and
# sign-off's own also differ by a few picoseconds.
REFERENCE_PIN = 0.010
EXTRACTION = 0.030

# Port budgets of the functional mode, in ns from the mean register clock
# arrival: the specification's, and 40% of the period for scan. Chain 2 runs
# on clk_reg. The periods are the grade's, from the design description.
SCAN_SHARE = 0.4
VARIATION = 0.05
GROUPS = [
    # name       direction  clock       max budget  ports
    ("north_in", "in",  "clk_core", 2.9, ["rx_smp_*", "rx_byte_*"]),
    ("reg_in",   "in",  "clk_reg",  8.0, ["reg_req", "reg_we", "reg_addr*", "reg_wdata*"]),
    ("scan_in",  "in",  "clk_core", None, [f"scan_in[{chain}]" for chain in range(16) if chain != 2]),
    ("scan_in",  "in",  "clk_reg",  None, ["scan_in[2]"]),
    ("ff_tap",   "out", "clk_core", 2.6, ["ff_tap*"]),
    ("fb_tap",   "out", "clk_core", 2.6, ["fb_tap*"]),
    ("tx",       "out", "clk_core", 2.9, ["tx_*"]),
    ("reg_out",  "out", "clk_reg",  8.0, ["reg_ack", "reg_err", "reg_rdata*"]),
    ("scan_out", "out", "clk_core", None, [f"scan_out[{chain}]" for chain in range(16) if chain != 2]),
    ("scan_out", "out", "clk_reg",  None, ["scan_out[2]"]),
]
REFERENCE_MODE = "trainer_on"


def clock_periods(path):
    periods = {clock["port"]: float(clock["period_ns"]) for clock in json.loads(Path(path).read_text())["clocks"]}
    if not periods:
        raise ValueError(f"{path}: no clocks")
    return periods


class Checks:
    def __init__(self):
        self.failed = []
        self.problems = {}

    def result(self, name, problems, detail=""):
        self.problems[name] = problems
        if problems:
            self.failed.append(name)
            shown = "; ".join(problems[:8])
            more = f" (and {len(problems) - 8} more)" if len(problems) > 8 else ""
            print(f"FAIL {name}: {shown}{more}")
        else:
            print(f"PASS {name}" + (f": {detail}" if detail else ""))

    def guarded(self, name, function, *arguments):
        try:
            function(self, *arguments)
        except (OSError, ValueError, KeyError, IndexError, hand_off_views.ViewError,
                subprocess.SubprocessError) as error:
            self.result(name, [f"could not run: {error}"])


# ===========================================================================
# Readers
# ===========================================================================

def read_def_pins(path):
    text = Path(path).read_text()
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    if not section:
        raise ValueError(f"{path}: no PINS section")
    pins = {}
    for entry in section.group(1).split(";\n"):
        if not entry.strip():
            continue
        name = re.search(r"-\s+(\S+)", entry).group(1)
        direction = re.search(r"\+ DIRECTION (\w+)", entry).group(1)
        use = re.search(r"\+ USE (\w+)", entry)
        shapes = []
        for port in re.split(r"\+ PORT", entry):
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not layer or not place:
                continue
            if place.group(3) != "N":
                raise ValueError(f"{path}: pin {name} has orientation {place.group(3)}")
            x, y = int(place.group(1)), int(place.group(2))
            left, bottom, right, top = map(int, layer.groups()[1:])
            shapes.append((layer.group(1), round((x + left) / scale, 3), round((y + bottom) / scale, 3),
                           round((x + right) / scale, 3), round((y + top) / scale, 3)))
        if not shapes:
            raise ValueError(f"{path}: pin {name} has no placed shape")
        pins[name] = {"direction": direction, "use": use.group(1) if use else "SIGNAL", "shapes": sorted(shapes)}
    return pins


def read_lef_macro(path):
    pins = {}
    obstructions = set()
    size = None
    current = None
    layer = None
    in_obs = False
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            current = pins.setdefault(words[1], {"direction": None, "use": None, "shapes": [], "antenna": {}})
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "END" and len(words) > 1 and current is not None and words[1] in pins:
            current = None
        elif words[0] == "END" and in_obs and len(words) == 1:
            in_obs = False
        elif words[0] == "LAYER":
            layer = words[1]
            if in_obs:
                obstructions.add(layer)
        elif current is None:
            continue
        elif words[0] == "DIRECTION":
            current["direction"] = words[1]
        elif words[0] == "USE":
            current["use"] = words[1]
        elif words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
            current["antenna"][words[0]] = current["antenna"].get(words[0], 0.0) + float(words[1])
        elif words[0] == "RECT":
            current["shapes"].append((layer, *(round(float(value), 3) for value in words[1:5])))
    for pin in pins.values():
        pin["shapes"].sort()
    return size, pins, obstructions


def read_liberty_pins(path):
    text = Path(path).read_text()
    pg_pins = dict(re.findall(r'pg_pin\("([^"]+)"\)\s*\{\s*pg_type\s*:\s*(\w+)', text))
    voltages = dict((name, float(value)) for name, value in re.findall(r'voltage_map\("([^"]+)",\s*([-\d.]+)\)', text))
    starts = [match for match in re.finditer(r'(?m)^\s*pin\("([^"]+)"\)\s*\{', text)]
    pins = {}
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end]
        power = re.search(r'related_power_pin\s*:\s*"([^"]+)"', body)
        ground = re.search(r'related_ground_pin\s*:\s*"([^"]+)"', body)
        pins[match.group(1)] = {
            "power": power.group(1) if power else None,
            "ground": ground.group(1) if ground else None,
            "arcs": body.count("timing()"),
        }
    return pg_pins, voltages, pins


def netlist_ports(path):
    text = Path(path).read_text()
    header = text[:text.index(";", text.index("module"))]
    body_start = len(header)
    ports = {}
    for kind, high, low, name in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;",
                                              text[body_start:body_start + 200000], re.M):
        if high:
            step = 1 if int(low) <= int(high) else -1
            for bit in range(int(low), int(high) + step, step):
                ports[f"{name}[{bit}]"] = kind
        else:
            ports[name] = kind
    return ports


def netlist_instances(path):
    names = set()
    for match in re.finditer(r"^\s*\w+\s+(\\\S+|\w+)\s*\(", Path(path).read_text(), re.M):
        names.add(match.group(1).lstrip("\\"))
    names.discard(DESIGN)
    return names


def upf_commands(path):
    """Commands of the UPF, continuation lines and braces joined."""
    commands = []
    buffer = ""
    depth = 0
    for line in Path(path).read_text().splitlines():
        stripped = line.strip()
        if not buffer and (not stripped or stripped.startswith("#")):
            continue
        buffer += " " + stripped.rstrip("\\")
        depth += stripped.count("{") - stripped.count("}")
        if depth == 0 and not stripped.endswith("\\"):
            commands.append(buffer.strip())
            buffer = ""
    if buffer:
        raise ValueError(f"{path}: unterminated command: {buffer[:60]}")
    return commands


def option(words, name):
    if name not in words:
        return None
    return words[words.index(name) + 1]


def tcl_words(command):
    """Words of a Tcl command; braces group and are removed."""
    words = []
    current = ""
    depth = 0
    for character in command:
        if character == "{":
            if depth:
                current += character
            depth += 1
        elif character == "}":
            depth -= 1
            if depth:
                current += character
        elif character.isspace() and depth == 0:
            if current:
                words.append(current)
            current = ""
        else:
            current += character
    if current:
        words.append(current)
    return words


# ===========================================================================
# Checks
# ===========================================================================

def check_files(checks, views):
    corners, modes = list(CORNERS), list(MODES)
    expected = [f"{DESIGN}.gds", f"{DESIGN}.lef", f"{DESIGN}.v", f"{DESIGN}.pg.v", f"{DESIGN}.upf",
                "antenna.txt", "pin_order.txt", "port_domains.txt", "spare_groups.txt"]
    expected += [f"{DESIGN}.{corner}.{kind}" for corner in corners for kind in ("lib", "spef", "latency")]
    expected += [f"{DESIGN}.{mode}.sdc" for mode in modes]
    missing = [name for name in expected if not (views / name).is_file() or (views / name).stat().st_size == 0]
    checks.result("files", [f"{name} missing or empty" for name in missing], f"{len(expected)} views present")


def check_lef(checks, views, def_path):
    size, lef_pins, obstructions = read_lef_macro(views / f"{DESIGN}.lef")
    def_pins = read_def_pins(def_path)
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", Path(def_path).read_text()[:20000])
    problems = []
    if die is None or size is None:
        problems.append("no outline in the DEF or the LEF")
    else:
        x0, y0, x1, y1 = map(int, die.groups())
        scale = 1000.0
        if abs(size[0] - (x1 - x0) / scale) > 0.001 or abs(size[1] - (y1 - y0) / scale) > 0.001:
            problems.append(f"LEF size {size} against the DEF's die")
    for name in sorted(set(def_pins) | set(lef_pins)):
        if name not in lef_pins:
            problems.append(f"{name} is in the DEF, not in the LEF")
        elif name not in def_pins:
            problems.append(f"{name} is in the LEF, not in the DEF")
        elif lef_pins[name]["shapes"] != def_pins[name]["shapes"]:
            problems.append(f"{name}: LEF shapes {lef_pins[name]['shapes'][:1]} against DEF {def_pins[name]['shapes'][:1]}")
        elif lef_pins[name]["direction"] != def_pins[name]["direction"]:
            problems.append(f"{name}: direction {lef_pins[name]['direction']} against {def_pins[name]['direction']}")
    checks.result("lef/pins", problems, f"{len(lef_pins)} pins equal the routed DEF's in name, direction, layer and place")

    problems = []
    for name, use in SUPPLY_PINS.items():
        pin = lef_pins.get(name)
        if pin is None:
            problems.append(f"no supply pin {name}")
            continue
        pads = [shape for shape in pin["shapes"] if shape[0] == PAD_LAYER]
        if pin["use"] != use or len(pads) != PADS_PER_RAIL or len(pads) != len(pin["shapes"]):
            problems.append(f"{name}: USE {pin['use']}, {len(pads)} of {len(pin['shapes'])} shapes on {PAD_LAYER}")
    missing = [layer for layer in OBSTRUCTED if layer not in obstructions]
    if missing:
        problems.append("no obstruction on " + ", ".join(missing))
    checks.result("lef/supplies", problems,
                  f"{PADS_PER_RAIL} {PAD_LAYER} pads for each of {', '.join(SUPPLY_PINS)}; obstructions on {OBSTRUCTED[0]} to {OBSTRUCTED[-1]}")

    problems = []
    table = {}
    for line in (views / "antenna.txt").read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) < 6:
            raise ValueError(f"antenna.txt: unparsed line: {line}")
        table[words[0]] = (words[1], float(words[3]), float(words[4]))
    for name, pin in lef_pins.items():
        if pin["use"] != "SIGNAL":
            continue
        if name not in table:
            problems.append(f"{name} is not in antenna.txt")
            continue
        kind, gate, diff = table[name]
        lef_gate = pin["antenna"].get("ANTENNAGATEAREA", 0.0)
        lef_diff = pin["antenna"].get("ANTENNADIFFAREA", 0.0)
        if abs(gate - lef_gate) > 1e-3 or abs(diff - lef_diff) > 1e-3:
            problems.append(f"{name}: table {gate}/{diff}, LEF {lef_gate}/{lef_diff}")
        if kind == "input" and gate <= 0.0:
            problems.append(f"{name}: input with no gate area")
        if kind == "output" and diff <= 0.0:
            problems.append(f"{name}: output with no diffusion area")
    checks.result("lef/antenna", problems, f"{len(table)} pins agree with the table")
    return lef_pins


def check_gds(checks, views, lef_pins):
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.read(str(views / f"{DESIGN}.gds"))
    problems = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [DESIGN]:
        problems.append(f"top cells {tops}")
    top = layout.cell(DESIGN)
    labels = {}
    if top is not None:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layer = GDS_TEXT.get((info.layer, info.datatype))
            if layer is None:
                continue
            for shape in top.shapes(index).each(kdb.Shapes.STexts):
                text = shape.text
                labels.setdefault(text.string, []).append((layer, text.x * layout.dbu, text.y * layout.dbu))
    for name, pin in lef_pins.items():
        found = labels.get(name, [])
        inside = [label for label in found for shape in pin["shapes"]
                  if label[0] == shape[0] and shape[1] - 1e-3 <= label[1] <= shape[3] + 1e-3
                  and shape[2] - 1e-3 <= label[2] <= shape[4] + 1e-3]
        expected = len(pin["shapes"]) if pin["use"] != "SIGNAL" else 1
        if len(inside) < expected:
            problems.append(f"{name}: {len(inside)} of {expected} labels on its LEF shapes")
    for name in sorted(set(labels) - set(lef_pins)):
        problems.append(f"label {name} names no LEF pin")
    memories = layout.cell("RM_IHPSG13_1P_256x32_c2_bm_bist")
    if memories is None or memories.is_empty():
        problems.append("the SRAM's layout is not merged")
    count = sum(len(found) for found in labels.values())
    checks.result("gds/labels", problems, f"top cell {DESIGN}, {count} labels on the LEF pins, SRAM layout merged")


def check_netlists(checks, views, lef_pins):
    problems = []
    signal = {name for name, pin in lef_pins.items() if pin["use"] == "SIGNAL"}
    plain = netlist_ports(views / f"{DESIGN}.v")
    powered = netlist_ports(views / f"{DESIGN}.pg.v")
    if set(plain) != signal:
        problems.append(f"{DESIGN}.v ports differ from the LEF's signal pins: {sorted(set(plain) ^ signal)[:4]}")
    if set(powered) != signal | set(SUPPLY_PINS):
        problems.append(f"{DESIGN}.pg.v ports differ from the LEF's pins: {sorted(set(powered) ^ (signal | set(SUPPLY_PINS)))[:4]}")
    instances = netlist_instances(views / f"{DESIGN}.v")
    if instances != netlist_instances(views / f"{DESIGN}.pg.v"):
        problems.append("the two netlists hold different instances")
    checks.result("netlists", problems, f"{len(plain)} signal ports, {len(instances)} instances in both")
    return plain, instances


def check_liberty(checks, views, corners, ports, domains):
    problems = []
    for corner in corners:
        pg_pins, voltages, pins = read_liberty_pins(views / f"{DESIGN}.{corner}.lib")
        wanted = {"VDD": "primary_power", "VDD_TRN": "primary_power", "VSS": "primary_ground"}
        if pg_pins != wanted:
            problems.append(f"{corner}: pg_pins {pg_pins}")
        if set(voltages) != set(wanted):
            problems.append(f"{corner}: voltage_map names {sorted(voltages)}")
        if set(pins) != set(ports):
            problems.append(f"{corner}: pins differ from the netlist's ports: {sorted(set(pins) ^ set(ports))[:4]}")
        for name, pin in pins.items():
            if pin["arcs"] == 0:
                problems.append(f"{corner}: {name} has no timing arc")
            if name not in domains or pin["power"] != domains[name][1] or pin["ground"] != "VSS":
                problems.append(f"{corner}: {name} related to {pin['power']}/{pin['ground']}, traced {domains.get(name)}")
    checks.result("liberty", problems,
                  f"corners {', '.join(corners)}, every port with arcs and the traced power pin")


def check_upf(checks, views, ports, instances, domains):
    problems = []
    path = views / f"{DESIGN}.upf"
    variables = {}
    supply_of = {}
    declared = set()
    known = {"upf_version", "set_design_attributes", "create_supply_port", "create_supply_net",
             "connect_supply_net", "create_supply_set", "add_power_state", "create_power_domain",
             "set_port_attributes", "set"}
    buses = {}
    for port in ports:
        buses.setdefault(port.split("[")[0], []).append(port)
    clamp_count = 0
    for command in upf_commands(path):
        words = tcl_words(command)
        if words[0] not in known:
            problems.append(f"command {words[0]} is not read by this check")
            continue
        if words[0] == "create_supply_port":
            declared.add(words[1])
            if ports.get(words[1]) != "inout":
                problems.append(f"supply port {words[1]} is not an inout of {DESIGN}.pg.v")
        elif words[0] == "set":
            match = re.fullmatch(r"\[find_objects \. -pattern (\S+) -object_type inst\]", " ".join(words[2:]))
            if not match:
                problems.append(f"unparsed line: {command[:60]}")
                continue
            found = [name for name in instances if fnmatch.fnmatchcase(name, match.group(1))]
            if not found:
                problems.append(f"pattern {match.group(1)} matches no instance")
            variables[words[1]] = found
            clamp_count = len(found)
        elif words[0] == "set_design_attributes":
            elements = option(words, "-elements")
            if elements.startswith("$") and elements[1:] not in variables:
                problems.append(f"{elements} is not set")
        elif words[0] == "set_port_attributes":
            supply = option(words, "-receiver_supply") or option(words, "-driver_supply")
            expected = "input" if "-receiver_supply" in words else "output"
            for name in option(words, "-ports").split():
                bits = [name] if name in ports else buses.get(name, [])
                if not bits:
                    problems.append(f"port {name} is not in the netlist")
                for bit in bits:
                    if bit in supply_of:
                        problems.append(f"{bit} is related twice")
                    supply_of[bit] = supply
                    if ports[bit] != expected:
                        problems.append(f"{bit} is an {ports[bit]}, given a {expected} supply")
    sets = {"always_on": "VDD", "switched": "VDD_TRN"}
    for port, (direction, supply) in domains.items():
        if port not in supply_of:
            problems.append(f"{port} has no supply in the UPF")
        elif sets.get(supply_of[port]) != supply:
            problems.append(f"{port}: UPF {supply_of[port]}, traced {supply}")
    if declared != set(SUPPLY_PINS):
        problems.append(f"supply ports {sorted(declared)}")
    checks.result("upf", problems,
                  f"{len(supply_of)} ports related as traced, {clamp_count} clamp cells found in the netlist")


def start_session(tool, environment, log):
    command = shlex.split(tool) + ["-log", str(log), str(Path(__file__).resolve().parent / "read_views.tcl")]
    with open(Path(log).with_suffix(".out"), "w") as out:
        return subprocess.Popen(command, env=environment, stdout=out, stderr=subprocess.STDOUT)


def finish_session(session, limit=SESSION_LIMIT):
    try:
        return session.wait(timeout=limit)
    except subprocess.TimeoutExpired:
        session.kill()
        session.wait()
        raise


def run_session(tool, environment, log, limit=SESSION_LIMIT):
    return finish_session(start_session(tool, environment, log), limit)


def log_problems(log):
    text = log.read_text() if log.exists() else ""
    return [line.strip() for line in text.splitlines() if re.search(r"\b(WARNING|ERROR)\b", line)]


def sdc_session(timer, environment, libs, lefs, netlist, spef, sdc, out, log):
    out.unlink(missing_ok=True)
    status = run_session(timer, dict(environment, JOB="sdc", LIBS=" ".join(libs), LEFS=" ".join(lefs),
                                   NETLIST=str(netlist), SPEF=str(spef), SDC=str(sdc), OUT=str(out)), log)
    problems = []
    text = log.read_text() if log.exists() else ""
    problems += [line.strip() for line in text.splitlines() if re.search(r"\b(WARNING|ERROR)\b", line)]
    figures = {}
    if status != 0 or not out.exists():
        problems.append(f"the session ended with {status}; see {log}")
    else:
        figures = {key: float(value) for key, value in (line.split() for line in out.read_text().splitlines())}
    counts = re.findall(r"Found (\d+) (?:partially )?unannotated drivers", text)
    if len(counts) != 2:
        problems.append("no parasitic annotation report")
        return problems, figures

    # An output that the netlist leaves open, such as a spare cell's, has
    # no wire to annotate. Every other driver needs its parasitics.
    listed = re.search(r"Found \d+ unannotated drivers\.\n((?:[ \t]+\S+\n)*)", text)
    pins = listed.group(1).split() if listed else []
    if len(pins) != int(counts[0]):
        problems.append(f"{counts[0]} unannotated drivers reported, {len(pins)} listed")
    open_pins = open_outputs(netlist)
    unannotated = [pin for pin in pins if pin not in open_pins]
    if unannotated or int(counts[1]):
        problems.append(f"{len(unannotated)} and {counts[1]} drivers without full parasitics from "
                        f"{Path(spef).name}, first {(unannotated or ['-'])[0]}")
    figures["open_outputs"] = len(pins) - len(unannotated)
    return problems, figures


def open_outputs(netlist):
    """Pins NAME/PIN of the cell outputs that the netlist leaves open."""
    cache = open_outputs.__dict__.setdefault("cache", {})
    if netlist not in cache:
        text = Path(netlist).read_text()
        found = set()
        outputs = {"X", "Y", "Q", "L_LO", "L_HI"}
        for cell, name, pins in re.findall(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
            connected = {pin for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins) if net}
            for pin in outputs - connected:
                found.add(f"{name.lstrip(chr(92))}/{pin}")
        cache[netlist] = found
    return cache[netlist]


# Each mode is read at its own corner, so that every SPEF is read once. The
# project's own constraints must give the same slack on the same views, and
# sign-off's figures may differ by its own extraction of the layout. Both
# sessions run in sign-off's timer: the place-and-route tool's own timer read
# release 2.0's worst typical path, an input port, 30 ps short of it on the
# same views and constraints.
def check_sdc(checks, views, work, timer, environment, modes, libs, lefs, constraints, reference, periods):
    report = json.loads((Path(reference) / "report.json").read_text())
    figures = report["checks"]["slack"]["figures"]
    for index, mode in enumerate(modes):
        corner = list(CORNERS)[index % len(CORNERS)]
        sdc = views / f"{DESIGN}.{mode}.sdc"
        problems = []
        sdc_text = sdc.read_text()
        if re.search(r"^\s*source\b", sdc_text, re.M):
            problems.append("the SDC sources a file")
        for needed in ("create_clock", "set_case_analysis", "set_input_delay", "set_output_delay"):
            if needed not in sdc_text:
                problems.append(f"no {needed}")
        arguments = (timer, environment, libs[corner], lefs, views / f"{DESIGN}.v", views / f"{DESIGN}.{corner}.spef")
        found, hand_off = sdc_session(*arguments, sdc, work / f"sdc_{mode}.txt", work / f"sdc_{mode}.log")
        problems += found
        found, project = sdc_session(*arguments, Path(constraints) / f"{mode}.sdc",
                                     work / f"project_{mode}.txt", work / f"project_{mode}.log")
        problems += [f"project SDC: {problem}" for problem in found]
        detail = ""
        if hand_off and project:
            if hand_off["clocks"] != len(periods):
                problems.append(f"{hand_off['clocks']:.0f} clocks")
            for check in ("setup", "hold"):
                if abs(hand_off[check] - project[check]) > REFERENCE_PIN:
                    problems.append(f"{check} {hand_off[check]:.4f} ns, {project[check]:.4f} with the project's SDC")
                signed = figures[f"{check}_slack_{mode}_{CORNERS[corner]}_ns"]["value"]
                if abs(hand_off[check] - signed) > EXTRACTION:
                    problems.append(f"{check} {hand_off[check]:.4f} ns, {signed:.4f} at sign-off")
                detail += f", {check} {hand_off[check]:.3f} ns ({signed:.3f} at sign-off)"
            detail += f", {hand_off.get('open_outputs', 0):.0f} open outputs without wires"
        checks.result(f"sdc/{mode}", problems,
                      f"read at {corner} on {DESIGN}.v and {DESIGN}.{corner}.spef with no warning"
                      f" and the project SDC's slack{detail}")


def top_netlist(ports, path):
    buses = {}
    for port, kind in ports.items():
        base, _, bit = port.partition("[")
        buses.setdefault((base, kind), []).append(int(bit[:-1]) if bit else None)
    lines = [f"module chip_top ({', '.join(base for base, _ in buses)});"]
    for (base, kind), bits in buses.items():
        width = f"[{max(bits)}:{min(bits)}] " if bits[0] is not None else ""
        lines.append(f"  {kind} {width}{base};")
    connections = ",\n    ".join(f".{base}({base})" for base, _ in buses)
    lines.append(f"  {DESIGN} u_block (\n    {connections});")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


# The clock pins get no driver, as in the timing view, whose latencies count
# from the block's clock pins. The view's arcs carry no derate, while
# sign-off times its reference register with the on-chip variation, late
# where a budget launches and early where it captures, so the offsets carry
# that variation.
def top_constraints(latency, periods, path):
    lines = [f"create_clock -name {clock} -period {period} [get_ports {clock}]" for clock, period in periods.items()]
    lines += ["set_propagated_clock [all_clocks]",
              "set_clock_uncertainty -setup 0.20 [all_clocks]",
              "set_clock_uncertainty -hold  0.05 [all_clocks]",
              "set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]",
              "set_load 0.020 [all_outputs]"]
    late = 1.0 + VARIATION
    early = 1.0 - VARIATION
    for name, direction, clock, budget, patterns in GROUPS:
        budget = SCAN_SHARE * periods[clock] if budget is None else budget
        ports = " ".join(patterns)
        offset = latency[clock]
        if direction == "in":
            lines.append(f"set_input_delay -clock {clock} -max {budget + late * offset:.4f} [get_ports {{{ports}}}]")
            lines.append(f"set_input_delay -clock {clock} -min {early * offset:.4f} [get_ports {{{ports}}}]")
        else:
            lines.append(f"set_output_delay -clock {clock} -max {budget - early * offset:.4f} [get_ports {{{ports}}}]")
            lines.append(f"set_output_delay -clock {clock} -min {-late * offset:.4f} [get_ports {{{ports}}}]")
    Path(path).write_text("\n".join(lines) + "\n")


def write_groups(path, directions):
    groups = {}
    for name, direction, _, _, patterns in GROUPS:
        if direction in directions:
            groups.setdefault((name, direction), []).extend(patterns)
    Path(path).write_text("".join(f"{name} {direction} {' '.join(patterns)}\n"
                                  for (name, direction), patterns in groups.items()))


def group_clocks(ports):
    """Clock of every netlist port that a group names."""
    clocks = {}
    for _, direction, clock, _, patterns in GROUPS:
        kind = "input" if direction == "in" else "output"
        for port, port_kind in ports.items():
            if port_kind == kind and any(fnmatch.fnmatchcase(port, glob.replace("[", "[[]")) for glob in patterns):
                clocks[port] = clock
    return clocks


def group_members(ports):
    """Group of every netlist port that a group names."""
    members = {}
    for name, direction, _, _, patterns in GROUPS:
        kind = "input" if direction == "in" else "output"
        for port, port_kind in ports.items():
            if port_kind == kind and any(fnmatch.fnmatchcase(port, glob.replace("[", "[[]")) for glob in patterns):
                members[port] = name
    return members


def read_port_slacks(path):
    slacks = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) != 4 or words[2] not in ("setup", "hold"):
            raise ValueError(f"{path}: unparsed line: {line}")
        name, port, check, value = words
        slacks[(port, check)] = (name, None if value == "none" else float(value))
    return slacks


# Sign-off's report gives the worst slack at each endpoint, so every output
# port has its own figure there. An input is named only where it launches an
# endpoint's worst path, so the inputs are timed again on sign-off's own
# layout, parasitics and written-back constraints, as its timing script
# reads them. That session gives the reference only and judges nothing.
def signed_off_outputs(reference, corner):
    path = Path(reference) / "timing" / REFERENCE_MODE / CORNERS[corner] / "sta.tsv"
    slacks = {}
    with open(path) as handle:
        for line in handle:
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 7:
                raise ValueError(f"{path}: unparsed line: {line.strip()}")
            if fields[2] in ("output setup", "output hold"):
                key = (fields[5], fields[2].split()[1])
                slacks[key] = min(slacks.get(key, float(fields[4])), float(fields[4]))
    return slacks


def start_reference(timer, environment, reference, corner, libs, work):
    folder = Path(reference)
    out = work / f"reference_{corner}.txt"
    out.unlink(missing_ok=True)
    inputs = {"ODB": folder / "layout" / "final.odb",
              "SPEF": folder / "parasitics" / f"{CORNERS[corner]}.spef",
              "SDC": folder / "timing" / REFERENCE_MODE / CORNERS[corner] / "effective.sdc"}
    for path in inputs.values():
        if not path.is_file():
            raise OSError(f"no {path}")
    log = work / f"reference_{corner}.log"
    session = start_session(timer, dict(environment, JOB="reference", LIBS=" ".join(libs[corner]),
                                        GROUPS=str(work / "input_groups.txt"), OUT=str(out),
                                        **{key: str(path) for key, path in inputs.items()}), log)
    return session, out, log


def check_timing(checks, views, work, pnr, timer, environment, corners, libs, tech_lef, lefs, reference,
                 ports, periods):
    top_netlist(ports, work / "chip_top.v")
    write_groups(work / "groups.txt", ("in", "out"))
    write_groups(work / "input_groups.txt", ("in",))
    members = group_members(ports)
    clocks = group_clocks(ports)
    sessions = {}
    rows = []
    try:
        for corner in corners:
            sessions[corner] = start_reference(timer, environment, reference, corner, libs, work)
        for corner in corners:
            problems = []
            latency = {}
            for line in (views / f"{DESIGN}.{corner}.latency").read_text().splitlines():
                clock, value = line.split()
                latency[clock] = float(value)
            if set(latency) != set(periods):
                raise ValueError(f"{DESIGN}.{corner}.latency names {sorted(latency)}")
            top_constraints(latency, periods, work / f"chip_top.{corner}.sdc")
            out = work / f"slack_{corner}.txt"
            out.unlink(missing_ok=True)
            log = work / f"timing_{corner}.log"
            status = run_session(pnr, dict(environment, JOB="timing",
                                           LIBS=" ".join([libs[corner][0], str(views / f"{DESIGN}.{corner}.lib")]),
                                           LEFS=" ".join([tech_lef, lefs[0], str(views / f"{DESIGN}.lef")]),
                                           TOP_V=str(work / "chip_top.v"), TOP_SDC=str(work / f"chip_top.{corner}.sdc"),
                                           GROUPS=str(work / "groups.txt"), OUT=str(out)), log)
            problems += log_problems(log)
            session, reference_out, reference_log = sessions[corner]
            reference_status = finish_session(session)
            problems += [f"reference: {line}" for line in log_problems(reference_log)]
            if status != 0 or not out.exists():
                checks.result(f"timing/{corner}", problems + [f"the session ended with {status}; see {log}"])
                continue
            if reference_status != 0 or not reference_out.exists():
                checks.result(f"timing/{corner}", problems + [f"the reference session ended with {reference_status}; "
                                                              f"see {reference_log}"])
                continue

            expected = {key: value for key, (_, value) in read_port_slacks(reference_out).items()}
            expected.update(signed_off_outputs(reference, corner))
            found = read_port_slacks(out)
            missing = sorted(port for port in members if (port, "setup") not in found or (port, "hold") not in found)
            if missing:
                problems.append(f"{len(missing)} ports not timed in the chip top, first {missing[0]}")
            for (port, check), (name, slack) in found.items():
                signed = expected.get((port, check))
                if slack is None:
                    problems.append(f"{port} {check}: no path in the chip top")
                elif signed is None:
                    problems.append(f"{port} {check}: no reference slack")
                else:
                    rows.append((corner, name, port, check, slack, signed, slack - signed))
                    bound = pessimism_bound(latency[clocks[port]])
                    if slack - signed > OPTIMISM or slack - signed < -bound:
                        problems.append(f"{port} {check}: {slack:.3f} ns in the chip top, {signed:.3f} at sign-off"
                                        f" (from -{bound:.3f} to +{OPTIMISM:.3f})")
            compared = len({port for port, _ in found})
            checks.result(f"timing/{corner}", problems,
                          f"{compared} ports from "
                          + ", ".join(f"-{pessimism_bound(value) * 1000:.0f} ({clock})" for clock, value in latency.items())
                          + f" to +{OPTIMISM * 1000:.0f} ps of sign-off's slack")
    finally:
        for session, _, _ in sessions.values():
            if session.poll() is None:
                session.kill()
                session.wait()

    # Every port in one table, each group's span in the log
    with open(work / "slack_ports.txt", "w") as table:
        table.write(f"# {'corner':<6} {'group':<9} {'port':<16} {'check':<6} {'top':>8} {'sign-off':>9} {'diff':>8}\n")
        for corner, name, port, check, slack, signed, difference in rows:
            table.write(f"{corner:<8} {name:<9} {port:<16} {check:<6} {slack:8.3f} {signed:9.3f} {difference:+8.3f}\n")
    spans = {}
    for corner, name, port, check, slack, signed, difference in rows:
        spans.setdefault((corner, name, check), []).append((slack, signed, difference))
    with open(work / "slack_comparison.txt", "w") as table:
        table.write(f"# {'corner':<6} {'group':<9} {'check':<6} {'ports':>5} {'top':>8} {'sign-off':>9}"
                    f" {'lowest':>8} {'highest':>8}\n")
        for (corner, name, check), found in spans.items():
            table.write(f"{corner:<8} {name:<9} {check:<6} {len(found):5d} {min(row[0] for row in found):8.3f}"
                        f" {min(row[1] for row in found):9.3f} {min(row[2] for row in found):+8.3f}"
                        f" {max(row[2] for row in found):+8.3f}\n")
    print((work / "slack_comparison.txt").read_text(), end="")


# ===========================================================================
# Self-test
# ===========================================================================

def shift_setup(library, port, delta):
    """The library with every table of the port's setup arc moved by delta ns."""
    start = library.index(f'pin("{port}")')
    setup = library.index("timing_type : setup_rising;", start)
    end = min(library.index("timing()", setup), library.index("pin(", setup))
    number = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")

    def moved(table):
        return number.sub(lambda value: f"{float(value.group(0)) + delta:.6f}", table.group(0))

    shifted = re.sub(r"values\(.*?\);", moved, library[setup:end], flags=re.S)
    return library[:setup] + shifted + library[end:]


def doctor(views, target):
    """A copy of the views with one fault in each kind of view."""
    if target.exists():
        shutil.rmtree(target)
    target.mkdir(parents=True)
    for path in views.iterdir():
        if path.is_file():
            (target / path.name).symlink_to(path.resolve())
    faults = []

    lef = (views / f"{DESIGN}.lef").read_text()
    start = lef.index("PIN rx_smp_data[0]\n")
    rectangle = re.compile(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)")
    found = rectangle.search(lef, start)
    left, bottom, right, top = (float(value) for value in found.groups())
    moved = f"RECT  {left + 4.32:g} {bottom:g} {right + 4.32:g} {top:g}"
    (target / f"{DESIGN}.lef").unlink()
    (target / f"{DESIGN}.lef").write_text(lef[:found.start()] + moved + lef[found.end():])
    faults += [("lef/pins", None), ("gds/labels", None)]

    # reg_wdata[9] has about 2 ns more setup than its group's worst port, so
    # 120 ps more on it leaves every group's worst as it was.
    library = (views / f"{DESIGN}.slow.lib").read_text()
    library = shift_setup(library, "rx_smp_valid", 1.0)
    library = shift_setup(library, "reg_wdata[9]", -0.120)
    (target / f"{DESIGN}.slow.lib").unlink()
    (target / f"{DESIGN}.slow.lib").write_text(library)
    faults += [("timing/slow", "rx_smp_valid setup:"), ("timing/slow", "reg_wdata[9] setup:")]

    sdc = (views / f"{DESIGN}.trainer_on.sdc").read_text()
    (target / f"{DESIGN}.trainer_on.sdc").unlink()
    (target / f"{DESIGN}.trainer_on.sdc").write_text(sdc + "set_false_path -to [get_pins {u_trainer/u_capture/done_q/D}]\n")
    faults.append(("sdc/trainer_on", None))

    upf = (views / f"{DESIGN}.upf").read_text()
    (target / f"{DESIGN}.upf").unlink()
    (target / f"{DESIGN}.upf").write_text(upf.replace("rx_byte_data rx_byte_valid", "u_trainer/rx_byte_data rx_byte_valid"))
    faults.append(("upf", None))

    (target / f"{DESIGN}.fast.spef").unlink()
    faults.append(("files", None))
    return faults


# ===========================================================================
# Command line
# ===========================================================================

def main():
    parser = argparse.ArgumentParser(description="Read the hand-off views back as the chip would.")
    parser.add_argument("--views", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--reference", required=True, help="sign-off output folder")
    parser.add_argument("--work", required=True)
    parser.add_argument("--pnr", required=True, help="command line of the place-and-route tool")
    parser.add_argument("--timer", required=True, help="command line of the timer that sign-off ran")
    parser.add_argument("--constraints", default="constraints", help="folder of the project's SDC")
    parser.add_argument("--design", default="design.json", help="design description with the clock periods")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lefs", nargs="+", required=True, help="cell and SRAM LEFs")
    parser.add_argument("--libs", nargs=6, required=True, metavar="LIB",
                        help="cell and SRAM Liberty of the slow, typical and fast corners")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--modes", nargs="+", default=list(MODES))
    parser.add_argument("--selftest", action="store_true", help="doctor the views and expect each fault")
    arguments = parser.parse_args()

    started = time.time()
    views = Path(arguments.views).resolve()
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    libs = dict(zip(CORNERS, [arguments.libs[index:index + 2] for index in (0, 2, 4)]))
    expected_faults = []
    if arguments.selftest:
        expected_faults = doctor(views, work / "doctored")
        views = work / "doctored"

    checks = Checks()
    periods = clock_periods(arguments.design)
    environment = dict(__import__("os").environ)
    checks.guarded("files", check_files, views)
    lef_pins = {}
    try:
        lef_pins = check_lef(checks, views, arguments.def_file)
    except (OSError, ValueError, KeyError, IndexError, AttributeError) as error:
        checks.result("lef/pins", [f"could not run: {error}"])
    if lef_pins:
        checks.guarded("gds/labels", check_gds, views, lef_pins)
    try:
        ports, instances = check_netlists(checks, views, lef_pins)
        domains = hand_off_views.read_domains(views / "port_domains.txt")
        checks.guarded("liberty", check_liberty, views, arguments.corners, ports, domains)
        checks.guarded("upf", check_upf, views, netlist_ports(views / f"{DESIGN}.pg.v"), instances, domains)
        checks.guarded("sdc", check_sdc, views, work, arguments.timer, environment, arguments.modes, libs,
                       [arguments.tech_lef] + arguments.cell_lefs, arguments.constraints, arguments.reference,
                       periods)
        checks.guarded("timing", check_timing, views, work, arguments.pnr, arguments.timer, environment,
                       arguments.corners, libs, arguments.tech_lef, arguments.cell_lefs, arguments.reference,
                       ports, periods)
    except (OSError, ValueError, KeyError, IndexError, hand_off_views.ViewError) as error:
        checks.result("netlists", [f"could not run: {error}"])

    elapsed = time.time() - started
    if arguments.selftest:
        named = [name if token is None else f"{name} at {token.rstrip(':')}" for name, token in expected_faults]
        missed = [label for label, (name, token) in zip(named, expected_faults)
                  if name not in checks.failed
                  or token is not None and not any(problem.startswith(token) for problem in checks.problems[name])]
        if missed:
            print(f"SELFTEST FAIL: the doctored views passed {', '.join(missed)}")
            return 1
        print(f"SELFTEST PASS: every doctored view failed its check ({', '.join(named)}) in {elapsed:.0f} s")
        return 0
    if checks.failed:
        print(f"VIEWS FAIL: {', '.join(checks.failed)} ({elapsed:.0f} s)")
        return 1
    print(f"VIEWS PASS in {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
