#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# phy_report.py  Table of the PHY pin groups over modes and corners
# ---------------------------------------------------------------------------
import argparse
import re
import sys
from pathlib import Path

NUMBER = r"-?\d+\.\d"
RUN = r"^PHY (?P<mode>\w+) (?P<corner>SS|FF)"
LINES = {
    "data": re.compile(RUN + rf" data pins (?P<pins>\d+) timed (?P<timed>\d+) setup (?P<setup>{NUMBER})"
                       rf" hold (?P<hold>{NUMBER}) arc (?P<arc_min>{NUMBER}) (?P<arc_max>{NUMBER})$"),
    "cfg": re.compile(RUN + rf" cfg pins (?P<pins>\d+) setup (?P<setup>{NUMBER}|unchecked)"
                      rf" hold (?P<hold>{NUMBER}|unchecked) arrival (?P<early>{NUMBER}) (?P<late>{NUMBER})$"),
    "cfg held": re.compile(RUN + r" cfg pins (?P<pins>\d+) held (?P<value>[01](/[01])?) by case analysis$"),
    "status": re.compile(RUN + rf" status pins (?P<pins>\d+) bound (?P<bound>{NUMBER}) wire (?P<wire>{NUMBER})"
                         r" hold unchecked$"),
    "clock": re.compile(RUN + rf" clock arrival (?P<early>{NUMBER}) (?P<late>{NUMBER})"
                        rf" receive (?P<receive_early>{NUMBER}) (?P<receive_late>{NUMBER})"
                        r" insertion (?P<insertion>inside_arcs|liberty_tree_path)$"),
    "failure": re.compile(RUN + r" (?P<group>\w+) FAIL (?P<text>.+)$"),
    "verdict": re.compile(RUN + r": (?P<verdict>PASS|FAIL)$"),
}
GROUPS = ("data", "cfg", "status", "clock")
PINS = {
    "data": ("rx_data[63:0], rx_valid, rx_tag[3:0]", 69),
    "cfg": ("cfg[15:0]", 16),
    "status": ("status[7:0]", 8),
}


def signed(value):
    return f"{float(value):+.1f}"


def read_run(path, mode, corner, problems):
    found = {}
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        problems.append(f"{mode} {corner}: {error}")
        lines = []

    for number, line in enumerate(lines, 1):
        if line.startswith("Error") or "[ERROR" in line:
            problems.append(f"{path}:{number}: {line}")
            continue
        if not line.startswith("PHY "):
            continue
        for kind, pattern in LINES.items():
            match = pattern.match(line)
            if match:
                break
        else:
            problems.append(f"{path}:{number}: unparsed line: {line}")
            continue
        if (match["mode"], match["corner"]) != (mode, corner):
            problems.append(f"{path}:{number}: line of another run: {line}")
            continue
        if kind == "failure":
            problems.append(f"{mode} {corner} {match['group']}: {match['text']}")
        elif kind == "verdict":
            found["verdict"] = match["verdict"]
        else:
            found[kind.split()[0]] = match.groupdict()

    for group in GROUPS:
        if group not in found:
            problems.append(f"{mode} {corner} {group}: no result in {path}")
    if found.get("verdict") != "PASS":
        problems.append(f"{mode} {corner}: run did not end in PASS")
    return found


def check_slacks(run, mode, corner, insertion, problems):
    for group, (names, count) in PINS.items():
        if group in run and int(run[group]["pins"]) != count:
            problems.append(f"{mode} {corner} {group}: {run[group]['pins']} pins, {names} are {count}")
    data = run.get("data")
    if data and float(data["arc_min"]) < insertion:
        problems.append(f"{mode} {corner} data: arc {data['arc_min']} ps is shorter than the insertion {insertion} ps")
    if data:
        if data["pins"] != data["timed"]:
            problems.append(f"{mode} {corner} data: {data['timed']} of {data['pins']} pins timed")
        for check in ("setup", "hold"):
            if float(data[check]) < 0:
                problems.append(f"{mode} {corner} data: {check} slack {data[check]} ps")
    cfg = run.get("cfg")
    if cfg and cfg.get("value", "0") != "0":
        problems.append(f"{mode} {corner} cfg: held at {cfg['value']}, not at the reset value 0")
    if cfg:
        for check in ("setup", "hold"):
            if cfg.get(check, "unchecked") != "unchecked" and float(cfg[check]) < 0:
                problems.append(f"{mode} {corner} cfg: {check} slack {cfg[check]} ps")
    status = run.get("status")
    if status and float(status["bound"]) < 0:
        problems.append(f"{mode} {corner} status: bound missed by {status['bound']} ps")


def span(low, high):
    low, high = float(low), float(high)
    return f"{low:.1f}" if low == high else f"{low:.1f} to {high:.1f}"


def group_row(group, run, insertion):
    result = run[group]
    if group == "data":
        clock_to_out = span(float(result["arc_min"]) - insertion, float(result["arc_max"]) - insertion)
        return signed(result["setup"]), signed(result["hold"]), clock_to_out
    if group == "cfg":
        if "value" in result:
            held = f"held at {result['value']} by case"
            return held, held, "no arc"
        setup = "no check, async" if result["setup"] == "unchecked" else signed(result["setup"])
        hold = "no check, async" if result["hold"] == "unchecked" else signed(result["hold"])
        return setup, hold, "no arc"
    return f"{signed(result['bound'])} max delay", "no check, async", "no arc"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    print()


def main():
    parser = argparse.ArgumentParser(description="PHY pin groups from the flat timing runs")
    parser.add_argument("--folder", required=True, help="folder of the MODE_CORNER.log files")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--insertion", nargs="+", required=True, metavar="CORNER=PS",
                        help="clock insertion inside the PHY's output arcs, by corner")
    arguments = parser.parse_args()

    problems = []
    insertions = {}
    for item in arguments.insertion:
        corner, _, value = item.partition("=")
        try:
            insertions[corner] = float(value)
        except ValueError:
            problems.append(f"insertion {item}: not CORNER=PS")
    for corner in arguments.corners:
        if corner not in insertions:
            problems.append(f"{corner}: no insertion given")
            insertions[corner] = 0.0

    runs = {}
    for mode in arguments.modes:
        for corner in arguments.corners:
            run = read_run(Path(arguments.folder) / f"{mode}_{corner}.log", mode, corner, problems)
            check_slacks(run, mode, corner, insertions[corner], problems)
            runs[mode, corner] = run

    # Pin groups
    header = ("Group", "Pins", "Mode", "Corner", "Worst setup", "Worst hold", "PHY clock-to-out")
    rows = []
    for group in ("data", "cfg", "status"):
        for (mode, corner), run in runs.items():
            if group in run:
                rows.append((group, PINS[group][0], mode, corner, *group_row(group, run, insertions[corner])))
    table(header, rows)

    # Unchecked wires, by arrival after the launching clock edge
    for (mode, corner), run in runs.items():
        cfg = run.get("cfg", {})
        if "late" in cfg:
            print(f"cfg     {mode:5s} {corner}  arrival {float(cfg['early']):7.1f} to {float(cfg['late']):7.1f} ps"
                  " after the apb_pclk edge, no check in the constraints or the PHY's Liberty")
        status = run.get("status", {})
        if status:
            print(f"status  {mode:5s} {corner}  wire to the first synchronizer stage {float(status['wire']):5.1f} ps,"
                  " asynchronous, no hold check")
    print()

    # Clock pin, and the insertion that the output arcs hold
    header = ("Mode", "Corner", "PHY clk early", "PHY clk late", "Receive early", "Receive late", "Liberty arc",
              "PHY insertion")
    rows = []
    for (mode, corner), run in runs.items():
        clock, data = run.get("clock"), run.get("data")
        if clock and data:
            if clock["insertion"] == "inside_arcs" and insertions[corner] == 0:
                insertion = "none credited"
            elif clock["insertion"] == "inside_arcs":
                insertion = f"{insertions[corner]:.1f} inside the arc"
            else:
                insertion = "Liberty tree path"
                problems.append(f"{mode} {corner} clock: the PHY's Liberty has a clock tree path, which this table"
                                " does not take off the arcs")
            rows.append((mode, corner, clock["early"], clock["late"], clock["receive_early"], clock["receive_late"],
                         span(data["arc_min"], data["arc_max"]), insertion))
    table(header, rows)

    for problem in problems:
        print(f"FAIL  {problem}")
    if problems:
        return 1
    print(f"PASS  PHY interface, {len(runs)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
