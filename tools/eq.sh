#!/usr/bin/env bash
# tools/eq.sh NETLIST FOLDER [STAGES [RTL]]
set -euo pipefail

netlist=$(realpath "$1")
stages=$(realpath "${3:-$BUILD/synth_stages}")
rtl=$(realpath "${4:-rtl}")
root=$(pwd)
work=$(realpath -m "$2")
rm -rf "$work/in"
mkdir -p "$work/in"

# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real
# folder with its inputs one level below
libraries=()
for lib in $LIB_FILES; do
    libraries+=(--lib "$lib")
done
(cd "$root" && $EQ_REF --top "$DESIGN" -G "RMAX=$RMAX" "${libraries[@]}" \
    --remove-port scan_out --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$rtl"/*.v)
touch "$work/in/ref.v.boxes"

# the scan outputs are not in the reference, so the copy of the netlist loses them too
python3 - "$netlist" "$work/in/net.v" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
header_end = text.index(";", text.index("module "))
header = re.sub(r",\s*scan_out\b", "", text[:header_end])
body = re.sub(r"\boutput(\s+\[\d+:\d+\])?\s+scan_out\s*;", r"wire\1 scan_out;", text[header_end:], count=1)
open(sys.argv[2], "w").write(header + body)
PYTHON
cp -r "$stages" "$work/in/stages"

# An x of the RTL (a read past the end of an array, say) lets any value pass, as synthesis may
# choose one there.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
    golden_x=dont_care
fi

library_list=$(printf "'%s', " $LIB_FILES)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: [${library_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'ring_clk']
reset: {rst_n: 0, ring_rst_n: 0}
reset_cycles: 4
constants: {scan_en: 0}
control_rule: off
hints: ['in/stages']
threads: $THREADS
budget_wall_s: $EQ_WALL_S
report_json: report.json
log_file: eqcheck.log
JOB

# The job's own budget ends a search as no answer (exit 2). The outer limit only guards against a
# run that hangs past it.
cd "$work"
timeout --kill-after=60 $((EQ_WALL_S + 600)) $EQ_TOOL --config job.yaml
