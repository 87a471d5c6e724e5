#!/usr/bin/env bash
# Equivalence of a netlist with the RTL
# Usage: tools/equivalence.sh OUT TOP NETLIST STAGES "RTL" "LIBS" "CLOCKS" "CONSTANTS" "REMOVED_PORTS" THREADS
# CONSTANTS is a list of name=value, REMOVED_PORTS the outputs that the netlist
# drives otherwise than the RTL (scan outputs once stitched).
set -euo pipefail

out=$(realpath -m "$1")
top=$2
netlist=$(realpath "$3")
stages=$(realpath "$4")
rtl=$(for file in $5; do realpath "$file"; done)
libs=$6
clocks=$7
constants=$8
removed=$9
threads=${10}

# the checker refuses links and inputs in its working folder
mkdir -p "$out/in"
cd "$out"
echo "equivalence of $top: reference from the RTL"
remove_args=()
for port in $removed; do remove_args+=(--remove-port "$port"); done
lib_args=()
for lib in $libs; do lib_args+=(--lib "$lib"); done
gatesyn ref --top "$top" "${lib_args[@]}" --ignore-assertions --threads "$threads" \
    --findings in/ref.found "${remove_args[@]}" -o in/ref.v $rtl > ref.log 2>&1

# drop the removed outputs from a copy of the netlist
cp "$netlist" in/net.v
if [ -n "$removed" ]; then
    python3 "$(dirname "$0")/../flow/scripts/drop_outputs.py" in/net.v $removed
fi
rm -rf in/stages
cp -r "$stages" in/stages

# write the job
list() { local first=1; printf '['; for item in "$@"; do [ $first = 1 ] || printf ', '; printf "'%s'" "$item"; first=0; done; printf ']'; }
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: $(list $libs)"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: $(list $clocks)"
    if [ -n "$constants" ]; then
        printf 'constants: {'
        sep=''
        for pair in $constants; do printf '%s%s: %s' "$sep" "${pair%%=*}" "${pair#*=}"; sep=', '; done
        echo '}'
    fi
    if [ "$(echo $clocks | wc -w)" -gt 1 ]; then echo "control_rule: off"; fi
    echo "hints: ['in/stages']"
    echo "report_json: 'report.json'"
    echo "budget_wall_s: 3000"
    echo "threads: $threads"
} > job.yaml

echo "equivalence of $top: checking $(basename "$netlist")"
set +e
eqcheck --config job.yaml > eqcheck.log 2>&1
status=$?
set -e
tail -5 eqcheck.log
if [ $status -ne 0 ]; then
    echo "equivalence of $top: FAILED (exit $status), see $out/eqcheck.log"
    exit 1
fi
echo "equivalence of $top: passed"
