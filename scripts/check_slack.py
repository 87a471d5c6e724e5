#!/usr/bin/env python3
# Setup slack of a flow stage

import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_reader import ROOT, CannotRun, Report, need_file, run_check

STAGE_NAMES = {"3_place": "placed", "4_cts": "cts", "5_1_grt": "grt"}


def read_summary(path):
    figures = {}
    for number, line in enumerate(need_file(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 2:
            raise CannotRun(f"{path}:{number}: unparsed line: {line}")
        if words[0] == "corner":
            figures["corner"] = words[1]
            continue
        try:
            figures[words[0]] = float(words[1])
        except ValueError:
            raise CannotRun(f"{path}:{number}: unparsed line: {line}")
    if "setup_worst_ps" not in figures:
        raise CannotRun(f"{path} gives no setup_worst_ps")
    return figures


def unconstrained_endpoints(path):
    """Reads the count from the flow's check_setup section of its floorplan log."""
    lines = need_file(path).read_text().splitlines()
    starts = [index for index, line in enumerate(lines) if line.strip().endswith("check_setup")]
    if not starts:
        raise CannotRun(f"{path} has no check_setup section")
    count = 0
    for line in lines[starts[0] + 2:]:
        if line.startswith("=====") or line.startswith("[INFO IFP"):
            break
        found = re.search(r"There (?:are|is) (\d+) unconstrained endpoints?", line)
        if found:
            count += int(found.group(1))
    return count


def pending_keys(path):
    keys = {}
    for line in need_file(path).read_text().splitlines():
        words = line.split(None, 1)
        if words and not words[0].startswith("#"):
            keys[words[0]] = words[1].strip() if len(words) > 1 else ""
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--stage", default="3_place")
    parser.add_argument("--corners", default="WC BC")
    parser.add_argument("--build", default=str(ROOT / "build/flow"))
    parser.add_argument("--pending", default=str(ROOT / "signoff/pending"))
    args = parser.parse_args()

    report = Report(f"slack {args.level} {args.stage}")
    level = Path(args.build) / args.level
    key = f"{STAGE_NAMES.get(args.stage, args.stage)}_setup_{args.level}"

    # Read each corner's summary, which must be newer than the stage's database
    database = need_file(level / "results/asap7" / args.level / "base" / f"{args.stage}.odb")
    worst = None
    for corner in args.corners.split():
        path = level / "timing" / args.stage / f"summary_{corner}.txt"
        figures = read_summary(path)
        report.item(f"fresh_{corner}", path.stat().st_mtime >= database.stat().st_mtime,
                    f"{path.name} {'newer' if path.stat().st_mtime >= database.stat().st_mtime else 'older'} "
                    f"than {database.name}")
        if figures.get("corner", corner) != corner:
            raise CannotRun(f"{path} is for corner {figures['corner']}")
        setup = figures["setup_worst_ps"]
        report.note(f"{corner}: setup {setup:.1f} ps, tns {figures.get('setup_tns_ps', float('nan')):.1f} ps "
                    f"({path})")
        worst = setup if worst is None else min(worst, setup)

    # Negative setup slack passes only while signoff/pending lists it
    if worst < 0:
        listed = pending_keys(args.pending)
        if key in listed:
            report.item("setup", True, f"worst {worst:.1f} ps, listed in {args.pending} as {key}: {listed[key]}")
        else:
            report.item("setup", False, f"worst {worst:.1f} ps, and {args.pending} does not list {key}")
    else:
        listed = pending_keys(args.pending) if Path(args.pending).is_file() else {}
        report.item("setup", key not in listed,
                    f"worst {worst:.1f} ps" + (f"; remove the row {key} from {args.pending}" if key in listed else ""))

    # Unconstrained endpoints, as the flow's check_setup lists them
    log = level / "logs/asap7" / args.level / "base/2_1_floorplan.log"
    # The flow counts them under its layout constraints with ideal clocks; the
    # sign-off's early run in CI judges every mode's own constraints, so the
    # flow's count is shown here and not judged.
    count = unconstrained_endpoints(log)
    report.note(f"{count} unconstrained endpoints under the layout constraints ({log}), not judged here")
    return report.finish()


if __name__ == "__main__":
    run_check(main)
