#!/usr/bin/env python3
# Bump feed points of the top

import argparse
import pathlib
import re
import sys

DIE = (548.0, 408.0)
CORE = 1.08
BUMP_PITCH = 50.0
PAD = 16.0
# first bump of each rail, the pair over the PLL (origin x 60, y 121)
FIRST = {"VDD": (69.0, 123.0), "VSS": (94.0, 148.0)}
# M9 straps as flow/scu/pdn.tcl lays them: VSS first, VDD 2.778 um east
MESH_PITCH = 5.556
MESH_OFFSET = {"VSS": 4.024, "VDD": 4.024 + 2.778}
STRAP_WIDTH = 1.7
BEGIN = "# bump sources begin (written by scripts/bump_sources.py)"
END = "# bump sources end"


def axis(first, length):
    """Bump centres along one axis whose pads lie inside the die."""
    k = -int(first // BUMP_PITCH)
    out = []
    while True:
        c = first + k * BUMP_PITCH
        if c + PAD / 2 > length:
            return out
        if c - PAD / 2 >= 0:
            out.append(c)
        k += 1


def points(net):
    """Five points along each M9 strap of the net that lies under a pad."""
    bx0, by0 = FIRST[net]
    out = []
    for by in axis(by0, DIE[1]):
        for bx in axis(bx0, DIE[0]):
            k = round((bx - CORE - MESH_OFFSET[net]) / MESH_PITCH)
            for j in range(k - 2, k + 3):
                x = round(CORE + MESH_OFFSET[net] + j * MESH_PITCH, 3)
                if abs(x - bx) + STRAP_WIDTH / 2 <= PAD / 2:
                    out += [(x, round(by + dy, 3)) for dy in (-8.0, -4.0, 0.0, 4.0, 8.0)]
    return out


def block():
    lines = [BEGIN]
    for net in ("VDD", "VSS"):
        pts = points(net)
        lines.append(f"sources.{net} = [")
        for i in range(0, len(pts), 5):
            lines.append("  " + " ".join(f'["M9", {x:.3f}, {y:.3f}],' for x, y in pts[i:i + 5]))
        lines.append("]")
    lines.append(END)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config", type=pathlib.Path)
    parser.add_argument("--check", action="store_true", help="fail if the configuration differs")
    args = parser.parse_args()
    text = args.config.read_text()
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END) + r"\n", re.S)
    if not pattern.search(text):
        print(f"{args.config}: no bump source block", file=sys.stderr)
        return 1
    new = pattern.sub(lambda m: block(), text)
    if args.check:
        if new != text:
            print(f"{args.config}: bump sources differ from scripts/bump_sources.py", file=sys.stderr)
            return 1
        print(f"{args.config}: bump sources match")
        return 0
    args.config.write_text(new)
    print(f"wrote {len(points('VDD'))} VDD and {len(points('VSS'))} VSS points into {args.config}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
