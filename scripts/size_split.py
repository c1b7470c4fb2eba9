#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# size_split.py  Placed cells of one level by datasheet unit
# ---------------------------------------------------------------------------
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

# Cells as the size check counts them
KIT_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# Masters by kind and their outputs
REGISTER    = re.compile(r"^(SDF|DFF|DHL|DLL)")
CLOCK_GATE  = re.compile(r"^ICG")
TIE         = re.compile(r"^TIE")
SRAM        = re.compile(r"^fake(ram|regfile)")
KIT_OUTPUTS = {"Y", "QN", "CON", "SN", "GCLK", "H", "L"}
MACRO_OUTPUTS = {
    "fakeram_256x64":     {"rd_out"},
    "fakeram7_64x256":    {"rd_out"},
    "fakeregfile_128x64": {"rdata_out"},
    "swd_part":           {"cfg_ready", "sts_data", "cor_valid", "cor_data", "cor_last", "scan_out"},
    "link_phy":           {"rx_data", "rx_valid", "rx_tag", "status"},
}


class InputError(Exception):
    pass


# ---------------------------------------------------------------------------
# Units
# ---------------------------------------------------------------------------
ARRAY        = "Check-state array"
READ         = "Read network"
UPDATE       = "Update network"
LANES        = "Lanes"
ACCUMULATORS = "Accumulators and residual"
WINDOW       = "Window buffer"
CONTROL      = "Control"
SRAM_PORTS   = "SRAM ports"
SCAN         = "Scan"
TIMING       = "Timing repair"
HOLD         = "Hold repair"
CLOCK_TREE   = "Clock tree"
PORT_BUFFERS = "Port buffers"

# Datasheet order
UNITS = {
    "part": [ARRAY, READ, UPDATE, LANES, ACCUMULATORS, WINDOW, "Post-processor", "Commit unit", CONTROL,
             SRAM_PORTS, SCAN, TIMING, HOLD, CLOCK_TREE, PORT_BUFFERS],
    "top":  ["PHY receive, synchronizers", "Round framer", "Spine stations", "Output merger", "APB registers",
             "APB bridge", SCAN, TIMING, HOLD, CLOCK_TREE, PORT_BUFFERS],
}

# Registers and clock gates by name, first match
ENGINE = r"u_engine\.u_array\."
REGISTERS = {
    "part": [
        (ENGINE + r"g_slot\[",                                                   ARRAY),
        (ENGINE + r"s2_(row_select|own_tag|row_onehot|rotate_onehot|swap)\[",   READ),
        (ENGINE + r"(s2_prior|s2_lane_signs|s2_kept|s2_offset|s3_kept|s3_total|s3_message"
                  r"|s3_old_signs|s4_posterior|s4_signs|s4_lane_valid)\[",       LANES),
        (ENGINE + r"(s2_read_select|s2_group|s3_update_select|s3_row_select|s3_row_onehot"
                  r"|s3_rotate_onehot|s3_swap|s3_member_valid|s3_same_row)\[",   UPDATE),
        (ENGINE + r"(frame|boundary|crossing|s[23]_effect_\w+)\[",               ACCUMULATORS),
        (ENGINE + r"s[1-4]_\w+",                                                 CONTROL),
        (r"u_engine\.u_ctrl\.",                                                  CONTROL),
        (r"u_window\.",                                                          WINDOW),
        (r"u_postproc\.",                                                        "Post-processor"),
        (r"u_commit\.",                                                          "Commit unit"),
        (r"(rst_q|cfg_\w+|round_\w+|credit_return|engine_cycles|commit_cycles|max_window"
         r"|turnaround_\w+|release_seen|max_turnaround|sts_data)[\[$]",          CONTROL),
    ],
    "top": [
        (r"u_(phy_rx|link_enable_sync|\w+_reset(_\w+)?_sync)\.",                 "PHY receive, synchronizers"),
        (r"u_framer\.",                                                          "Round framer"),
        (r"u_(inbound|outbound|sideband)_\w+\.",                                 "Spine stations"),
        (r"u_merger\.",                                                          "Output merger"),
        (r"u_apb_regs\.",                                                        "APB registers"),
        (r"u_apb_bridge\.",                                                      "APB bridge"),
    ],
}

# Cells by name: synthesis gates, restructured gates and layout additions
GATE          = re.compile(r"^(_\d+_|remap\d+)$")
INFERRED_GATE = re.compile(r"^clockgate\$_\d+$")

# Buffers of the scan ports, scan_out_buffer_N included, are counted as
# port buffers like those of every other port.
ADDED = [
    (re.compile(r"^clkbuf_\w+$"),               CLOCK_TREE),
    (re.compile(r"^(input|output)\d+$"),        PORT_BUFFERS),
    (re.compile(r"^scan_out_buffer_\d+$"),      PORT_BUFFERS),
    (re.compile(r"^hold\d+$"),                  HOLD),
    (re.compile(r"^(rebuffer|load_slew)\d+$"),  TIMING),
]


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------
STATEMENT   = re.compile(r"(?:\\\S+\s|[^;\\])*;")
IDENTIFIER  = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE    = re.compile(rf"({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)", re.S)
DECLARATION = re.compile(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)", re.S)
CONNECTION  = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^(){}]*?)\s*\)\s*(?:,|$)", re.S)
NET         = re.compile(rf"({IDENTIFIER})\s*(\[\d+\])?")
CONSTANT    = re.compile(r"\d*'[bhdoBHDO][0-9a-fA-F_xzXZ]+")


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self):
        self.names, self.masters, self.pins = [], [], []
        self.ports, self.vectors = {}, {}

    def nets(self, text, where):
        text = text.strip()
        if not text:
            return []
        parts = text[1:-1].split(",") if text.startswith("{") else [text]
        found = []
        for part in (part.strip() for part in parts):
            if CONSTANT.fullmatch(part):
                found.append(None)
                continue
            match = NET.fullmatch(part)
            if not match:
                raise InputError(f"unreadable net '{part}' at {where}")
            name, index = plain(match.group(1)), match.group(2) or ""
            found.extend(self.vectors[name] if not index and name in self.vectors else [name + index])
        return found

    def declare(self, kind, high, low, names):
        for name in (plain(name.strip()) for name in names.split(",")):
            if not name:
                continue
            bits = [name]
            if high is not None:
                step = -1 if int(high) >= int(low) else 1
                bits = [f"{name}[{index}]" for index in range(int(high), int(low) + step, step)]
                self.vectors[name] = bits
            if kind != "wire":
                self.ports.update((bit, kind) for bit in bits)


def read_netlist(path):
    text = Path(path).read_text()
    netlist = Netlist()
    modules = end = 0
    for match in STATEMENT.finditer(text):
        end = match.end()
        statement = match.group(0)[:-1].strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head == "module":
            modules += 1
            continue
        declaration = DECLARATION.fullmatch(statement)
        if declaration:
            netlist.declare(*declaration.groups())
            continue
        instance = INSTANCE.fullmatch(statement)
        if not instance:
            raise InputError(f"unparsed statement in {path}: {' '.join(statement.split())[:100]}")
        master, name, body = instance.groups()
        name = plain(name)
        connections, position = [], 0
        for connection in CONNECTION.finditer(body):
            if body[position:connection.start()].strip():
                break
            connections.append((connection.group(1), netlist.nets(connection.group(2), name)))
            position = connection.end()
        if body[position:].strip():
            raise InputError(f"unparsed connections of {name} in {path}: {body[position:].strip()[:80]}")
        netlist.names.append(name)
        netlist.masters.append(master)
        netlist.pins.append(connections)

    if text[end:].strip() != "endmodule":
        raise InputError(f"{path} does not end with endmodule")
    if modules != 1:
        raise InputError(f"{path} holds {modules} modules, 1 expected")
    return netlist


# ---------------------------------------------------------------------------
# Placed cells
# ---------------------------------------------------------------------------
# Read as the size check reads them, so that both count the same cells
def read_placed(path):
    cells = {}
    inside = declared = None
    statement = ""
    total = 0
    with open(path) as stream:
        for line in stream:
            if inside is None:
                match = re.match(r"\s*COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    inside, declared = True, int(match.group(1))
                continue
            if re.match(r"\s*END\s+COMPONENTS", line):
                inside = False
                break
            statement += line
            if ";" not in line:
                continue
            words = statement.split()
            statement = ""
            if len(words) < 3 or words[0] != "-":
                raise InputError(f"unreadable component in {path}: {' '.join(words[:6])}")
            total += 1
            if KIT_CELL.search(words[2]) and not PHYSICAL.match(words[2]):
                cells[words[1].replace("\\", "")] = words[2]
    if inside is None:
        raise InputError(f"{path} has no COMPONENTS section")
    if inside:
        raise InputError(f"{path} ends inside its COMPONENTS section")
    if total != declared:
        raise InputError(f"{path} declares {declared} components, {total} read")
    return cells


# ---------------------------------------------------------------------------
# Connectivity and cones
# ---------------------------------------------------------------------------
class Design:
    def __init__(self, netlist, level):
        self.netlist = netlist
        self.units = UNITS[level]
        self.tags = self.units + ["sram", "macro", "port", "scan in", "scan out", "scan enable", "clock"]
        self.bit = {tag: 1 << index for index, tag in enumerate(self.tags)}
        self.unit_mask = (1 << len(self.units)) - 1
        self.rules = [(re.compile(pattern), unit) for pattern, unit in REGISTERS[level]]
        self.kinds, self.outputs, self.inputs = [], [], []
        self.driver, self.loads = {}, defaultdict(list)
        self.register_unit = {}

        for index, (name, master, pins) in enumerate(zip(netlist.names, netlist.masters, netlist.pins)):
            if KIT_CELL.search(master):
                kind = ("physical" if PHYSICAL.match(master) else "register" if REGISTER.match(master)
                        else "clock gate" if CLOCK_GATE.match(master) else "gate")
                outputs = KIT_OUTPUTS
            elif master in MACRO_OUTPUTS:
                kind, outputs = "macro", MACRO_OUTPUTS[master]
            else:
                raise InputError(f"{name} is a {master}, neither a kit cell nor a known macro")
            self.kinds.append(kind)
            driven, read = [], []
            for pin, nets in pins:
                for net in (net for net in nets if net is not None):
                    if pin in outputs:
                        if net in self.driver:
                            raise InputError(f"net {net} has two drivers, {name} and {self.describe(self.driver[net])}")
                        self.driver[net] = index
                        driven.append(net)
                    else:
                        self.loads[net].append((index, pin))
                        read.append(net)
            self.outputs.append(driven)
            self.inputs.append(read)
            if kind in ("register", "clock gate") and not INFERRED_GATE.match(name):
                self.register_unit[index] = self.unit_by_name(name, master)

        for net, direction in netlist.ports.items():
            if direction == "input":
                if net in self.driver:
                    raise InputError(f"input port {net} is driven by {self.describe(self.driver[net])}")
                self.driver[net] = ("port", net)
            else:
                self.loads[net].append((("port", net), None))

    def describe(self, node):
        return f"port {node[1]}" if isinstance(node, tuple) else self.netlist.names[node]

    def unit_by_name(self, name, master):
        for pattern, unit in self.rules:
            if pattern.match(name):
                return unit
        raise InputError(f"no unit for {master} {name}")

    def unit_tag(self, index):
        unit = self.register_unit.get(index)
        return self.bit[unit] if unit else 0

    def first_unit(self, mask):
        return next(unit for unit in self.units if mask & self.bit[unit])

    def is_gate(self, node):
        return not isinstance(node, tuple) and self.kinds[node] == "gate"

    # End of a cone
    def load_tag(self, load, pin):
        if isinstance(load, tuple):
            return self.bit["scan out"] if load[1].startswith("scan_out") else self.bit["port"]
        if pin in ("SE", "scan_en"):
            return self.bit["scan enable"]
        if pin in ("SI", "scan_in"):
            return self.bit["scan in"]
        if self.kinds[load] == "macro":
            return self.bit["sram"] if SRAM.match(self.netlist.masters[load]) else self.bit["macro"]
        if pin == "CLK":
            return self.bit["clock"]
        return self.unit_tag(load)

    # Start of a cone
    def source_tag(self, node):
        if isinstance(node, tuple):
            return self.bit["scan enable"] if node[1] == "scan_en" else self.bit["port"]
        if self.kinds[node] == "macro":
            return self.bit["sram"] if SRAM.match(self.netlist.masters[node]) else self.bit["macro"]
        if self.kinds[node] == "clock gate":
            return self.bit["clock"]
        return self.unit_tag(node)

    # Clock gates from synthesis go with the registers they clock
    def inferred_gate_units(self):
        for index, name in enumerate(self.netlist.names):
            if self.kinds[index] != "clock gate" or index in self.register_unit:
                continue
            found = 0
            nets, seen = list(self.outputs[index]), set()
            while nets:
                net = nets.pop()
                if net in seen:
                    continue
                seen.add(net)
                for load, pin in self.loads[net]:
                    if self.is_gate(load) or (not isinstance(load, tuple) and self.kinds[load] == "clock gate"
                                              and pin == "CLK"):
                        nets.extend(self.outputs[load])
                    elif not isinstance(load, tuple) and self.kinds[load] == "register" and pin == "CLK":
                        found |= self.unit_tag(load)
            if not found:
                raise InputError(f"clock gate {name} clocks no register of a unit")
            self.register_unit[index] = self.first_unit(found)

    # Tags reached downstream and upstream of every gate
    def cones(self):
        gates = [index for index, kind in enumerate(self.kinds) if kind == "gate"]
        pending = dict.fromkeys(gates, 0)
        for index in gates:
            for net in self.outputs[index]:
                for load, _ in self.loads[net]:
                    if self.is_gate(load):
                        pending[load] += 1
        order = [index for index in gates if not pending[index]]
        for index in order:
            for net in self.outputs[index]:
                for load, _ in self.loads[net]:
                    if self.is_gate(load):
                        pending[load] -= 1
                        if not pending[load]:
                            order.append(load)
        if len(order) != len(gates):
            looped = next(index for index in gates if pending[index])
            raise InputError(f"combinational loop through {self.netlist.names[looped]}")

        self.sources = {}
        for index in order:
            mask = 0
            for net in self.inputs[index]:
                node = self.driver.get(net)
                if node is None:
                    raise InputError(f"net {net} into {self.netlist.names[index]} has no driver")
                mask |= self.sources[node] if self.is_gate(node) else self.source_tag(node)
            self.sources[index] = mask

        self.sinks = {}
        for index in reversed(order):
            mask = 0
            for net in self.outputs[index]:
                for load, pin in self.loads[net]:
                    mask |= self.sinks[load] if self.is_gate(load) else self.load_tag(load, pin)
            self.sinks[index] = mask


# ---------------------------------------------------------------------------
# Classification
# ---------------------------------------------------------------------------
def gate_unit(design, index, level):
    bit = design.bit
    sinks, sources = design.sinks[index], design.sources[index]
    if level == "part":
        # Lane arithmetic
        if sources == bit[LANES]:
            return LANES

        # Row, round and rotation selects
        if sinks & bit[LANES] and sources and not sources & ~(bit[ARRAY] | bit[READ]):
            return READ

        # Residual and stopping test
        if sources & bit[ARRAY] and sinks & (bit[CONTROL] | bit[WINDOW]):
            return ACCUMULATORS

        # Memory pins
        if sinks == bit["sram"]:
            return SRAM_PORTS

        # The array holds registers and clock gates only, so the logic in
        # front of them is the update network's.
        if sinks & bit[ARRAY]:
            sinks = sinks & ~bit[ARRAY] | bit[UPDATE]

    # A gate that feeds several units counts with the first in table order.
    # One that reaches no register, only ports, macro or scan pins, goes
    # with the registers that drive it.
    for mask in (sinks & design.unit_mask, sources & design.unit_mask):
        if mask:
            return design.first_unit(mask)
    return None


def added_unit(design, index, unit):
    bit = design.bit
    sinks, sources = design.sinks[index], design.sources[index]

    # Scan enable tree
    if unit in (TIMING, HOLD) and sources == bit["scan enable"]:
        return SCAN

    # Shift paths. A hold buffer that also delays a functional pin stays
    # with hold repair.
    if unit == HOLD and sinks and not sinks & ~(bit["scan in"] | bit["scan out"]):
        return SCAN
    return unit


def classify(design, level):
    counts = Counter()
    design.flops, design.fed = Counter(), defaultdict(Counter)
    unknown = []
    for index, name in enumerate(design.netlist.names):
        kind = design.kinds[index]
        if kind in ("physical", "macro"):
            continue
        unit = None
        if kind in ("register", "clock gate"):
            unit = design.register_unit[index]
            if kind == "register":
                design.flops[unit] += 1
        elif any(pattern.match(name) for pattern, _ in ADDED):
            unit = added_unit(design, index, next(unit for pattern, unit in ADDED if pattern.match(name)))
            if unit in (TIMING, HOLD):
                fed = design.sinks[index] & design.unit_mask
                design.fed[unit][design.first_unit(fed) if fed else "no register"] += 1
        elif GATE.match(name) or TIE.match(design.netlist.masters[index]):
            unit = gate_unit(design, index, level)
        if unit is None:
            unknown.append(f"{design.netlist.masters[index]} {name}")
        else:
            counts[unit] += 1
    if unknown:
        raise InputError(f"no unit for {listing(unknown)}")
    return counts


def listing(names, shown=3):
    more = f" and {len(names) - shown:,} more" if len(names) > shown else ""
    return ", ".join(names[:shown]) + more


def compare(design, placed, path):
    counted = {name: design.netlist.masters[index] for index, name in enumerate(design.netlist.names)
               if design.kinds[index] not in ("physical", "macro")}
    missing = sorted(set(placed) - set(counted))
    extra = sorted(set(counted) - set(placed))
    changed = sorted(name for name in set(placed) & set(counted) if placed[name] != counted[name])
    for names, text in ((missing, f"placed in {path} but not in the netlist"),
                        (extra, f"in the netlist but not placed in {path}"),
                        (changed, f"of another master in the netlist than in {path}")):
        if names:
            raise InputError(f"{listing(names)} {'are' if len(names) > 1 else 'is'} {text}")


# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------
def table(units, counts):
    width = max(len(unit) for level in UNITS.values() for unit in level)
    rule = f"{'=' * width}  {'=' * 8}"
    rows = [rule, f"{'Unit':{width}s}  Measured", rule]
    rows += [f"{unit:{width}s}  {counts[unit]:,}" for unit in units]
    rows += [f"{'Total':{width}s}  {sum(counts.values()):,}", rule]
    return "\n".join(rows) + "\n"


# Flip-flops of each unit, and repair buffers by the first unit they feed
def details(design, units, counts):
    added = sum(counts[unit] for unit in (SCAN, TIMING, HOLD, CLOCK_TREE, PORT_BUFFERS))
    lines = [f"\nLayout cells: {added:,} of {sum(counts.values()):,}", "Flip-flops:"]
    lines += [f"    {unit:28s} {design.flops[unit]:7,}" for unit in units if design.flops[unit]]
    for kind in (TIMING, HOLD):
        lines.append(f"{kind} by the unit fed:")
        lines += [f"    {unit:28s} {count:7,}" for unit, count in design.fed[kind].most_common()]
    return "\n".join(lines) + "\n"


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Placed cells of one level by datasheet unit")
    parser.add_argument("--level", required=True, choices=sorted(UNITS))
    parser.add_argument("--netlist", required=True, help="final netlist of the level")
    parser.add_argument("--def", required=True, dest="layout", metavar="DEF", help="final DEF of the level")
    parser.add_argument("--out", help="file for the table, else standard output")
    arguments = parser.parse_args()

    try:
        placed = read_placed(arguments.layout)
        design = Design(read_netlist(arguments.netlist), arguments.level)
        compare(design, placed, arguments.layout)
        design.inferred_gate_units()
        design.cones()
        counts = classify(design, arguments.level)
        if sum(counts.values()) != len(placed):
            raise InputError(f"units hold {sum(counts.values()):,} cells, {arguments.layout} places {len(placed):,}")
    except (InputError, OSError) as error:
        print(f"size split: {error}", file=sys.stderr)
        return 1

    text = table(UNITS[arguments.level], counts)
    if arguments.out:
        Path(arguments.out).write_text(text)
    else:
        sys.stdout.write(text)
    sys.stdout.write(details(design, UNITS[arguments.level], counts))
    return 0


if __name__ == "__main__":
    sys.exit(main())
