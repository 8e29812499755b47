#!/bin/bash
# usage: lockstep.sh FROZEN_COMMIT OUT_DIR THREADS RTL_DIR [CASE [TESTBENCH CASE_DIR]]
# Runs the testbench on the frozen RTL and on the current RTL and requires
# the two to deliver the same beats in the same cycles. A revision with its
# own testbench and cases names them for the current side.
# FROZEN_DEFINES lists NAME=VALUE defines for the frozen RTL, whose
# testbench and cases are then the current side's. CURRENT_DEFINES lists
# NAME=VALUE defines for the current RTL. PERIOD_NS sets the bench's core
# period, 7.512 ns unless given.
set -euo pipefail
frozen=$1
out=$2
threads=$3
rtl_dir=$4
case_name=${5:-workload}
testbench=${6:-tb/horsham_sue_tb.sv}
case_dir=${7:-tests/cases}

mkdir -p "$out"
rm -rf "$out/frozen" "$out"/*.trace "$out"/*.log
mkdir -p "$out/frozen"
git archive "$frozen" rtl | tar -x -C "$out/frozen"

frozen_testbench=tb/horsham_sue_tb.sv
frozen_cases=tests/cases
frozen_defines=()
if [ -n "${FROZEN_DEFINES:-}" ]; then
    for define in $FROZEN_DEFINES; do
        frozen_defines+=("+define+$define")
    done
    frozen_testbench=$testbench
    frozen_cases=$case_dir
fi
defines=()
for define in ${CURRENT_DEFINES:-}; do
    defines+=("+define+$define")
done

scripts/build_bench.sh "$out/frozen_bench" "$threads" "${frozen_defines[@]}" "$out"/frozen/rtl/*.sv "$frozen_testbench"
scripts/build_bench.sh "$out/current_bench" "$threads" "${defines[@]}" "$rtl_dir"/*.sv "$testbench"

for side in frozen current; do
    directory=$frozen_cases
    if [ "$side" = current ]; then
        directory=$case_dir
    fi
    "$out/${side}_bench/obj/bench" +case="$case_name" +case_dir="$directory" +trace +period_ns="${PERIOD_NS:-7.512}" \
        > "$out/$side.log" 2>&1 || true
    verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$out/$side.log" | tail -1)
    if [ "$verdict" != "BENCH PASS" ]; then
        echo "lockstep: the $side RTL fails the bench on $case_name"
        exit 1
    fi
    grep '^TRACE ' "$out/$side.log" > "$out/$side.trace"
done

scripts/compare_traces.sh "$out/frozen.trace" "$out/current.trace"
echo "lockstep: $case_name on the current RTL equals the frozen RTL's ($frozen)"
