#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# file_list.py  Simulation file list from a design description
# ---------------------------------------------------------------------------
import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Write a Verilog file list")
    parser.add_argument("output")
    parser.add_argument("--design", help="design JSON whose files and include folders come first")
    parser.add_argument("--include", action="append", default=[])
    parser.add_argument("--drop", action="append", default=[], help="a design file that the list leaves out")
    parser.add_argument("files", nargs="*")
    arguments = parser.parse_intermixed_args()

    includes, files = list(arguments.include), []
    if arguments.design:
        design = json.loads(Path(arguments.design).read_text())
        includes = (design.get("inc") or []) + includes
        files = [name for name in design.get("files") or [] if name not in arguments.drop]
        if not files:
            print(f"{arguments.design} lists no files")
            return 1
    files = list(dict.fromkeys(files + arguments.files))

    missing = [name for name in files if not Path(name).is_file()]
    if missing:
        print("missing: " + " ".join(missing))
        return 1
    lines = [f"+incdir+{folder}" for folder in includes] + files
    Path(arguments.output).write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
