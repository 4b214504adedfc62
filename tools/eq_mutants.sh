#!/usr/bin/env bash
# tools/eq_mutants.sh PATCH NETLIST FOLDER [STAGES]
set -euo pipefail

patch_file=$(realpath "$1")
netlist=$(realpath "$2")
stages=$(realpath "${4:-$BUILD/synth_stages}")
root=$(pwd)
work=$(realpath -m "$3")
rm -rf "$work/in" "$work/src"
mkdir -p "$work/in" "$work/src"

# The mutant is made in a copy of the RTL. The netlist was synthesized from the unchanged RTL, and
# tools/eq.sh proves it equal to that, so a pass here makes the mutant equal to the RTL as well.
cp -r "$root/rtl" "$work/src/rtl"
(cd "$work/src" && patch -s -p1 < "$patch_file")
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real
# folder with its inputs one level below
libraries=()
for lib in $LIB_FILES; do
    libraries+=(--lib "$lib")
done
(cd "$work/src" && $EQ_REF --top "$DESIGN" -G "RMAX=$RMAX" "${libraries[@]}" \
    --remove-port scan_out --findings "$work/in/mutant.findings" -o "$work/in/mutant.v" rtl/*.v)
touch "$work/in/mutant.v.boxes"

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

golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/mutant.findings"; then
    golden_x=dont_care
fi

library_list=$(printf "'%s', " $LIB_FILES)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/mutant.v', 'in/mutant.v.boxes']
  - ['in/net.v', 'in/mutant.v.boxes']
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

cd "$work"
$EQ_TOOL --config job.yaml
