#!/usr/bin/env python3
# Wrapper netlist around a Liberty model

import argparse
import re
import sys


def model_ports(path, cell):
    """Direction and bit range of each port of the model's cell."""
    text = open(path).read()
    start = re.search(rf'\n\s*cell\s*\(\s*"?{re.escape(cell)}"?\s*\)', text)
    if not start:
        sys.exit(f"model wrapper: no cell {cell} in {path}")
    ports = {}
    for found in re.finditer(r'\n\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)\s*;', text[start.end():]):
        name, direction = found.groups()
        bit = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (bit.group(1), int(bit.group(2))) if bit else (name, None)
        entry = ports.setdefault(base, {"direction": direction, "bits": []})
        if index is not None:
            entry["bits"].append(index)
    if not ports:
        sys.exit(f"model wrapper: no pins read from {path}")
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("--cell", default="scu")
    parser.add_argument("--module", default="scu_model")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ports = model_ports(args.liberty, args.cell)
    declarations = []
    connections = []
    for name, entry in sorted(ports.items()):
        direction = {"input": "input", "output": "output"}.get(entry["direction"], "inout")
        width = f"[{max(entry['bits'])}:{min(entry['bits'])}] " if entry["bits"] else ""
        declarations.append(f"  {direction} {width}{name}")
        connections.append(f"    .{name}({name})")

    lines = [f"// Wrapper around the Liberty model {args.cell}, written by scripts/model_wrapper.py",
             f"module {args.module} ("]
    lines.append(",\n".join(declarations))
    lines += [");", "", f"  {args.cell} u_model (", ",\n".join(connections), "  );", "", "endmodule", ""]
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines))
    print(f"model wrapper: {len(ports)} ports of {args.cell}, wrote {args.out}")


if __name__ == "__main__":
    main()
