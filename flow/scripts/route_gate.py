# Global route gate before detailed routing

import glob
import math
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
# With several clocks the stage log gives no slack, so a level with several
# takes the worst setup slack from its own slow-corner timing summary.
totals = re.findall(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)", text, re.M)
if len(sys.argv) > 4:
    slacks = re.findall(r"^setup_worst_ps (-?[\d.]+)", open(sys.argv[4]).read(), re.M)
else:
    slacks = re.findall(r"FLW-0009\] Clock \S+ slack (-?[\d.]+)", text)
if not totals or not slacks:
    sys.exit(f"route gate: no congestion table or slack in {log_path}")
over_adjusted = int(totals[-1][2])
slack_ps = float(slacks[-1])
print(f"route gate: {over_adjusted} gcell edges over the adjusted capacity, setup slack {slack_ps:.1f} ps")

# hold each crowded edge to its real track count
# An edge over the adjusted capacity overflows only where it also uses up the
# reserved tracks. The adjusted capacity is the track count after the
# reserve, rounded down, so an edge of A adjusted tracks has at most
# ceil((A + 1) / (1 - reserve)) - 1 real ones; the gate passes an edge up to
# that count and leaves the rest to the detailed router's violation count.
if over_adjusted:
    found = sorted(glob.glob(os.path.join(reports, "congestion*.rpt")), key=os.path.getmtime)
    if not found:
        sys.exit(f"route gate: no congestion report in {reports}")
    edges = re.findall(r"capacity:(\d+) usage:(\d+)", open(found[-1]).read())
    if not edges:
        sys.exit(f"route gate: {found[-1]} lists no crowded edge")
    surely_free = 0
    for capacity, usage in edges:
        most_tracks = math.ceil((int(capacity) + 1) / (1.0 - reserve)) - 1
        if int(usage) > most_tracks:
            print(f"route gate: edge with {usage} wires on {capacity} adjusted tracks, at most {most_tracks} real")
            sys.exit("route gate: the global route overflows")
        if int(usage) <= int(capacity) / (1.0 - reserve):
            surely_free += 1
    print(f"route gate: {len(edges)} crowded edges within their real tracks, "
          f"{len(edges) - surely_free} of them only if the rounding left a spare track")

# allow at most 5% of the period of negative slack
if slack_ps < -0.05 * period_ps:
    sys.exit(f"route gate: setup slack {slack_ps:.1f} ps is more than 5% of the period short")
print("route gate: passed")
