#!/bin/bash
set -euo pipefail

netlist=$(realpath "$1")
stages=$(realpath "$2")
work=$(realpath -m "$3")
shift 3
rtl=()
for file in "$@"; do
    rtl+=("$(realpath "$file")")
done
platform=$FLOW_HOME/platforms/ihp-sg13g2
libs=("$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
      "$platform/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib"
      "$platform/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib")

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with its inputs one level down.
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"
cp -r "$stages" in/stages

# REFERENCE
# scan_out is tied low in the RTL and carries the chains in the layout, so
# both sides lose it; scan_en is held low.
lib_words=()
for lib in "${libs[@]}"; do
    lib_words+=(--lib "$lib")
done
gatesyn ref --top horsham_sue "${lib_words[@]}" --remove-port scan_out --findings findings.txt \
    -o in/ref.v "${rtl[@]}" > ref.log 2>&1

# An x that the RTL leaves open may take any value in the netlist.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' findings.txt; then
    golden_x=dont_care
    echo "eqcheck: the reference leaves values open, so they are taken as don't care:"
    grep -E '^(x|undriven|full_case|parallel_case)\b' findings.txt
fi

# NETLIST
python3 - "$netlist" in/net.v <<'PY'
import re
import sys
text = open(sys.argv[1]).read()
head, rest = text.split(");", 1)
ports = [port.strip() for port in head.split("(", 1)[1].split(",")]
head = head.split("(", 1)[0] + "(" + ",\n    ".join(port for port in ports if port != "scan_out")
rest, count = re.subn(r"^ output \[9:0\] scan_out;", " wire [9:0] scan_out;", rest, count=1, flags=re.M)
if count != 1:
    sys.exit("no scan_out output in the netlist")
open(sys.argv[2], "w").write(head + ");" + rest)
PY

# JOB
# Several clocks need control_rule off; glitches and crossings are left to
# the sign-off crossing check.
cat > job.yaml <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'horsham_sue'
verilog_design2_top: 'horsham_sue'
liberty_files: ['${libs[0]}', '${libs[1]}', '${libs[2]}']
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'raw_clk', 'cfg_clk']
constants: {scan_en: 0}
control_rule: off
hints: ['in/stages']
threads: ${THREADS:-4}
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

eqcheck --config job.yaml
