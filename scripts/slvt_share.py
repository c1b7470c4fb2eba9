#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# slvt_share.py  Share of SLVT cells in gate netlists
# ---------------------------------------------------------------------------
import argparse
import re
import sys

# Kit cells by threshold flavour; taps, fillers and decaps carry no logic.
CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(R|L|SL|SRAM)\s+(\\\S+|[\w$]+)\s*\(", re.M)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the kit cells in netlists")
    parser.add_argument("netlists", nargs="+", help="NETLIST or NETLIST:COPIES, for a block placed several times")
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share, percent")
    arguments = parser.parse_args()

    total = slvt = 0
    for entry in arguments.netlists:
        path, _, copies = entry.partition(":")
        copies = int(copies or 1)
        try:
            text = open(path).read()
        except OSError as error:
            print(f"FAIL  {error}")
            return 1
        flavours = [flavour for cell, flavour, _ in CELL.findall(text) if not PHYSICAL.match(cell)]
        if not flavours:
            print(f"FAIL  {path}: no kit cells found")
            return 1
        count = flavours.count("SL")
        print(f"{path:40s} {len(flavours):7d} cells  {count:6d} SLVT  {100 * count / len(flavours):5.1f}%  x{copies}")
        total += copies * len(flavours)
        slvt += copies * count

    share = 100 * slvt / total
    verdict = "PASS" if share <= arguments.limit else "FAIL"
    print(f"{verdict}  SLVT share {share:.1f}% of {total} cells, limit {arguments.limit:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
