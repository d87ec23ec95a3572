#!/usr/bin/env python3
"""Write the 1.1 GHz grade's design descriptions from the 995 MHz grade's.

designs/NAME_1100.json is designs/NAME.json with the core clock at 909 ps and
the functional constraints of the 1.1 GHz grade. The files are generated:
edit designs/NAME.json and run this script again. With --check, nothing is
written and the script fails where a committed file differs from what it
would write, or where one is missing.
"""

import argparse
import json
import sys
from pathlib import Path

GRADE = "1100"
CORE_CLOCK = "clk"
CORE_PERIOD_NS = 0.909
NAMES = ("tile_engine", "leiria_ec", "tile_engine_eco", "leiria_ec_eco")


def graded(design):
    """Return the 1.1 GHz grade's copy of a design description."""
    copy = json.loads(json.dumps(design))
    clocks = [clock for clock in copy["clocks"] if clock["port"] == CORE_CLOCK]
    if len(clocks) != 1:
        raise ValueError(f"expected one clock on port {CORE_CLOCK}, found {len(clocks)}")
    clocks[0]["period_ns"] = CORE_PERIOD_NS
    clocks[0]["target_ns"] = CORE_PERIOD_NS
    constraints = copy["flow"]["sdc"]
    functional = [name for name in constraints if name.endswith("_func.sdc")]
    if len(functional) != 1:
        raise ValueError(f"expected one functional constraints file, found {functional}")
    copy["flow"]["sdc"] = [name.replace("_func.sdc", f"_func_{GRADE}.sdc") for name in constraints]
    return copy


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--root", default=".", help="repository or ECO tree to work in")
    parser.add_argument("--check", action="store_true", help="compare instead of writing")
    arguments = parser.parse_args()
    designs = Path(arguments.root) / "designs"
    failures = 0
    written = 0
    for name in NAMES:
        source = designs / f"{name}.json"
        if not source.exists():
            continue
        target = designs / f"{name}_{GRADE}.json"
        text = json.dumps(graded(json.loads(source.read_text())), indent=2) + "\n"
        if arguments.check:
            if not target.exists():
                print(f"grade_designs: {target} is missing")
                failures += 1
            elif target.read_text() != text:
                print(f"grade_designs: {target} differs from what {source} gives")
                failures += 1
            else:
                print(f"grade_designs: {target} matches {source}")
        else:
            target.write_text(text)
            print(f"grade_designs: wrote {target}")
        written += 1
    if written == 0:
        print(f"grade_designs: no design description in {designs}")
        return 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
