# ---------------------------------------------------------------------------
# layout_files.py  Small LEF and DEF readers for the checks
# ---------------------------------------------------------------------------
import re
from dataclasses import dataclass, field


class LayoutError(Exception):
    pass


# ---------------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------------
@dataclass
class Pin:
    direction: str = "INPUT"
    use: str = "SIGNAL"
    shapes: list = field(default_factory=list)


@dataclass
class Master:
    name: str
    kind: str = "CORE"
    width: float = 0.0
    height: float = 0.0
    pins: dict = field(default_factory=dict)
    obstructions: list = field(default_factory=list)

    @property
    def is_block(self):
        return self.kind.startswith("BLOCK")


def read_lef(paths):
    masters = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise LayoutError(f"cannot read LEF {path}: {error}")
        master = pin = shapes = None
        layer = None
        for line in text.splitlines():
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key == "MACRO":
                master = Master(words[1])
                masters[master.name] = master
            elif master is None:
                continue
            elif key == "CLASS" and pin is None and shapes is None:
                master.kind = " ".join(words[1:]).rstrip(" ;")
            elif key == "SIZE":
                master.width, master.height = float(words[1]), float(words[3])
            elif key == "PIN":
                pin = Pin()
                master.pins[words[1]] = pin
                shapes = pin.shapes
            elif key == "OBS":
                shapes = master.obstructions
            elif key == "DIRECTION" and pin is not None:
                pin.direction = words[1]
            elif key == "USE" and pin is not None:
                pin.use = words[1]
            elif key == "LAYER" and shapes is not None:
                layer = words[1]
            elif key == "RECT" and shapes is not None:
                numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
                x0, y0, x1, y1 = numbers[-4:]
                shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif key == "END" and len(words) > 1:
                if pin is not None and words[1] in master.pins:
                    pin = shapes = None
                elif words[1] == master.name:
                    master = pin = shapes = None
            elif key == "END" and shapes is master.obstructions:
                shapes = None
    if not masters:
        raise LayoutError("no LEF macro read")
    return masters


# ---------------------------------------------------------------------------
# Orientation
# ---------------------------------------------------------------------------
# Placed location is the lower left corner of the turned outline.
def place_point(x, y, width, height, orient):
    return {
        "N": (x, y), "S": (width - x, height - y),
        "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x),
        "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


def place_rect(rect, width, height, orient, origin):
    x0, y0 = place_point(rect[0], rect[1], width, height, orient)
    x1, y1 = place_point(rect[2], rect[3], width, height, orient)
    return (origin[0] + min(x0, x1), origin[1] + min(y0, y1),
            origin[0] + max(x0, x1), origin[1] + max(y0, y1))


# Pin shapes of a DEF pin are relative to its placed point, not a corner.
def turn_offset(x, y, orient):
    return {
        "N": (x, y), "S": (-x, -y), "FN": (-x, y), "FS": (x, -y),
        "W": (-y, x), "E": (y, -x), "FW": (y, x), "FE": (-y, -x),
    }[orient]


# ---------------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------------
@dataclass
class Component:
    name: str
    master: str
    status: str
    x: float
    y: float
    orient: str


@dataclass
class Port:
    name: str
    net: str
    direction: str
    use: str
    layer: str = None
    rect: tuple = None


@dataclass
class Design:
    name: str = ""
    dbu: float = 1000.0
    die: tuple = None
    rows: list = field(default_factory=list)
    components: dict = field(default_factory=dict)
    ports: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)
    net_layers: dict = field(default_factory=dict)
    special_layers: dict = field(default_factory=dict)
    blockages: list = field(default_factory=list)


def section(text, name, required=True):
    match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
    if not match:
        if required:
            raise LayoutError(f"DEF has no {name} section")
        return []
    statements = [part.strip() for part in match.group(2).split(";")]
    statements = [part[1:].split() for part in statements if part.startswith("-")]
    if len(statements) != int(match.group(1)):
        raise LayoutError(f"DEF {name} declares {match.group(1)} entries, {len(statements)} read")
    return statements


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise LayoutError(f"cannot read DEF {path}: {error}")
    design = Design()

    match = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    design.name = match.group(1) if match else ""
    match = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not match:
        raise LayoutError("DEF has no UNITS")
    dbu = design.dbu = float(match.group(1))
    match = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not match:
        raise LayoutError("DEF has no rectangular DIEAREA")
    design.die = tuple(int(value) / dbu for value in match.groups())

    # Rows
    for match in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"(?:\s+STEP\s+(\d+)\s+(\d+))?", text, re.M):
        site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
        design.rows.append((site, int(x) / dbu, int(y) / dbu, int(count_x), int(count_y),
                            int(step_x or 0) / dbu, int(step_y or 0) / dbu))

    # Components
    for words in section(text, "COMPONENTS"):
        name, master = words[0], words[1]
        status, x, y, orient = "UNPLACED", 0.0, 0.0, "N"
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                status = word
                x, y, orient = int(words[index + 2]) / dbu, int(words[index + 3]) / dbu, words[index + 5]
        design.components[name] = Component(name, master, status, x, y, orient)

    # Pins
    for words in section(text, "PINS"):
        port = Port(words[0], "", "INPUT", "SIGNAL")
        rect = place = None
        orient = "N"
        for index, word in enumerate(words):
            following = words[index + 1] if index + 1 < len(words) else ""
            if word == "NET":
                port.net = following
            elif word == "DIRECTION":
                port.direction = following
            elif word == "USE":
                port.use = following
            elif word == "LAYER" and port.layer is None:
                port.layer = following
                numbers = [int(value) / dbu for value in words[index + 2:index + 12] if re.fullmatch(r"-?\d+", value)]
                rect = numbers[:4]
            elif word in ("PLACED", "FIXED", "COVER") and place is None:
                place = (int(words[index + 2]) / dbu, int(words[index + 3]) / dbu)
                orient = words[index + 5]
        if rect and place:
            x0, y0 = turn_offset(rect[0], rect[1], orient)
            x1, y1 = turn_offset(rect[2], rect[3], orient)
            port.rect = (place[0] + min(x0, x1), place[1] + min(y0, y1),
                         place[0] + max(x0, x1), place[1] + max(y0, y1))
        design.ports[port.name] = port

    # Nets: connections and the layers their wires use
    for words in section(text, "NETS"):
        name = words[0]
        pins = []
        index = 1
        while index + 3 < len(words) and words[index] == "(":
            pins.append((words[index + 1], words[index + 2]))
            index += 4 if words[index + 3] == ")" else 5
        design.nets[name] = pins
        design.net_layers[name] = {words[i + 1] for i, word in enumerate(words[:-1])
                                   if word in ("ROUTED", "FIXED", "NEW", "COVER")}

    # Supply wiring
    for words in section(text, "SPECIALNETS", required=False):
        design.special_layers[words[0]] = {words[i + 1] for i, word in enumerate(words[:-1])
                                           if word in ("ROUTED", "FIXED", "NEW", "COVER", "SHIELD")}

    # Blockages
    for words in section(text, "BLOCKAGES", required=False):
        kind, layer = words[0], words[1] if words[0] == "LAYER" else None
        for index, word in enumerate(words):
            if word == "RECT":
                x0, y0, x1, y1 = (int(words[index + offset]) / dbu for offset in (2, 3, 6, 7))
                design.blockages.append((kind, layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
    return design


# ---------------------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------------------
def outline(component, masters):
    master = masters[component.master]
    if component.orient in ("N", "S", "FN", "FS"):
        width, height = master.width, master.height
    else:
        width, height = master.height, master.width
    return (component.x, component.y, component.x + width, component.y + height)


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]
