# ---------------------------------------------------------------------------
# layout_views.py : DEF and LEF readers for the layout checks
# ---------------------------------------------------------------------------

import re

SECTIONS = ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "REGIONS", "GROUPS", "VIAS",
            "BLOCKAGES", "NONDEFAULTRULES", "FILLS", "PROPERTYDEFINITIONS", "STYLES")


def plain(name):
    return name.replace("\\", "")


# ---------------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------------

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.size = (0.0, 0.0)
        self.directions = {}
        self.uses = {}

    @property
    def power_pins(self):
        return [pin for pin, use in self.uses.items() if use == "POWER"]

    @property
    def ground_pins(self):
        return [pin for pin, use in self.uses.items() if use == "GROUND"]

    def is_supply(self, pin):
        return self.uses.get(pin) in ("POWER", "GROUND")

    @property
    def outputs(self):
        return [pin for pin, direction in self.directions.items()
                if direction == "OUTPUT" and not self.is_supply(pin)]

    @property
    def is_macro(self):
        return self.kind.startswith("BLOCK")


def read_lef(paths):
    masters = {}
    via_layers = {}
    for path in paths:
        master = None
        pin = None
        via = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                key = words[0].upper()
                if key == "MACRO":
                    master = Master(words[1])
                    masters[master.name] = master
                elif key == "VIA" and master is None and len(words) >= 2:
                    via = words[1]
                    via_layers[via] = set()
                elif via and key == "LAYER":
                    via_layers[via].add(words[1].rstrip(";"))
                elif via and key == "END" and len(words) > 1 and words[1] == via:
                    via = None
                elif master is None:
                    continue
                elif key == "CLASS" and pin is None:
                    master.kind = " ".join(words[1:]).rstrip(" ;")
                elif key == "SIZE":
                    master.size = (float(words[1]), float(words[3]))
                elif key == "PIN":
                    pin = words[1]
                    master.directions.setdefault(pin, "INPUT")
                    master.uses.setdefault(pin, "SIGNAL")
                elif pin and key == "DIRECTION":
                    master.directions[pin] = words[1].rstrip(";").upper()
                elif pin and key == "USE":
                    master.uses[pin] = words[1].rstrip(";").upper()
                elif key == "END" and len(words) > 1:
                    if pin and words[1] == pin:
                        pin = None
                    elif words[1] == master.name:
                        master = None
                        pin = None
    return masters, via_layers


# ---------------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------------

def statements(path):
    section = None
    buffer = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not stripped:
                continue
            if section is None:
                word = stripped.split(None, 1)[0]
                if word in SECTIONS:
                    section = word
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


CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
ROUTE_LAYER = re.compile(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD\s+\S+)\s+(\w+)")
VIA_AFTER_POINT = re.compile(r"\)\s+([A-Za-z_][\w\[\]$.]*)")
ROUTE_WORDS = {"NEW", "ROUTED", "FIXED", "COVER", "SHIELD", "NOSHIELD", "MASK", "RECT", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE", "SHAPE", "USE", "WEIGHT", "SOURCE", "PROPERTY"}


class Layout:
    """What the checks need of a DEF: cells, ports, connections, regions and used layers."""

    def __init__(self, path, keep_routes=False):
        self.path = path
        self.units = 1000.0
        self.die = None
        self.components = {}
        self.ports = {}
        self.port_nets = {}
        self.port_layers = {}
        self.connections = {}
        self.net_use = {}
        self.regions = {}
        self.groups = {}
        self.route_layers = {}
        self.route_vias = set()
        self.via_definitions = {}
        self.keep_routes = keep_routes
        for section, text in statements(path):
            if section is None:
                self.header(text)
            elif section == "COMPONENTS":
                self.component(text)
            elif section == "PINS":
                self.pin(text)
            elif section in ("NETS", "SPECIALNETS"):
                self.net(text, section)
            elif section == "REGIONS":
                self.region(text)
            elif section == "GROUPS":
                self.group(text)
            elif section == "VIAS":
                self.via(text)
        if self.die is None:
            raise ValueError(f"{path}: no DIEAREA")

    def um(self, value):
        return float(value) / self.units

    def header(self, text):
        words = text.split()
        if text.startswith("UNITS DISTANCE MICRONS"):
            self.units = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [self.um(value) for value in re.findall(r"-?\d+", text)]
            self.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))

    def component(self, text):
        words = text.split()
        name, master = plain(words[1]), words[2]
        found = PLACEMENT.search(text)
        if found:
            place = (self.um(found.group(2)), self.um(found.group(3)), found.group(4))
        else:
            place = None
        self.components[name] = (master, place)

    def pin(self, text):
        words = text.split()
        name = plain(words[1])
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", text)
        net = re.search(r"\+\s+NET\s+(\S+)", text)
        self.ports[name] = direction.group(1) if direction else "INPUT"
        self.port_nets[name] = plain(net.group(1)) if net else name
        self.port_layers[name] = set(re.findall(r"\+\s+LAYER\s+(\w+)", text))

    def net(self, text, section):
        head = text.split(None, 2)
        name = plain(head[1])
        body = text.split("+", 1)
        members = CONNECTION.findall(body[0])
        listed = self.connections.setdefault(name, [])
        for instance, pin in members:
            listed.append((plain(instance), plain(pin)))
        use = re.search(r"\+\s+USE\s+(\w+)", text)
        if use:
            self.net_use[name] = use.group(1)
        if len(body) > 1:
            for layer in ROUTE_LAYER.findall(body[1]):
                self.route_layers.setdefault(layer, set()).add(name)
            if self.keep_routes:
                for via in VIA_AFTER_POINT.findall(body[1]):
                    if via not in ROUTE_WORDS:
                        self.route_vias.add(via)

    def region(self, text):
        words = text.split()
        numbers = [self.um(value) for value in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text) for value in value]
        self.regions[words[1]] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))

    def group(self, text):
        words = text.rstrip(" ;").split()
        members = []
        for word in words[2:]:
            if word == "+":
                break
            members.append(plain(word))
        self.groups[words[1]] = members

    def via(self, text):
        words = text.split()
        layers = set(re.findall(r"\+\s+LAYERS\s+(\w+)\s+(\w+)\s+(\w+)", text))
        flat = {layer for triple in layers for layer in triple}
        flat |= set(re.findall(r"\+\s+RECT\s+(\w+)", text))
        flat |= set(re.findall(r"\+\s+POLYGON\s+(\w+)", text))
        self.via_definitions[words[1]] = flat

    def box(self, name, masters):
        master, place = self.components[name]
        if place is None or master not in masters:
            return None
        x, y, orient = place
        width, height = masters[master].size
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + width, y + height)
