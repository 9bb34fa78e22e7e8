#!/usr/bin/env bash
# Ester-DFT synthesis run
set -u

file_list=$1
constraints=$2
out_dir=$3
threads=$4
log=$out_dir/synthesis.log

mkdir -p "$out_dir"
rm -f "$out_dir/run.json"

# Run synthesis
echo "synthesis: $(wc -l < "$file_list") RTL files, $threads threads, log in $log"
gatesyn --run-record "$out_dir/run.json" tools/synthesis.tcl \
    "$file_list" "$constraints" "$out_dir" "$threads" > "$log" 2>&1
status=$?
if [ $status -ne 0 ]; then
    grep -E '^(ERROR|Error)' "$log" | head -20
    tail -5 "$log"
    echo "synthesis: failed with exit code $status"
    exit 1
fi

# Refuse constraints that synthesis could not apply
# SDC-002 marks an SDC line that failed or matched nothing.
if grep -q 'SDC-002' "$log"; then
    grep 'SDC-002' "$log" | head -20
    echo "synthesis: constraints that were not applied, see $log"
    exit 1
fi

# Show the outcome
grep -E 'FLOW-04[0-2]|PROOF-001|OUT-0' "$log"
echo "synthesis: wrote $out_dir/ester_dft.v"
