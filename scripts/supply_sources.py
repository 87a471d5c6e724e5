#!/usr/bin/env python3
# Supply feed points of both levels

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
# M7 straps of the top's engine grid, VSS centres in the engine's own x, VDD
# 0.7 um east: a pair every 17.2 um each side of 15 pairs at the centre
ENGINE_M7_VSS = ([8.0 + 17.2 * k for k in range(7)] + [119.85 + 1.4 * k for k in range(15)]
                 + [148.8 + 17.2 * k for k in range(7)])
ENGINE_M7_STEP = 0.7
# the engine's M6 straps as flow/scu_engine/pdn.tcl lays them
ENGINE_HEIGHT = 103.0
ENGINE_M6 = {"VSS": 1.593, "VDD": 2.943}
ENGINE_M6_PITCH = 2.7
BEGIN = "# {} begin (written by scripts/supply_sources.py)"
END = "# {} end"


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


def engine_points(net):
    """Where the top's V6 vias land on the engine's M6 straps of the net."""
    xs = [x + (ENGINE_M7_STEP if net == "VDD" else 0.0) for x in ENGINE_M7_VSS]
    ys = []
    y = ENGINE_M6[net]
    while y < ENGINE_HEIGHT - CORE:
        ys.append(y)
        y += ENGINE_M6_PITCH
    return [(round(x, 3), round(y, 3)) for y in ys for x in xs]


def block(level):
    name = "bump sources" if level == "top" else "stack sources"
    layer = "M9" if level == "top" else "M6"
    lines = [BEGIN.format(name)]
    for net in ("VDD", "VSS"):
        pts = points(net) if level == "top" else engine_points(net)
        lines.append(f"sources.{net} = [")
        for i in range(0, len(pts), 5):
            lines.append("  " + " ".join(f'["{layer}", {x:.3f}, {y:.3f}],' for x, y in pts[i:i + 5]))
        lines.append("]")
    lines.append(END.format(name))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["top", "engine"])
    parser.add_argument("config", type=pathlib.Path)
    parser.add_argument("--check", action="store_true", help="fail if the configuration differs")
    args = parser.parse_args()
    name = "bump sources" if args.level == "top" else "stack sources"
    text = args.config.read_text()
    pattern = re.compile(re.escape(BEGIN.format(name)) + r".*?" + re.escape(END.format(name)) + r"\n", re.S)
    if not pattern.search(text):
        print(f"{args.config}: no {name} block", file=sys.stderr)
        return 1
    new = pattern.sub(lambda m: block(args.level), text)
    if args.check:
        if new != text:
            print(f"{args.config}: {name} differ from scripts/supply_sources.py", file=sys.stderr)
            return 1
        print(f"{args.config}: {name} match")
        return 0
    args.config.write_text(new)
    print(f"wrote the {name} into {args.config}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
