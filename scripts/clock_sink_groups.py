#!/usr/bin/env python3
"""Clock insertion by sink group"""

import argparse
import csv
import sys


def group_of(pin, kind):
    in_engine = pin.startswith("u_engine_")
    if kind == "macro":
        return "engine SRAMs" if in_engine else "banks"
    return "engine registers" if in_engine else "top registers and latches"


GROUPS = ["top registers and latches", "banks", "engine registers", "engine SRAMs"]


def read_corner(path):
    figures = {}
    with open(path, newline="") as stream:
        rows = csv.DictReader(stream, delimiter="\t")
        for column in ("pin", "kind", "early_ps", "late_ps", "counted"):
            if column not in rows.fieldnames:
                sys.exit(f"clock sink groups: {path} has no column {column}")
        for row in rows:
            if row["counted"] != "yes":
                continue
            name = group_of(row["pin"], row["kind"])
            early = float(row["early_ps"])
            late = float(row["late_ps"])
            count, low, high = figures.get(name, (0, early, late))
            figures[name] = (count + 1, min(low, early), max(high, late))
    if not figures:
        sys.exit(f"clock sink groups: no counted sink in {path}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", nargs=2, action="append", metavar=("NAME", "TSV"), required=True)
    args = parser.parse_args()

    # one column a corner, earliest to latest arrival over the group
    corners = [(name, read_corner(path)) for name, path in args.corner]
    print("group\tcount\t" + "\t".join(name for name, _ in corners))
    for group in GROUPS + ["all"]:
        cells = []
        count = None
        for _, figures in corners:
            members = figures.values() if group == "all" else [figures[group]] if group in figures else []
            if not members:
                sys.exit(f"clock sink groups: no sink in group {group}")
            total = sum(member[0] for member in members)
            low = min(member[1] for member in members)
            high = max(member[2] for member in members)
            if count is not None and count != total:
                sys.exit(f"clock sink groups: {group} counts {count} and {total} sinks at two corners")
            count = total
            cells.append(f"{low:.1f} to {high:.1f} ps, skew {high - low:.1f} ps")
        print(f"{group}\t{count}\t" + "\t".join(cells))


if __name__ == "__main__":
    main()
