#!/usr/bin/env python3
# Interface figures of the top's Liberty model against flat timing

import argparse
import csv
import sys
from collections import defaultdict

COLUMNS = {"in": ("setup", "hold"), "out": ("latest clock-to-output", "earliest clock-to-output")}


def read_figures(path):
    figures = {}
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            key = (row["group"], row["port"], row["transition"])
            if row["setup_or_late_ps"] == "untimed":
                figures[key] = None
            else:
                figures[key] = (row["clock"], float(row["setup_or_late_ps"]), float(row["hold_or_early_ps"]))
    if not figures:
        sys.exit(f"compare: no figures in {path}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", nargs="+", required=True)
    parser.add_argument("--flat", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if not len(args.model) == len(args.flat) == len(args.corners):
        sys.exit("compare: give one model file and one flat file for each corner")

    lines = ["corner group    clocks (model/flat)  figure                     model worst  flat worst  "
             "largest difference  ports (both, model only, flat only)"]
    for corner, model_path, flat_path in zip(args.corners, args.model, args.flat):
        print(f"compare: {corner}: {model_path} against {flat_path}", flush=True)
        model = read_figures(model_path)
        flat = read_figures(flat_path)
        groups = defaultdict(lambda: {"both": [], "model": 0, "flat": 0, "clocks": set()})
        for key in sorted(set(model) | set(flat)):
            group = key[0]
            left, right = model.get(key), flat.get(key)
            if left and right:
                groups[group]["both"].append((key, left, right))
                groups[group]["clocks"].add(f"{left[0]}/{right[0]}")
            elif left:
                groups[group]["model"] += 1
            elif right:
                groups[group]["flat"] += 1
        for group, found in sorted(groups.items()):
            direction = group.rsplit("_", 1)[1]
            pairs = found["both"]
            counts = f"{len(pairs)}, {found['model']}, {found['flat']}"
            clocks = ",".join(sorted(found["clocks"])) or "-"
            for index, figure in enumerate(COLUMNS[direction]):
                if not pairs:
                    lines.append(f"{corner:6} {group:8} {clocks:20} {figure:26} {'-':>11} {'-':>11} {'-':>19}  {counts}")
                    continue
                pick = min if figure.startswith("earliest") else max
                model_worst = pick(left[index + 1] for _, left, _ in pairs)
                flat_worst = pick(right[index + 1] for _, _, right in pairs)
                key, left, right = max(pairs, key=lambda pair: abs(pair[1][index + 1] - pair[2][index + 1]))
                difference = left[index + 1] - right[index + 1]
                lines.append(f"{corner:6} {group:8} {clocks:20} {figure:26} {model_worst:11.1f} {flat_worst:11.1f} "
                             f"{difference:+9.1f} {key[1]:>9}  {counts}")
    lines.append("figures in ps; difference is model minus flat at the port with the largest one; "
                 "transitions counted apart")
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
