#!/bin/bash
# usage: lockstep_forms.sh RELEASE_COMMIT OUT_DIR THREADS SOURCES
set -euo pipefail
release=$1
out=$2
threads=$3
sources=$4

shifts="0 1 3 7"
cases="tests/cases:workload tests/cases/late_change:core_reset tests/cases/late_change:port_resets
    tests/cases/late_change:registers tests/cases/late_change:late_change"

rm -rf "$out"
mkdir -p "$out/released" "$out/cases" "$out/runs"

# RELEASED FORM
# The frozen base of the release with its own patches, as eco-sources applies them.
git archive "$release" rtl model tb | tar -x -C "$out/released"
for name in model rtl tb; do
    git show "$release:eco/$name.patch" | patch -d "$out/released" -p1 -s --no-backup-if-mismatch
done

# BENCHES
scripts/build_bench.sh "$out/released_bench" "$threads" "$out"/released/rtl/*.sv "$out/released/tb/horsham_sue_tb.sv"
scripts/build_bench.sh "$out/current_bench" "$threads" "$sources"/rtl/*.sv "$sources/tb/horsham_sue_tb.sv"

# CASES
# Each copy of a case with SHIFT forced gets its read data and expected
# results from the model, so the bench must pass on both sides for every run.
runs=""
for entry in $cases; do
    case_name=${entry#*:}
    python3 scripts/shift_variants.py --model "$sources/model" --case-dir "${entry%%:*}" --case "$case_name" \
        --out "$out/cases" --shifts $shifts
    for shift in $shifts; do
        runs="$runs ${case_name}_shift$shift"
    done
    runs="$runs $case_name"
done

# RUNS
failed=0
count=0
for run in $runs; do
    count=$((count + 1))
    for side in released current; do
        log=$out/runs/$run.$side.log
        "$out/${side}_bench/obj/bench" +case="$run" +case_dir="$out/cases" +trace +period_ns=7.512 > "$log" 2>&1 || true
        verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -1 || true)
        if [ "$verdict" != "BENCH PASS" ]; then
            echo "lockstep-forms: the $side form fails the bench on $run"
            grep -E '^ERROR' "$log" | head -3 || true
            failed=1
        fi
        grep '^TRACE ' "$log" > "$out/runs/$run.$side.trace" || true
    done
    if ! result=$(scripts/compare_traces.sh "$out/runs/$run.released.trace" "$out/runs/$run.current.trace"); then
        echo "lockstep-forms: $run differs between the forms"
        echo "$result"
        failed=1
        continue
    fi

    # A forced SHIFT shows in the results wherever the model refuses an early retirement.
    base=${run%_shift*}_shift0
    changed=$(diff "$out/runs/$base.current.trace" "$out/runs/$run.current.trace" | grep -c '^>' || true)
    echo "lockstep-forms: $run ${result#compare_traces: }, $changed beats differ from ${base}"
done

if [ "$failed" -ne 0 ]; then
    echo "lockstep-forms: the forms differ or a bench failed"
    exit 1
fi
echo "lockstep-forms: $count runs, the form released in $release and the current one deliver the same beats"
