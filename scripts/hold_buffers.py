#!/usr/bin/env python3
# Hold buffers of each level

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
HOLD_NAME = re.compile(r"^hold\d+$")
DELAY_CELL = re.compile(r"^HB\dxp67_ASAP7_75t_(R|L|SL)$")


def components_of_def(path):
    """Names and masters of a DEF's components, or an error if the section is cut short."""
    cells = []
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
                expected = int(words[1])
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                if len(cells) != expected:
                    raise RuntimeError(f"{path}: COMPONENTS announces {expected} cells and lists {len(cells)}")
                return cells
            if inside and words[0] == "-":
                match = COMPONENT.match(line)
                if not match:
                    raise RuntimeError(f"{path}: cannot read the component line '{line.strip()}'")
                cells.append((match.group(1).replace("\\", ""), match.group(2)))
    raise RuntimeError(f"{path} has no complete COMPONENTS section")


def main():
    parser = argparse.ArgumentParser(description="count the hold buffers of each level against a limit")
    parser.add_argument("--level", action="append", required=True, metavar="NAME=DEF:LIMIT",
                        help="a level's final DEF and its most hold buffers")
    arguments = parser.parse_args()

    failures = 0
    for entry in arguments.level:
        match = re.fullmatch(r"([^=]+)=(.+):(\d+)", entry)
        if not match:
            print(f"hold_buffers: cannot read --level {entry}")
            return 2
        name, path, limit = match.group(1), match.group(2), int(match.group(3))
        print(f"hold_buffers: {name} from {path}")
        try:
            cells = components_of_def(path)
        except (OSError, RuntimeError, ValueError) as error:
            print(f"hold_buffers: {name}: {error}")
            return 2

        # Count the cells that hold repair added, and the delay cells among all cells
        hold = [master for cell, master in cells if HOLD_NAME.match(cell)]
        masters = Counter(hold)
        delay_cells = sum(1 for cell, master in cells if DELAY_CELL.match(master))
        listed = ", ".join(f"{count} {master}" for master, count in masters.most_common())
        print(f"  {len(hold)} hold buffers ({listed or 'none'}), {delay_cells} HB delay cells in all")
        if len(hold) > limit:
            print(f"  FAIL: {len(hold)} hold buffers, limit {limit}")
            failures += 1
        else:
            print(f"  pass: {len(hold)} hold buffers, limit {limit}")

    print("HOLD BUFFERS " + ("FAILED" if failures else "PASSED"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
