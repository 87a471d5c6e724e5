#!/usr/bin/env python3
# Top abstract for the hand-off

import argparse
import re
import sys
import tomllib
from collections import Counter, defaultdict

SUPPLY_NETS = ("VDD", "VSS")
MESH_LAYERS = {"M8", "V8", "M9"}
BLOCKED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
BUMP_PAD_UM = 16.0


def read_blocks(lines):
    """Split the abstract into header, via definitions, macro header, pins and obstructions."""
    header, vias, macro, pins, obstructions = [], {}, [], [], []
    index = 0
    while index < len(lines) and not lines[index].startswith(("VIA ", "MACRO ")):
        header.append(lines[index])
        index += 1
    while index < len(lines) and lines[index].startswith("VIA "):
        name = lines[index].split()[1]
        block = []
        while not lines[index].startswith(f"END {name}"):
            block.append(lines[index])
            index += 1
        block.append(lines[index])
        vias[name] = block
        index += 1
        while index < len(lines) and not lines[index].strip():
            index += 1
    while not lines[index].lstrip().startswith("PIN "):
        macro.append(lines[index])
        index += 1
    while lines[index].lstrip().startswith("PIN "):
        name = lines[index].split()[1]
        block = []
        while not re.match(rf"\s*END {re.escape(name)}\s*$", lines[index]):
            block.append(lines[index])
            index += 1
        block.append(lines[index])
        pins.append((name, block))
        index += 1
    while index < len(lines):
        obstructions.append(lines[index])
        index += 1
    return header, vias, macro, pins, obstructions


def via_layers(block):
    layers = set()
    for line in block:
        words = line.replace(";", " ").split()
        if words and words[0] in ("LAYER", "LAYERS"):
            layers.update(words[1:])
    return layers


def bump_pads(config_path):
    """Pads of 16 um centred on each bump's run of source points."""
    with open(config_path, "rb") as stream:
        sources = tomllib.load(stream).get("power", {}).get("sources", {})
    pads = defaultdict(list)
    for net in SUPPLY_NETS:
        points = defaultdict(list)
        for layer, x, y in sources.get(net, []):
            if layer != "M9":
                sys.exit(f"top abstract: {net} source on {layer}, not on M9")
            points[round(x, 3)].append(y)
        for x, ys in points.items():
            ys.sort()
            run = [ys[0]]
            for y in ys[1:] + [None]:
                if y is not None and y - run[-1] <= BUMP_PAD_UM / 2:
                    run.append(y)
                    continue
                centre = (run[0] + run[-1]) / 2
                pads[net].append((x - BUMP_PAD_UM / 2, centre - BUMP_PAD_UM / 2,
                                  x + BUMP_PAD_UM / 2, centre + BUMP_PAD_UM / 2))
                if y is not None:
                    run = [y]
        if not pads[net]:
            sys.exit(f"top abstract: no bumps of {net} in {config_path}")
    return pads


def supply_pin(name, block, kept_vias, pads, counts):
    """Keep the mesh on M8 and M9 and the vias between them, and add the bumps."""
    out = []
    layer = None
    pads_written = False
    for line in block:
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            if layer in MESH_LAYERS:
                out.append(line)
            continue
        if words[:1] == ["RECT"]:
            if layer in MESH_LAYERS:
                out.append(line)
                counts[f"{name} {layer} straps"] += 1
            continue
        if words[:1] == ["VIA"]:
            if words[3] in kept_vias:
                out.append(line)
            continue
        if words == ["END"] and not pads_written:
            pads_written = True
            out.append("      LAYER M9 ;")
            for x0, y0, x1, y1 in pads[name]:
                out.append(f"        RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;")
                counts[f"{name} bumps"] += 1
        out.append(line)
    return out


def pin_edge(block, width, height):
    for line in block:
        words = line.split()
        if words[:1] == ["RECT"]:
            x0, y0, x1, y1 = (float(word) for word in words[1:5])
            if y1 >= height - 0.001:
                return "north"
            if y0 <= 0.001:
                return "south"
            if x0 <= 0.001:
                return "west"
            if x1 >= width - 0.001:
                return "east"
            return "inside"
    return "no shape"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("abstract", help="the layout tool's abstract of the routed top")
    parser.add_argument("--config", required=True, help="sign-off configuration with the bumps as power sources")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.abstract) as stream:
        lines = stream.read().splitlines()
    header, vias, macro, pins, _ = read_blocks(lines)
    size = next(line.split() for line in macro if line.split()[:1] == ["SIZE"])
    width, height = float(size[1]), float(size[3])
    pads = bump_pads(args.config)

    # keep the vias of the mesh only
    kept_vias = {name for name, block in vias.items() if via_layers(block) <= MESH_LAYERS}

    # write pins, mesh, bumps and blockages
    counts = Counter()
    out = [line for line in header if not line.startswith("#")]
    out.insert(0, f"# Abstract of scu, written by flow/scripts/top_abstract.py from {args.abstract.split('/')[-1]}")
    for name in sorted(kept_vias):
        out += vias[name] + [""]
    out += macro
    for name, block in pins:
        if name in SUPPLY_NETS:
            out += supply_pin(name, block, kept_vias, pads, counts)
        else:
            out += block
            counts[f"pins {pin_edge(block, width, height)}"] += 1
    out.append("  OBS")
    for layer in BLOCKED_LAYERS:
        out.append(f"    LAYER {layer} ;")
        out.append(f"      RECT  0 0 {width:g} {height:g} ;")
    macro_name = macro[0].split()[1]
    out += ["  END", f"END {macro_name}", "", "END LIBRARY", ""]
    with open(args.out, "w") as stream:
        stream.write("\n".join(out))

    for key in sorted(counts):
        print(f"top abstract: {key} {counts[key]}")
    print(f"top abstract: blocked {BLOCKED_LAYERS[0]} to {BLOCKED_LAYERS[-1]} over {width:g} x {height:g} um")
    if counts["pins inside"] or counts["pins no shape"]:
        sys.exit("top abstract: a signal pin lies off the die edge")
    print(f"top abstract: wrote {args.out}")


if __name__ == "__main__":
    main()
