#!/usr/bin/env bash
# Equivalence of a netlist with the RTL
# Usage: tools/equivalence.sh OUT TOP NETLIST STAGES "RTL" "LIBS" "CLOCKS" "CONSTANTS" "REMOVED_PORTS" THREADS
# CONSTANTS is a list of name=value, REMOVED_PORTS the outputs that the netlist
# drives otherwise than the RTL (scan outputs once stitched). EQUIVALENCE_BUDGET_S
# bounds the proof in seconds (3000 unless set).
set -euo pipefail

if [ $# -ne 10 ]; then
    echo "equivalence: 10 arguments expected, $# given" >&2
    exit 1
fi
tools=$(cd "$(dirname "$0")" && pwd)
top=$2

# check the inputs before anything runs
missing=0
for file in "$3" "$4" $5 $6; do
    if [ ! -e "$file" ]; then
        echo "equivalence of $top: missing input $file"
        missing=1
    fi
done
if [ $missing -ne 0 ]; then
    echo "equivalence of $top: FAILED, inputs missing"
    exit 1
fi

out=$(realpath -m "$1")
netlist=$(realpath "$3")
stages=$(realpath "$4")
rtl=$(for file in $5; do realpath "$file"; done)
libs=$(for file in $6; do realpath "$file"; done)
clocks=$7
constants=$8
removed=$9
threads=${10}
budget=${EQUIVALENCE_BUDGET_S:-3000}

# start clean, since the checker refuses links and inputs in its working folder
rm -rf "$out"
mkdir -p "$out/in"
cd "$out"
start=$(date +%s)

# write the reference from the RTL
echo "equivalence of $top: reference from the RTL ($(echo $rtl | wc -w) files)"
remove_args=()
for port in $removed; do remove_args+=(--remove-port "$port"); done
lib_args=()
for lib in $libs; do lib_args+=(--lib "$lib"); done
if ! gatesyn ref --top "$top" "${lib_args[@]}" --ignore-assertions --threads "$threads" \
    --findings in/ref.found "${remove_args[@]}" -o in/ref.v $rtl > ref.log 2>&1; then
    tail -5 ref.log
    echo "equivalence of $top: FAILED, no reference, see $out/ref.log"
    exit 1
fi

# copy the netlist without the removed outputs, and the stages
echo "equivalence of $top: copying $netlist"
cp "$netlist" in/net.v
if [ -n "$removed" ]; then
    python3 "$tools/../flow/scripts/drop_outputs.py" in/net.v $removed
fi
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
        separator=''
        for pair in $constants; do printf '%s%s: %s' "$separator" "${pair%%=*}" "${pair#*=}"; separator=', '; done
        echo '}'
    fi
    if [ "$(echo $clocks | wc -w)" -gt 1 ]; then echo "control_rule: off"; fi
    echo "hints: ['in/stages']"
    echo "report_json: 'report.json'"
    echo "budget_wall_s: $budget"
    echo "threads: $threads"
} > job.yaml

# run the proof
# The outer time-out backs up the checker's own budget, so a hang also fails.
echo "equivalence of $top: proving, at most $budget s on $threads threads"
set +e
timeout $((budget + 600)) eqcheck --config job.yaml > eqcheck.log 2>&1
status=$?
set -e
seconds=$(( $(date +%s) - start ))
grep -E "Verdict|suspect" eqcheck.log | tail -3 || true
if [ $status -ne 0 ]; then
    echo "equivalence of $top: FAILED (exit $status) after $seconds s, see $out/eqcheck.log"
    exit 1
fi
echo "equivalence of $top: passed in $seconds s"
