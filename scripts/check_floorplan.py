#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_floorplan.py  Placed design against floorplan and scan rules
# ---------------------------------------------------------------------------
import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).parent))
from layout_files import LayoutError, outline, overlap, place_rect, read_lef
from scan_chains import FLOP, from_def, trace

# The outline is rounded up to whole rows and sites, which can leave the
# start a little under 52%.
UTILIZATION_START = 52.0
UTILIZATION_ROUNDING = 1.0
CHANNEL_MAX = 12.0
PHY_HALO = 8.0
PIN_EDGE_CLEAR = 14.0
CORRIDOR_MARGIN = 0.2
# The die is about 1.2 : 1 (requirements, floorplan), accepted from 1.18 to
# 1.22 : 1.
ASPECT_RANGE = (1.18, 1.22)
PART_CHAINS = 8
TOP_CHAINS = 36
TOLERANCE = 0.002
MIRRORED = {"N", "S", "FN", "FS"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
# Cells that may stand in front of a macro's pins: repeaters, hold delay
# cells and the ties of constant macro inputs
PIN_SIDE = re.compile(r"^(BUF|HB|INV|CKINV|TIE)")

# Partition pin groups along the spine edge, west to east
PART_PIN_ORDER = [
    ("syndromes", r"syn_"),
    ("scan", r"scan_"),
    ("clock and reset", r"(core_clk|rst_n)$"),
    ("configuration", r"cfg_"),
    ("status", r"sts_"),
    ("corrections", r"cor_"),
]
PART_PIN_LAYERS = {"M3", "M5"}

# Top chains 0 to 31 pass the partitions in this order, eight each
PART_CHAIN_ORDER = ["u_part_x0", "u_part_x1", "u_part_z0", "u_part_z1"]

failures = []


def rule(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {name:28s} {detail}")
    if not passed:
        failures.append(name)


def setting(text, name, required=True):
    match = re.search(rf"^\s*set\s+(?:::env\()?{name}\)?[ \t]+", text, re.M)
    if not match:
        if required:
            raise LayoutError(f"settings have no {name}")
        return None
    rest = text[match.end():]
    if not rest.startswith("{"):
        return rest.splitlines()[0].strip().strip('"')
    depth = 0
    for index, character in enumerate(rest):
        depth += {"{": 1, "}": -1}.get(character, 0)
        if depth == 0:
            return rest[1:index].strip()
    raise LayoutError(f"settings value of {name} has no closing brace")


def level(layer):
    match = re.fullmatch(r"M(\d+)", layer or "")
    return int(match.group(1)) if match else 99


def some(names, count=3):
    names = sorted(names)
    return ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


# ---------------------------------------------------------------------------
# Shared rules
# ---------------------------------------------------------------------------
def check_orientation(design, masters):
    rotated = [name for name, part in design.components.items()
               if masters[part.master].is_block and part.orient not in MIRRORED]
    rule("macro orientation", not rotated, f"rotated: {some(rotated)}" if rotated else "mirrored only")


def check_layers(design, settings, limits, top):
    top_layer = limits["routing"]["top_layer"]
    supply_layer = limits["routing"]["top_supply_layer"]
    signal_top = setting(settings, "signal_layers").split("-")[-1]
    rule("signal layer setting", signal_top == top_layer, f"signal_layers ends at {signal_top}, limit {top_layer}")
    pin_layer = setting(settings, "pdn_pin_layer", required=not top)
    if pin_layer is not None:
        rule("supply pin setting", pin_layer == supply_layer, f"pdn_pin_layer {pin_layer}, limit {supply_layer}")

    high = {name for name, layers in design.net_layers.items() if any(level(layer) > level(top_layer) for layer in layers)}
    high |= {name for name, port in design.ports.items() if port.use in ("SIGNAL", "CLOCK") and level(port.layer) > level(top_layer)}
    rule("signal routing layers", not high, f"above {top_layer}: {some(high)}" if high else f"up to {top_layer}")

    grid = {name for name, layers in design.special_layers.items() if any(level(layer) > level(supply_layer) for layer in layers)}
    rule("supply grid layers", not grid, f"above {supply_layer}: {some(grid)}" if grid else f"up to {supply_layer}")
    supply = {name: port.layer for name, port in design.ports.items() if port.use in ("POWER", "GROUND")}
    wrong = [name for name, layer in supply.items() if layer != supply_layer]
    rule("supply pin layer", bool(supply) and not wrong,
         "no supply pins" if not supply else f"{some(wrong)} off {supply_layer}" if wrong else f"all on {supply_layer}")


def check_die(design, limits, top):
    die = design.die
    width, height = die[2] - die[0], die[3] - die[1]
    goals = [goal for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2"]
    if len(goals) != 1 or "max" not in goals[0]:
        rule("die area", False, f"limits hold {len(goals)} die_area_um2 goals with a max, 1 expected")
    else:
        rule("die area", width * height <= goals[0]["max"],
             f"{width:.3f} x {height:.3f} um = {width * height:,.0f} um2, at most {goals[0]['max']:,}")
    if top:
        aspect = width / height
        rule("die aspect", ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1],
             f"{aspect:.3f} : 1, accepted {ASPECT_RANGE[0]:g} to {ASPECT_RANGE[1]:g} : 1")


def check_chains(design, graph, settings, top):
    if top:
        sets = re.findall(r"\{\s*\S+\s+(\d+)\s+(\d+)\s*\}", setting(settings, "scan_chain_sets"))
        expected = len(PART_CHAIN_ORDER) * PART_CHAINS + sum(int(count) for _, count in sets)
        wanted = TOP_CHAINS
    else:
        expected = int(setting(settings, "scan_chains"))
        wanted = PART_CHAINS
    chains, faults = trace(graph, None)
    rule("scan chain count", len(chains) == expected == wanted, f"{len(chains)} traced, {expected} set, {wanted} planned")
    rule("scan chain paths", not faults, "; ".join(faults[:4]) if faults else "every scan_in[i] reaches scan_out[i] over SDFH flops")

    members = {name for flops, _ in chains.values() for name in flops}
    loose = [name for name, part in design.components.items() if FLOP.match(part.master) and name not in members]
    rule("full scan", not loose, f"{len(loose)} flops on no chain: {some(loose)}" if loose else "every flop on a chain")

    # First stages are named by the settings, and also found by structure: a
    # flop under a path part holding "sync" whose output reaches the D pin of
    # another flop under the same part.
    patterns = (setting(settings, "scan_first_stages", required=top) or "").split()
    ends = []
    for number, (flops, _) in chains.items():
        last = flops[-1] if flops else ""
        plain = last.replace("\\", "")
        if any(fnmatch.fnmatchcase(plain, pattern) for pattern in patterns):
            ends.append(f"chain {number} ends on {plain}")
            continue
        groups = list(re.finditer(r"[^./]*sync[^./]*", plain, re.I))
        if not groups:
            continue
        prefix = plain[:groups[-1].end()]
        net = graph.net_of.get((last, "QN"))
        for instance, pin in graph.loads(net):
            other = instance.replace("\\", "")
            if pin == "D" and other != plain and other.startswith(prefix) and other[len(prefix):][:1] in (".", "/"):
                ends.append(f"chain {number} ends on {plain}")
                break
    rule("chain ends", not ends, "; ".join(ends) if ends else "no chain ends on a synchronizer's first stage")

    if top:
        wrong = []
        for number in range(len(PART_CHAIN_ORDER) * PART_CHAINS):
            flops = chains.get(number, ([], 0))[0]
            entry = f"{PART_CHAIN_ORDER[number // PART_CHAINS]}/scan_in[{number % PART_CHAINS}]"
            if entry not in flops:
                wrong.append(f"chain {number} misses {entry}")
        rule("partition chains", not wrong, "; ".join(wrong[:4]) if wrong else "chains 0 to 31 pass their partitions")


# ---------------------------------------------------------------------------
# Partition
# ---------------------------------------------------------------------------
def pin_edge(component, master):
    """Outline side that holds every signal pin of a macro, after placement."""
    box = outline(component, {master.name: master})
    sides = set()
    for pin in master.pins.values():
        if pin.use not in ("SIGNAL", "CLOCK"):
            continue
        for layer, *rect in pin.shapes:
            placed = place_rect(rect, master.width, master.height, component.orient, box[:2])
            near = [abs(placed[0] - box[0]), abs(placed[1] - box[1]), abs(box[2] - placed[2]), abs(box[3] - placed[3])]
            sides.add(["west", "south", "east", "north"][near.index(min(near))])
    return sides, box


def check_partition(design, masters, settings):
    die = design.die
    width, height = die[2] - die[0], die[3] - die[1]

    # Outline against the settings
    rows, sites = int(setting(settings, "core_rows")), int(setting(settings, "core_sites"))
    heights = sorted({row[2] for row in design.rows})
    if len(heights) > 1:
        wanted = (sites * design.rows[0][5], rows * min(b - a for a, b in zip(heights, heights[1:])))
        rule("outline", abs(wanted[0] - width) < TOLERANCE and abs(wanted[1] - height) < TOLERANCE,
             f"{width:.3f} x {height:.3f} um, settings give {wanted[0]:.3f} x {wanted[1]:.3f}")
    else:
        rule("outline", False, "DEF has no rows")

    # Utilization of cells and macros over the core, which is the die
    area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in
               (outline(part, masters) for part in design.components.values() if not PHYSICAL.match(part.master)))
    utilization = 100 * area / (width * height)
    density = 100 * float(setting(settings, "place_density"))
    rule("utilization", UTILIZATION_START - UTILIZATION_ROUNDING <= utilization <= density,
         f"{utilization:.1f}% of the core, from {UTILIZATION_START:.0f}% up to the placement density {density:.0f}%")

    # Signal pins on the spine edge, in group order
    signals = {name: port for name, port in design.ports.items() if port.use in ("SIGNAL", "CLOCK")}
    off_edge = [name for name, port in signals.items() if not port.rect or abs(port.rect[1] - die[1]) > TOLERANCE]
    rule("pin edge", not off_edge, f"off the south edge: {some(off_edge)}" if off_edge else f"{len(signals)} pins on the south edge")
    layers = [name for name, port in signals.items() if port.layer not in PART_PIN_LAYERS]
    rule("pin layers", not layers, f"off M3 and M5: {some(layers)}" if layers else "M3 and M5")

    spans, unknown = [], set(signals)
    for group, pattern in PART_PIN_ORDER:
        xs = [port.rect[0] for name, port in signals.items() if re.match(pattern, name) and port.rect]
        unknown -= {name for name in signals if re.match(pattern, name)}
        spans.append((group, min(xs, default=None), max(xs, default=None)))
    empty = [group for group, low, _ in spans if low is None]
    present = [span for span in spans if span[1] is not None]
    crossed = [f"{first[0]} reaches past {second[0]}" for first, second in zip(present, present[1:]) if first[2] >= second[1]]
    rule("pin order", not empty and not crossed and not unknown,
         "; ".join(crossed + [f"no {group} pins" for group in empty] + ([f"ungrouped {some(unknown)}"] if unknown else []))
         or "west to east as planned")
    middle = (die[0] + die[2]) / 2
    clock = [name for name in ("core_clk", "rst_n") if name not in signals or abs(signals[name].rect[0] - middle) > 0.05 * width]
    rule("clock pin", not clock, f"not within 5% of the centre: {some(clock)}" if clock else "core_clk and rst_n at the centre")

    # Macros flush with the core edge
    macros = {name: part for name, part in design.components.items() if masters[part.master].is_block}
    loose = [name for name, part in macros.items()
             if min(abs(a - b) for a, b in zip(outline(part, masters), die)) > TOLERANCE]
    rule("macros flush", bool(macros) and not loose, f"off the core edge: {some(loose)}" if loose else f"{len(macros)} macros on the core edge")

    # Room in front of each pin edge
    blocked = []
    for name, part in macros.items():
        sides, box = pin_edge(part, masters[part.master])
        if len(sides) != 1:
            blocked.append(f"{name} has pins on {some(sides)}")
            continue
        side = sides.pop()
        zone = {"west": (box[0] - PIN_EDGE_CLEAR, box[1], box[0], box[3]),
                "east": (box[2], box[1], box[2] + PIN_EDGE_CLEAR, box[3]),
                "south": (box[0], box[1] - PIN_EDGE_CLEAR, box[2], box[1]),
                "north": (box[0], box[3], box[2], box[3] + PIN_EDGE_CLEAR)}[side]
        if zone[0] < die[0] - TOLERANCE or zone[1] < die[1] - TOLERANCE or zone[2] > die[2] + TOLERANCE or zone[3] > die[3] + TOLERANCE:
            blocked.append(f"{name} faces the core edge")
        for other, other_part in macros.items():
            if other != name and overlap(zone, outline(other_part, masters)):
                blocked.append(f"{other} in front of {name}")
        logic = [other for other, cell in design.components.items()
                 if other not in macros and not PHYSICAL.match(cell.master) and not PIN_SIDE.match(cell.master)
                 and cell.status != "UNPLACED" and overlap(zone, outline(cell, masters))]
        if logic:
            blocked.append(f"{len(logic)} logic cells in front of {name}")
    rule("pin edge clearance", not blocked, "; ".join(blocked[:4]) if blocked else f"{PIN_EDGE_CLEAR:g} um clear of macros and logic")


# ---------------------------------------------------------------------------
# Top
# ---------------------------------------------------------------------------
def check_top(design, masters):
    die = design.die
    parts = {name: outline(part, masters) for name, part in design.components.items() if part.master == "swd_part"}
    phys = [(name, part) for name, part in design.components.items() if part.master == "link_phy"]
    if len(parts) != 4 or len(phys) != 1:
        rule("top instances", False, f"{len(parts)} partitions and {len(phys)} PHY placed, 4 and 1 expected")
        return
    phy_name, phy_part = phys[0]
    phy = outline(phy_part, masters)

    # Channels and spine
    rows = sorted(parts.values(), key=lambda box: box[1])
    south, north = sorted(rows[:2]), sorted(rows[2:])
    gaps = [north[1][0] - north[0][2], south[1][0] - south[0][2]]
    rule("channel width", all(0 < gap <= CHANNEL_MAX + TOLERANCE for gap in gaps),
         f"north {gaps[0]:.2f} um, south {gaps[1]:.2f} um, at most {CHANNEL_MAX:g}")
    spine = (max(box[3] for box in south), min(box[1] for box in north))
    spine_middle = sum(spine) / 2
    phy_middle = (phy[1] + phy[3]) / 2
    rule("PHY on the spine", abs(phy_middle - spine_middle) <= 1.0,
         f"PHY centre at y {phy_middle:.2f}, spine centre {spine_middle:.2f} um")

    # PHY keep-out
    halo = (phy[0] - PHY_HALO, phy[1] - PHY_HALO, phy[2] + PHY_HALO, phy[3] + PHY_HALO)
    inside = [name for name, part in design.components.items()
              if name != phy_name and part.status != "UNPLACED" and overlap(halo, outline(part, masters))]
    rule("PHY halo cells", not inside, f"{len(inside)} inside: {some(inside)}" if inside else f"no cells within {PHY_HALO:g} um")

    # A pin's corridor may reach three M6 tracks past the pin, since the
    # blockages beside it count as wide metal.
    master = masters["link_phy"]
    corridors = []
    for pin in master.pins.values():
        if pin.use in ("SIGNAL", "CLOCK"):
            for layer, *rect in pin.shapes:
                placed = place_rect(rect, master.width, master.height, phy_part.orient, phy[:2])
                corridors.append((layer, (placed[0] - PHY_HALO, placed[1] - CORRIDOR_MARGIN,
                                          placed[2] + PHY_HALO, placed[3] + CORRIDOR_MARGIN)))
    # The halo ring is sampled on a 0.1 um grid, layer by layer.
    step = 0.1
    columns = int(round((halo[2] - halo[0]) / step))
    lines = int(round((halo[3] - halo[1]) / step))

    def mark(grid, rect):
        x0 = max(0, int(numpy.ceil((rect[0] - halo[0]) / step - 0.5)))
        x1 = min(columns, int(numpy.floor((rect[2] - halo[0]) / step - 0.5)) + 1)
        y0 = max(0, int(numpy.ceil((rect[1] - halo[1]) / step - 0.5)))
        y1 = min(lines, int(numpy.floor((rect[3] - halo[1]) / step - 0.5)) + 1)
        if x0 < x1 and y0 < y1:
            grid[x0:x1, y0:y1] = True

    open_layers = []
    for number in range(1, 8):
        layer = f"M{number}"
        grid = numpy.zeros((columns, lines), dtype=bool)
        mark(grid, phy)
        for rect in [rect for kind, name, rect in design.blockages if kind == "LAYER" and name == layer]:
            mark(grid, rect)
        for rect in [rect for name, rect in corridors if name == layer]:
            mark(grid, rect)
        holes = int((~grid).sum())
        if holes:
            open_layers.append(f"{layer} ({holes * step * step:.1f} um2)")
    rule("PHY halo routing", not open_layers, f"unblocked: {some(open_layers, 7)}" if open_layers else "M1 to M7 blocked but for pin access")

    # Pins by interface
    def edge(port):
        box = port.rect
        if box is None:
            return None
        near = [abs(box[0] - die[0]), abs(box[1] - die[1]), abs(die[2] - box[2]), abs(die[3] - box[3])]
        return ["west", "south", "east", "north"][near.index(min(near))]

    column = min(box[0] for box in parts.values())
    faults = []
    for name, port in design.ports.items():
        if port.use not in ("SIGNAL", "CLOCK"):
            continue
        side, box = edge(port), port.rect
        if box is None:
            faults.append(f"{name} unplaced")
        elif name.startswith("apb_") and (side != "north" or box[2] > column):
            faults.append(f"{name} not north above the PHY")
        elif name.startswith("scan_") and (side != "south" or box[2] > column):
            faults.append(f"{name} not south below the PHY")
        elif name.startswith("east_") and (side != "east" or not spine[0] <= box[1] <= box[3] <= spine[1]):
            faults.append(f"{name} not east on the spine")
        elif name in ("core_clk", "core_rst_n") and (side != "north" or box[0] < north[0][2] or box[2] > north[1][0]):
            faults.append(f"{name} not north at the channel mouth")
    east = [port.rect for name, port in design.ports.items() if name.startswith("east_") and port.rect]
    if east:
        middle = (min(box[1] for box in east) + max(box[3] for box in east)) / 2
        if abs(middle - spine_middle) > 2.0:
            faults.append(f"east pins centred at y {middle:.2f}, spine at {spine_middle:.2f}")
    rule("pin sides", not faults, "; ".join(faults[:4]) + (f" and {len(faults) - 4} more" if len(faults) > 4 else "")
         if faults else "APB and clock north, east pins on the spine, scan south")

    sides, _ = pin_edge(phy_part, master)
    rule("PHY pin edge", sides == {"east"}, f"PHY pins face {some(sides)}")


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan rules of a placed design")
    parser.add_argument("--level", choices=["part", "top"], required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    try:
        settings = Path(arguments.settings).read_text()
        with open(arguments.limits, "rb") as stream:
            limits = tomllib.load(stream)
        masters = read_lef(arguments.lef)
        graph, design = from_def(arguments.def_file, masters)
        unknown = {part.master for part in design.components.values()} - masters.keys()
        if unknown:
            raise LayoutError(f"no LEF for {some(unknown)}")
        print(f"{arguments.def_file}: {len(design.components)} components, {len(design.ports)} pins")
        check_orientation(design, masters)
        check_die(design, limits, arguments.level == "top")
        if arguments.level == "part":
            check_partition(design, masters, settings)
        else:
            check_top(design, masters)
        check_chains(design, graph, settings, arguments.level == "top")
        check_layers(design, settings, limits, arguments.level == "top")
    except (LayoutError, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        rule("inputs", False, str(error))

    print(f"floorplan check: {'FAIL' if failures else 'PASS'} ({len(failures)} rules failed)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
