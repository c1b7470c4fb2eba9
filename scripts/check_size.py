#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_size.py  Placed cells of each level against the size plan
# ---------------------------------------------------------------------------
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

# Cells as the flow's stage report counts them
KIT_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PLACED = {"PLACED", "FIXED", "COVER"}

SECTION = "10 Size"
PLAN_ROWS = {"part": "Partition", "top": "Top's own logic", "block": "Block"}
UNIT_TABLES = {"part": "Partition", "top": "Top level"}
PARTITIONS = 4

failures = []


class InputError(Exception):
    pass


def rule(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {name:20s} {detail}")
    if not passed:
        failures.append(name)


def number(text):
    if not re.fullmatch(r"\d{1,3}(,\d{3})*", text):
        raise InputError(f"not a cell count: '{text}'")
    return int(text.replace(",", ""))


# ---------------------------------------------------------------------------
# Plan from the datasheet
# ---------------------------------------------------------------------------
def section_lines(path):
    lines = Path(path).read_text().splitlines()
    for index, line in enumerate(lines[:-1]):
        if line.strip() == SECTION and re.fullmatch(r"=+", lines[index + 1].strip()):
            start = index + 2
            break
    else:
        raise InputError(f"{path} has no section '{SECTION}'")
    end = len(lines)
    for index in range(start, len(lines) - 1):
        if re.match(r"\d+ \S", lines[index]) and re.fullmatch(r"=+", lines[index + 1].strip()):
            end = index
            break
    return lines[start:end]


def simple_tables(lines):
    border = re.compile(r"^=+( +=+)+\s*$")
    edges = [index for index, line in enumerate(lines) if border.match(line)]
    if len(edges) % 3:
        raise InputError(f"section '{SECTION}' has an unclosed table")
    tables = []
    for first, second, third in zip(edges[::3], edges[1::3], edges[2::3]):
        spans = [match.span() for match in re.finditer(r"=+", lines[first])]

        def cells(line):
            gaps = "".join(line[end:start] for (_, end), (start, _) in zip(spans, spans[1:]))
            if gaps.strip():
                raise InputError(f"unparsed table line: '{line.strip()}'")
            starts = [span[0] for span in spans] + [None]
            return [line[starts[column]:starts[column + 1]].strip() for column in range(len(spans))]

        titles = [lines[index] for index in range(first - 1) if re.fullmatch(r"-{3,}", lines[index + 1].strip())]
        header = cells(lines[first + 1])
        rows = []
        for line in lines[second + 1:third]:
            if not line.strip():
                continue
            values = cells(line)
            # A row whose first column is blank continues the row above.
            if rows and not values[0]:
                rows[-1] = [f"{old} {new}".strip() for old, new in zip(rows[-1], values)]
            else:
                rows.append(values)
        tables.append((titles[-1].strip() if titles else "", header, rows))
    return tables


def read_plan(path):
    tables = simple_tables(section_lines(path))
    levels = [table for table in tables if table[1][0] == "Level"]
    if len(levels) != 1:
        raise InputError(f"section '{SECTION}' holds {len(levels)} tables headed 'Level', 1 expected")
    _, header, rows = levels[0]
    for column in ("Plan", "Tolerance"):
        if column not in header:
            raise InputError(f"the level table has no '{column}' column")
    by_level = {row[0]: row for row in rows}
    plan, tolerance = {}, {}
    for level, title in PLAN_ROWS.items():
        if title not in by_level:
            raise InputError(f"the level table has no row '{title}'")
        row = by_level[title]
        plan[level] = number(row[header.index("Plan")])
        share = re.fullmatch(r"(\d+(?:\.\d+)?)\s*%", row[header.index("Tolerance")])
        if not share:
            raise InputError(f"tolerance of '{title}' is not a percentage: '{row[header.index('Tolerance')]}'")
        tolerance[level] = float(share.group(1)) / 100

    # Units of each level, which must add up to its plan
    units = {}
    for level, subsection in UNIT_TABLES.items():
        found = [table for table in tables if table[0].endswith(subsection) and table[1][0] == "Unit"]
        if len(found) != 1 or "Plan" not in found[0][1]:
            raise InputError(f"section '{SECTION}' holds {len(found)} unit tables with a plan under '{subsection}', 1 expected")
        column = found[0][1].index("Plan")
        units[level] = sum(number(row[column]) for row in found[0][2])
    return plan, tolerance, units


# ---------------------------------------------------------------------------
# Placed design
# ---------------------------------------------------------------------------
def unit_of(name):
    name = name.replace("\\", "")
    if "." in name:
        path = []
        for part in name.split(".")[:-1]:
            if not part.startswith("u_") or len(path) == 2:
                break
            path.append(part)
        return tuple(path) or (name.split(".")[0],)
    if re.fullmatch(r"_\d+_", name):
        return ("unnamed gates",)
    if "$" in name or "[" in name:
        return ("level registers and gates",)
    match = re.match(r"[A-Za-z]+(?:_[A-Za-z]+)?", name)
    return (match.group(0) if match else name,)


# A unit with cells of its own takes in its sub-units, and a wrapper
# without any is shown by its sub-units.
def by_unit(counts):
    owners = {key[0] for key in counts if len(key) == 1}
    merged = Counter()
    for key, count in counts.items():
        merged[key[0] if key[0] in owners else ".".join(key)] += count
    return merged


def read_cells(path):
    counts, unplaced, total = Counter(), [], 0
    inside = declared = None
    statement = ""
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
            name, master = words[1], words[2]
            if not KIT_CELL.search(master) or PHYSICAL.match(master):
                continue
            counts[unit_of(name)] += 1
            if not PLACED & set(words):
                unplaced.append(name)
    if inside is None:
        raise InputError(f"{path} has no COMPONENTS section")
    if inside:
        raise InputError(f"{path} ends inside its COMPONENTS section")
    if total != declared:
        raise InputError(f"{path} declares {declared} components, {total} read")
    return counts, unplaced


def measure(level, path):
    counts, unplaced = read_cells(path)
    cells = sum(counts.values())
    print(f"{path}: {cells:,} cells")
    for unit, count in by_unit(counts).most_common():
        print(f"    {unit:36s} {count:9,}")
    rule(f"{level} placement", not unplaced,
         f"{len(unplaced)} unplaced, such as {unplaced[0]}" if unplaced else "every cell placed")
    return cells


def judge(name, measured, planned, tolerance):
    low, high = planned * (1 - tolerance), planned * (1 + tolerance)
    rule(name, low <= measured <= high,
         f"{measured:,} cells, plan {planned:,} +/- {100 * tolerance:g}% ({low:,.0f} to {high:,.0f}), "
         f"{100 * (measured - planned) / planned:+.1f}%")


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Placed cells of each level against the size plan")
    parser.add_argument("--spec", required=True)
    parser.add_argument("--part", required=True, help="placed partition DEF")
    parser.add_argument("--top", help="placed top DEF, for the top and block totals")
    arguments = parser.parse_args()

    plan = tolerance = None
    try:
        plan, tolerance, units = read_plan(arguments.spec)
        derived = PARTITIONS * plan["part"] + plan["top"]
        rule("plan", plan["block"] == derived and units["part"] == plan["part"] and units["top"] == plan["top"],
             f"partition {plan['part']:,} (units {units['part']:,}), top {plan['top']:,} (units {units['top']:,}), "
             f"block {plan['block']:,} ({PARTITIONS} x partition + top = {derived:,})")
    except (InputError, OSError) as error:
        rule("plan", False, str(error))

    measured = {}
    for level, path in (("partition", arguments.part), ("top", arguments.top)):
        if path is None:
            continue
        try:
            measured[level] = measure(level, path)
        except (InputError, OSError) as error:
            rule(f"{level} cells", False, str(error))

    if plan:
        if "partition" in measured:
            judge("partition cells", measured["partition"], plan["part"], tolerance["part"])
        if "top" in measured:
            judge("top cells", measured["top"], plan["top"], tolerance["top"])
        if "partition" in measured and "top" in measured:
            judge("block cells", PARTITIONS * measured["partition"] + measured["top"], plan["block"], tolerance["block"])

    print(f"size check: {'FAIL' if failures else 'PASS'} ({len(failures)} rules failed)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
