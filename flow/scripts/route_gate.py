# Global route gate before detailed routing

import glob
import os
import re
import sys

# The stock flow keeps a stage's reports beside its logs, and its global route
# keeps 25% of each layer's tracks in reserve unless told otherwise.
log_path = sys.argv[1]
period_ps = float(sys.argv[2])
reserve = float(sys.argv[3]) if len(sys.argv) > 3 else 0.25
reports = os.path.dirname(log_path).replace("/logs/", "/reports/")
text = open(log_path).read()

# read the last congestion table and the slack after repair
totals = re.findall(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)", text, re.M)
slacks = re.findall(r"FLW-0009\] Clock \S+ slack (-?[\d.]+)", text)
if not totals or not slacks:
    sys.exit(f"route gate: no congestion table or slack in {log_path}")
over_adjusted = int(totals[-1][2])
slack_ps = float(slacks[-1])
print(f"route gate: {over_adjusted} gcell edges over the adjusted capacity, setup slack {slack_ps:.1f} ps")

# hold each crowded edge to its real track count
# An edge over the adjusted capacity overflows only where it also uses up the
# reserved tracks.
if over_adjusted:
    found = sorted(glob.glob(os.path.join(reports, "congestion*.rpt")), key=os.path.getmtime)
    if not found:
        sys.exit(f"route gate: no congestion report in {reports}")
    edges = re.findall(r"capacity:(\d+) usage:(\d+)", open(found[-1]).read())
    if not edges:
        sys.exit(f"route gate: {found[-1]} lists no crowded edge")
    for capacity, usage in edges:
        tracks = int(capacity) / (1.0 - reserve)
        print(f"route gate: edge with {usage} wires on {capacity} adjusted, {tracks:.1f} real tracks")
        if int(usage) > tracks:
            sys.exit("route gate: the global route overflows")

# allow at most 5% of the period of negative slack
if slack_ps < -0.05 * period_ps:
    sys.exit(f"route gate: setup slack {slack_ps:.1f} ps is more than 5% of the period short")
print("route gate: passed")
