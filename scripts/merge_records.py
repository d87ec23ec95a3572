#!/usr/bin/env python3
"""Recorded sign-off figures of one design, copied from another run table."""

import argparse
import csv
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="figures file of the run that recorded the design")
    parser.add_argument("target", help="figures file to update")
    parser.add_argument("name", help="design name whose rows are copied")
    arguments = parser.parse_args()

    # Read both tables
    with open(arguments.source, newline="") as handle:
        source = list(csv.reader(handle))
    with open(arguments.target, newline="") as handle:
        target = list(csv.reader(handle))
    if not source or not target or source[0] != target[0]:
        sys.exit(f"merge_records: {arguments.source} and {arguments.target} have unlike headers")
    rows = [row for row in source[1:] if row and row[0] == arguments.name]
    if not rows:
        sys.exit(f"merge_records: {arguments.source} holds no figures of {arguments.name}")

    # Replace the design's rows and keep the rest in order
    kept = [row for row in target[1:] if row and row[0] != arguments.name]
    merged = sorted(kept + rows, key=lambda row: row[0])
    with open(arguments.target, "w", newline="") as handle:
        csv.writer(handle, lineterminator="\n").writerows([target[0]] + merged)
    print(f"merge_records: {len(rows)} figures of {arguments.name} copied to {arguments.target}")


if __name__ == "__main__":
    main()
