# Failing paths by register
# Sourced by flow/scripts/one_corner.tcl after the timing summary, with $out
# and $corner set. The layout tool's own report tells for each failing
# register whether logic, wire or skew is at fault.

report_failing_paths -format tsv -slack_max 0 -file $out/failing_$corner.tsv
