#!/usr/bin/env bash
# Ester-DFT equivalence run
set -u

netlist=$1
synthesized=$2
hints=$3
file_list=$4
out_dir=$5
threads=$6
top=ester_dft
lib_dir=$PLATFORM_DIR/lib/NLDM
libraries=($(ls "$lib_dir"/asap7sc7p5t_*_LVT_SS_nldm_* "$lib_dir"/asap7sc7p5t_*_SLVT_SS_nldm_* | grep -v FAKE) "$lib_dir/fakeram_256x64.lib")
quoted=$(printf "'%s', " "${libraries[@]}")

for file in "$netlist" "$synthesized" "$file_list"; do
    [ -s "$file" ] || { echo "equivalence: missing $file"; exit 1; }
done
[ -d "$hints" ] || { echo "equivalence: missing hints folder $hints"; exit 1; }

# Work in real folders with the inputs one folder below, as the checker requires
mkdir -p "$out_dir"
work=$(realpath "$out_dir")
rm -rf "$work/rtl" "$work/layout"
mkdir -p "$work/rtl/in" "$work/layout/in"

# Copy a netlist without the scan outputs, which the chains drive
strip_scan() {
    python3 - "$1" "$2" $top <<'PYTHON'
import re
import sys
source, target, top = sys.argv[1:]
text = open(source).read()
header = re.search(rf"\bmodule\s+{top}\s*\((.*?)\);", text, flags=re.S)
if not header:
    sys.exit(f"equivalence: no module {top} in {source}")
ports = [port.strip() for port in header[1].split(",") if port.strip() != "scan_out"]
text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
text, count = re.subn(r"\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;", lambda found: "wire " + (found[1] or "") + "scan_out;", text)
if count != 1:
    sys.exit(f"equivalence: {source} declares scan_out {count} times")
open(target, "w").write(text)
PYTHON
}

# Fill a job template and run it; only exit 0 is a pass
prove() {
    local folder=$1 template=$2
    sed -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|${quoted%, }|" -e "s|@THREADS@|$threads|" \
        "$template" > "$folder/job.yaml"
    (cd "$folder" && eqcheck --config job.yaml > run.log 2>&1)
    local status=$?
    grep -E 'Verdict|differen' "$folder/run.log" | tail -5
    return $status
}

# The RTL against the synthesized netlist, guided by the synthesis hints
echo "equivalence: reference from $(wc -l < "$file_list") RTL files"
lib_words=()
for lib in "${libraries[@]}"; do lib_words+=(--lib "$lib"); done
gatesyn ref --top $top "${lib_words[@]}" --remove-port scan_out --threads "$threads" \
    --findings "$work/rtl/in/reference.found" -o "$work/rtl/in/reference.v" $(cat "$file_list") \
    > "$work/rtl/reference.log" 2>&1 || { tail -20 "$work/rtl/reference.log"; echo "equivalence: reference failed"; exit 1; }
cp -r "$hints" "$work/rtl/in/hints"
strip_scan "$synthesized" "$work/rtl/in/synthesized.v" || exit 1

# Refuse reads past the end of an array, and show the other unknowns, which
# the proof keeps exact
if grep -qE '^x Index ' "$work/rtl/in/reference.found"; then
    grep 'SV-276' "$work/rtl/reference.log" | head -20
    echo "equivalence: FAIL, the RTL reads past the end of an array"
    exit 1
fi
if grep -qE '^(x|undriven|full_case|parallel_case|z) ' "$work/rtl/in/reference.found"; then
    echo "equivalence: unknown values in the RTL, which the netlist must match whatever they hold:"
    grep -E '^(x|undriven|full_case|parallel_case|z) ' "$work/rtl/in/reference.found" | head -20
fi

echo "equivalence: proving $synthesized against the RTL"
if ! prove "$work/rtl" tools/equivalence_rtl.yaml; then
    echo "equivalence: FAIL, see $work/rtl/equivalence.log"
    exit 1
fi

# The synthesized netlist against the layout's, register by register
strip_scan "$synthesized" "$work/layout/in/synthesized.v" || exit 1
strip_scan "$netlist" "$work/layout/in/netlist.v" || exit 1
echo "equivalence: proving $netlist against $synthesized"
if ! prove "$work/layout" tools/equivalence_layout.yaml; then
    echo "equivalence: FAIL, see $work/layout/equivalence.log"
    exit 1
fi
echo "equivalence: PASS"
