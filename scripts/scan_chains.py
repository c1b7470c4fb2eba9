#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_chains.py  Trace scan chains through a netlist or DEF
# ---------------------------------------------------------------------------
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from layout_files import LayoutError, read_def, read_lef

FLOP = re.compile(r"^(SDF|DFF)")
SCAN_FLOP = re.compile(r"^SDFH")
SCAN_IN = re.compile(r"^scan_in\[(\d+)\]$")


# ---------------------------------------------------------------------------
# Connectivity
# ---------------------------------------------------------------------------
# Ports appear as instance "PIN" with the port bit as pin name.
class Connectivity:
    def __init__(self, masters, lef):
        self.masters = masters
        self.lef = lef
        self.net_of = {}
        self.pins_on = defaultdict(list)

    def connect(self, instance, pin, net):
        self.net_of[(instance, pin)] = net
        self.pins_on[net].append((instance, pin))

    def direction(self, instance, pin):
        master = self.lef.get(self.masters.get(instance, ""))
        if master is None:
            return None
        bit = master.pins.get(pin)
        return bit.direction if bit else None

    def outputs(self, instance):
        master = self.lef.get(self.masters.get(instance, ""))
        if master is None:
            return []
        return [name for name, pin in master.pins.items() if pin.direction == "OUTPUT" and pin.use == "SIGNAL"]

    def is_repeater(self, instance):
        master = self.lef.get(self.masters.get(instance, ""))
        if master is None or master.is_block or FLOP.match(master.name) or master.name.startswith("ICG"):
            return False
        signals = [pin for pin in master.pins.values() if pin.use == "SIGNAL"]
        return len(signals) == 2 and {pin.direction for pin in signals} == {"INPUT", "OUTPUT"}

    def loads(self, net):
        """Pins reached from net through buffers and inverters."""
        reached, pending, seen = [], [net], set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.pins_on[current]:
                if instance == "PIN":
                    reached.append((instance, pin))
                elif self.direction(instance, pin) == "INPUT":
                    if self.is_repeater(instance):
                        pending.extend(self.net_of.get((instance, name)) for name in self.outputs(instance))
                    else:
                        reached.append((instance, pin))
        return reached


def from_def(path, lef):
    design = read_def(path)
    masters = {name: component.master for name, component in design.components.items()}
    graph = Connectivity(masters, lef)
    for net, pins in design.nets.items():
        for instance, pin in pins:
            graph.connect(instance, pin, net)
    return graph, design


# ---------------------------------------------------------------------------
# Verilog netlist
# ---------------------------------------------------------------------------
DECLARATION_WORDS = {"wire", "logic", "reg", "signed", "tri", "supply0", "supply1"}
TOKEN = re.compile(r"\\\S+|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|\S")


def read_netlist(path, top, lef):
    try:
        text = open(path).read()
    except OSError as error:
        raise LayoutError(f"cannot read netlist {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = dict(re.findall(r"\bmodule\s+(\\?\S+?)\s*[(#;](.*?)\bendmodule\b", text, re.S))
    if top not in modules:
        raise LayoutError(f"module {top} not in {path}")
    tokens = [word[1:] if word.startswith("\\") else word for word in TOKEN.findall(modules[top])]

    ranges = {}
    aliases = {}
    masters = {}
    instances = []
    statements, current = [], []
    for token in tokens:
        if token == ";":
            statements.append(current)
            current = []
        else:
            current.append(token)

    def root(bit):
        while aliases.get(bit, bit) != bit:
            bit = aliases[bit]
        return bit

    def bits(words):
        """Bits of an expression, most significant first."""
        result, index = [], 0
        while index < len(words):
            word = words[index]
            if word in ("{", "}", ","):
                index += 1
            elif "'" in word:
                size, value = word.split("'")
                base = {"b": 2, "h": 16, "o": 8, "d": 10}[value.lstrip("sS")[0].lower()]
                digits = value.lstrip("sS")[1:].replace("_", "")
                number = int(re.sub(r"[xXzZ]", "0", digits), base)
                width = int(size) if size else 32
                result += [f"const{(number >> bit) & 1}" for bit in reversed(range(width))]
                index += 1
            elif index + 1 < len(words) and words[index + 1] == "[":
                close = words.index("]", index)
                select = words[index + 2:close]
                if ":" in select:
                    high, low = int(select[0]), int(select[2])
                    step = -1 if high >= low else 1
                    result += [f"{word}[{bit}]" for bit in range(high, low + step, step)]
                else:
                    result.append(f"{word}[{select[0]}]")
                index = close + 1
            elif word in ranges:
                high, low = ranges[word]
                step = -1 if high >= low else 1
                result += [f"{word}[{bit}]" for bit in range(high, low + step, step)]
                index += 1
            else:
                result.append(word)
                index += 1
        return result

    ports = {}

    def declare(words):
        direction, span, index = None, None, 0
        while index < len(words):
            word = words[index]
            if word in ("input", "output", "inout"):
                direction, span = word, None
            elif word == "[":
                span = (int(words[index + 1]), int(words[index + 3]))
                index = words.index("]", index)
            elif re.fullmatch(r"[A-Za-z_][\w$]*", word) and word not in DECLARATION_WORDS:
                if span:
                    ranges[word] = span
                if direction:
                    ports[word] = direction
            index += 1

    declare(statements[0] if statements else [])
    for words in statements[1:]:
        if not words:
            continue
        head = words[0]
        if head in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            declare(words)
        elif head == "assign":
            equal = words.index("=")
            for left, right in zip(bits(words[1:equal]), bits(words[equal + 1:])):
                left, right = root(left), root(right)
                if left != right:
                    aliases[left] = right
        elif head not in ("endmodule",) and "(" in words:
            if words[1] == "#":
                depth, index = 0, 2
                while True:
                    depth += {"(": 1, ")": -1}.get(words[index], 0)
                    index += 1
                    if depth == 0:
                        break
                words = [head] + words[index:]
            if head in modules:
                raise LayoutError(f"{path} is hierarchical ({head} inside {top}); a flat netlist is needed")
            instances.append(words)

    graph = Connectivity(masters, lef)
    for name, direction in ports.items():
        for bit in bits([name]):
            graph.connect("PIN", bit, root(bit))
    for words in instances:
        master, name = words[0], words[1]
        masters[name] = master
        index = 3
        while index < len(words):
            if words[index] != ".":
                index += 1
                continue
            pin = words[index + 1]
            depth, close = 0, index + 2
            while True:
                depth += {"(": 1, ")": -1}.get(words[close], 0)
                if depth == 0:
                    break
                close += 1
            connected = bits(words[index + 3:close])
            pin_bits = [pin]
            cell = lef.get(master)
            if cell and pin not in cell.pins:
                indexes = sorted((int(bit[len(pin) + 1:-1]) for bit in cell.pins if bit.startswith(pin + "[")), reverse=True)
                pin_bits = [f"{pin}[{bit}]" for bit in indexes]
            for pin_bit, net in zip(pin_bits, connected):
                if not net.startswith("const"):
                    graph.connect(name, pin_bit, root(net))
            index = close + 1
    return graph


# ---------------------------------------------------------------------------
# Tracing
# ---------------------------------------------------------------------------
def trace(graph, block_lengths=None):
    """Each chain's flops in shift order, and the faults found on the way.

    Without block_lengths a hardened block counts as no flops.
    """
    chains, faults = {}, []
    inputs = sorted((int(SCAN_IN.match(pin).group(1)), pin) for instance, pin in graph.net_of
                    if instance == "PIN" and SCAN_IN.match(pin))
    for number, port in inputs:
        net = graph.net_of[("PIN", port)]
        flops, length, visited = [], 0, set()
        while True:
            steps = []
            for instance, pin in graph.loads(net):
                master = graph.masters.get(instance, "")
                if instance == "PIN" and pin.startswith("scan_out["):
                    steps.append(("port", pin, None))
                elif pin == "SI" and FLOP.match(master):
                    steps.append(("flop", instance, master))
                elif pin.startswith("scan_in[") and graph.lef.get(master) and graph.lef[master].is_block:
                    steps.append(("block", instance, pin[len("scan_in"):]))
            if len(steps) != 1:
                faults.append(f"chain {number}: {len(steps)} scan loads after {flops[-1] if flops else port}")
                break
            kind, name, extra = steps[0]
            if kind == "port":
                if name != f"scan_out[{number}]":
                    faults.append(f"chain {number}: ends at {name}")
                break
            if name in visited:
                faults.append(f"chain {number}: loops at {name}")
                break
            visited.add(name)
            if kind == "flop":
                if not SCAN_FLOP.match(extra):
                    faults.append(f"chain {number}: {name} is {extra}, not an SDFH flop")
                flops.append(name)
                length += 1
                net = graph.net_of.get((name, "QN")) or graph.net_of.get((name, "Q"))
            else:
                flops.append(f"{name}/scan_in{extra}")
                master = graph.masters[name]
                if block_lengths is not None:
                    if master not in block_lengths:
                        faults.append(f"chain {number}: no chain lengths known for block {master}")
                        break
                    length += block_lengths[master][int(extra[1:-1])]
                net = graph.net_of.get((name, f"scan_out{extra}"))
            if net is None:
                faults.append(f"chain {number}: {name} drives nothing")
                break
        chains[number] = (flops, length)
    return chains, faults


def block_chain_lengths(specs, lef):
    """Chain lengths of hardened blocks, from MASTER=NETLIST pairs."""
    lengths = {}
    for spec in specs:
        master, path = spec.split("=", 1)
        chains, faults = trace(read_netlist(path, master, lef))
        if faults:
            raise LayoutError(f"{master}: " + "; ".join(faults))
        lengths[master] = [chains[number][1] for number in sorted(chains)]
    return lengths


# ---------------------------------------------------------------------------
# Report for the shift testbench
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Scan chain lengths of a flat netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--block", nargs="*", default=[], help="MASTER=NETLIST of a hardened block")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--svh", required=True)
    arguments = parser.parse_args()

    try:
        lef = read_lef(arguments.lef)
        graph = read_netlist(arguments.netlist, arguments.top, lef)
        chains, faults = trace(graph, block_chain_lengths(arguments.block, lef))
    except LayoutError as error:
        print(f"FAIL scan chains: {error}")
        return 1

    if sorted(chains) != list(range(arguments.chains)):
        faults.append(f"{len(chains)} scan inputs found, {arguments.chains} expected")
    flops = {name for name, master in graph.masters.items() if FLOP.match(master)}
    missing = flops - {name for members, _ in chains.values() for name in members}
    if missing:
        faults.append(f"{len(missing)} flops on no chain, such as {sorted(missing)[0]}")
    for number in sorted(chains):
        print(f"chain {number:3d}  {chains[number][1]:6d} flops")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        return 1

    lengths = ", ".join(str(chains[number][1]) for number in sorted(chains))
    Path(arguments.svh).write_text(
        f"localparam int CHAINS = {arguments.chains};\n"
        f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
