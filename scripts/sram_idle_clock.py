#!/usr/bin/env python3
# SRAM clock edges in the idle window

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*\(INSTANCE\s+(\S+)\s*$")
CLOCK_NET = re.compile(r"^\s*\(clk \(T0 \d+\) \(T1 \d+\) \(TZ \d+\) \(TX (\d+)\) \(TB \d+\) \(TC (\d+)\)\)\s*$")


def macro_clocks(path):
    """Toggle count and unknown time of each macro's clock pin, by the macro's instance path."""
    found = {}
    stack = []
    depth = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = INSTANCE.match(line)
            if match:
                stack.append((depth, match.group(1).replace("\\", "")))
            opened = line.count("(") - line.count(")")
            if stack and stack[-1][1].endswith("u_macro") and line.lstrip().startswith("(clk "):
                clock = CLOCK_NET.match(line)
                if not clock:
                    raise RuntimeError(f"{path}:{number}: cannot read the clock line '{line.strip()}'")
                name = ".".join(entry[1] for entry in stack if entry[0] >= 0)
                found[name] = (int(clock.group(2)), int(clock.group(1)))
            depth += opened
            while stack and depth <= stack[-1][0]:
                stack.pop()
    return found


def main():
    parser = argparse.ArgumentParser(description="count each SRAM's clock edges in an idle window")
    parser.add_argument("--saif", required=True, help="activity of the idle window")
    parser.add_argument("--macros", type=int, required=True, help="number of SRAMs the design holds")
    arguments = parser.parse_args()

    print(f"sram_idle_clock: reading {arguments.saif}")
    try:
        clocks = macro_clocks(arguments.saif)
    except (OSError, RuntimeError) as error:
        print(f"sram_idle_clock: {error}")
        return 2
    if len(clocks) != arguments.macros:
        print(f"sram_idle_clock: {len(clocks)} SRAM clock pins found, {arguments.macros} expected")
        return 2

    # Judge each macro's clock pin
    failures = 0
    for name in sorted(clocks):
        toggles, unknown = clocks[name]
        short = name.split("dut.", 1)[-1]
        if toggles or unknown:
            print(f"  FAIL: {short}: {toggles // 2} rising edges, {unknown} time units unknown")
            failures += 1
        else:
            print(f"  pass: {short}: no edge")
    print(f"SRAM IDLE CLOCK {'FAILED' if failures else 'PASSED'}: {failures} of {len(clocks)} SRAMs clocked while idle")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
