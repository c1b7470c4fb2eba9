#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# phy_ir.py  Static IR drop at the PHY supply pins
# ---------------------------------------------------------------------------
import argparse
import csv
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from layout_files import LayoutError, outline, read_def, read_lef

COLUMNS = ("Instance", "Terminal", "X location", "Y location", "Voltage")


def read_voltages(path):
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        missing = [name for name in COLUMNS if name not in (reader.fieldnames or [])]
        if missing:
            raise LayoutError(f"{path} has no column {', '.join(missing)}; columns are {reader.fieldnames}")
        rows = list(reader)
    if not rows:
        raise LayoutError(f"{path} holds no rows")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Worst static drop at the PHY supply pins")
    parser.add_argument("--power", required=True, help="voltage file of the power net")
    parser.add_argument("--ground", required=True, help="voltage file of the ground net")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--instance", default="u_phy")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage of the solved corner")
    parser.add_argument("--limit", type=float, required=True, help="largest drop, percent of the supply")
    arguments = parser.parse_args()

    try:
        masters = read_lef(arguments.lef)
        design = read_def(arguments.def_file)
        if arguments.instance not in design.components:
            raise LayoutError(f"{arguments.instance} is not placed in {arguments.def_file}")
        phy = design.components[arguments.instance]
        box = outline(phy, masters)
        pins = {name: pin for name, pin in masters[phy.master].pins.items() if pin.use in ("POWER", "GROUND")}
        layers = sorted({shape[0] for pin in pins.values() for shape in pin.shapes})
        print(f"{arguments.instance} ({phy.master}) at {box[0]:.2f} {box[1]:.2f} to {box[2]:.2f} {box[3]:.2f} um, "
              f"supply pins {', '.join(sorted(pins))} on {', '.join(layers)}")

        failed = False
        for net, path, rail in (("power", arguments.power, arguments.supply), ("ground", arguments.ground, 0.0)):
            rows = read_voltages(path)
            highest = max(float(row["Voltage"]) for row in rows)
            if net == "power" and highest > arguments.supply + 1e-4:
                raise LayoutError(f"{path} reaches {highest:.4f} V, above the given supply {arguments.supply} V")

            # Rows of the PHY's own terminals, which must lie on its outline
            rows = [row for row in rows if row["Instance"].replace("\\", "") == arguments.instance]
            if not rows:
                raise LayoutError(f"{path} has no row for {arguments.instance}")
            for row in rows:
                x, y = float(row["X location"]), float(row["Y location"])
                if not (box[0] <= x <= box[2] and box[1] <= y <= box[3]):
                    raise LayoutError(f"{path} puts {arguments.instance} at {x} {y}, off its placed outline")

            worst = max(rows, key=lambda row: abs(float(row["Voltage"]) - rail))
            drop = abs(float(worst["Voltage"]) - rail)
            share = 100 * drop / arguments.supply
            verdict = "PASS" if share <= arguments.limit else "FAIL"
            failed |= verdict == "FAIL"
            print(f"{verdict}  {net:6s} {worst['Terminal']:4s} drop {1e3 * drop:7.2f} mV  {share:5.2f}% of "
                  f"{arguments.supply:.3f} V, limit {arguments.limit:g}%  at {worst['X location']} {worst['Y location']}")
    except (LayoutError, OSError, KeyError, ValueError) as error:
        print(f"FAIL  PHY IR: {error}")
        return 1

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
