#!/bin/bash
# usage: compare_traces.sh REFERENCE TRACE
# Each line is one transferred beat: cycle, kind, x, y, label, abundances, flags.
set -u
reference=$1
trace=$2

for file in "$reference" "$trace"; do
    if [ ! -s "$file" ]; then
        echo "compare_traces: $file is missing or empty"
        exit 1
    fi
    if grep -qvE '^TRACE [0-9]+ [01] [0-9]+ [0-9]+ [0-9]+ [0-9a-f]{32} [0-9a-f]$' "$file"; then
        echo "compare_traces: $file has a line that is not a beat"
        exit 1
    fi
done

if ! cmp -s "$reference" "$trace"; then
    echo "compare_traces: the beats differ"
    diff "$reference" "$trace" | head -6
    exit 1
fi
echo "compare_traces: $(wc -l < "$trace") beats equal, cycle for cycle"
