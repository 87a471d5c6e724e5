#!/usr/bin/env python3
# SLVT share of a level's standard cells

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_reader import ROOT, CannotRun, Def, Report, matches, need_file, read_targets, run_check, target

# ASAP7 cell names end in the threshold flavour: R, L, SL, or SRAM.
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = ["TAPCELL*", "FILLER*", "DECAP*"]

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri",
                "parameter", "localparam", "module", "endmodule", "`timescale"}
INSTANCE = re.compile(r"(\\\S+|[A-Za-z_][\w$]*)\s*(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*(\s*\[\d+\])?)\s*\(.*\)",
                      re.DOTALL)


def netlist_masters(path, top):
    """Counts the masters of a flat or hierarchical Verilog netlist, from its top module down."""
    text = need_file(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\bendmodule\b", ";endmodule;", text)
    modules = {}
    current = None
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        first = statement.split(None, 1)[0]
        if first == "module":
            name = re.match(r"module\s+(\\\S+|[\w$]+)", statement)
            if not name:
                raise CannotRun(f"{path}: unparsed module header: {statement[:80]}")
            current = modules.setdefault(name.group(1), Counter())
        elif first == "endmodule":
            current = None
        elif first in DECLARATIONS or first.startswith("`"):
            continue
        else:
            found = INSTANCE.fullmatch(statement)
            if not found or current is None:
                raise CannotRun(f"{path}: unparsed statement: {statement[:80]}")
            current[found.group(1)] += 1
    if top not in modules:
        raise CannotRun(f"{path} has no module {top}")

    # Expand submodules into their cells
    def flatten(name, depth):
        if depth > 64:
            raise CannotRun(f"{path}: module {name} instantiates itself")
        counts = Counter()
        for master, count in modules[name].items():
            if master in modules:
                for inner, inner_count in flatten(master, depth + 1).items():
                    counts[inner] += count * inner_count
            else:
                counts[master] += count
        return counts
    return flatten(top, 0)


def layout_masters(path, level):
    layout = Def(path)
    if layout.design != level:
        raise CannotRun(f"{path} holds {layout.design}, not {level}")
    return Counter(component.master for component in layout.components.values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("design", help="placed DEF or Verilog netlist")
    parser.add_argument("--targets", default=str(ROOT / "scripts/check_targets.toml"))
    args = parser.parse_args()

    report = Report(f"slvt {args.level}")
    limit = target(read_targets(args.targets, args.level), "slvt_max_pct")
    report.note(f"reading {args.design}")
    if args.design.endswith(".def"):
        masters = layout_masters(args.design, args.level)
    elif args.design.endswith((".v", ".sv")):
        masters = netlist_masters(args.design, args.level)
    else:
        raise CannotRun(f"{args.design} is neither a DEF nor a Verilog netlist")

    # Count the cells by flavour
    flavours = Counter()
    physical = 0
    others = Counter()
    for master, count in masters.items():
        found = FLAVOUR.search(master)
        if not found:
            others[master] += count
        elif matches(master, PHYSICAL):
            physical += count
        else:
            flavours[found.group(1)] += count
    cells = sum(flavours.values())
    report.note(f"{cells} standard cells by flavour: "
                + ", ".join(f"{name} {count}" for name, count in sorted(flavours.items())))
    report.note(f"{physical} tap, fill and decap cells and {sum(others.values())} macros left out")
    if cells == 0:
        raise CannotRun(f"no standard cells in {args.design}")

    share = 100.0 * flavours["SL"] / cells
    report.item("slvt_share", share <= limit, f"{flavours['SL']} of {cells} cells, {share:.2f}%, limit {limit}%")
    return report.finish()


if __name__ == "__main__":
    run_check(main)
