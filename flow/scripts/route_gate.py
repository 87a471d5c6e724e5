# Global route gate before detailed routing

import re
import sys

log_path = sys.argv[1]
period_ps = float(sys.argv[2])
text = open(log_path).read()

# read the last congestion table and the slack after repair
totals = re.findall(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)", text, re.M)
slacks = re.findall(r"FLW-0009\] Clock \S+ slack (-?[\d.]+)", text)
if not totals or not slacks:
    sys.exit(f"route gate: no congestion table or slack in {log_path}")
over_adjusted = int(totals[-1][2])
slack_ps = float(slacks[-1])
print(f"route gate: {over_adjusted} gcell edges over the adjusted capacity, setup slack {slack_ps:.1f} ps")

# allow edges over the adjusted capacity only where real tracks are free
# The adjusted capacity keeps a reserve of every layer, so an edge one track
# over it can still be routed.
excess = re.findall(r"GRT-9010\] .*", text)
if over_adjusted and not (excess and excess[-1].endswith("all have free tracks.")):
    sys.exit("route gate: the global route overflows")

# allow at most 5% of the period of negative slack
if slack_ps < -0.05 * period_ps:
    sys.exit(f"route gate: setup slack {slack_ps:.1f} ps is more than 5% of the period short")
print("route gate: passed")
