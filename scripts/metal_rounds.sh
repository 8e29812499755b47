#!/bin/bash
set -euo pipefail
base=$1
metal=$2
eco_flow=$3
rounds=$4
: "${LAYOUT_RUN:?}" "${PATCH:?}" "${LIBERTY:?}" "${SPARE_TYPES:?}" "${SLACK_WEIGHT:?}" "${TECH_LEF:?}" "${CELL_LEF:?}"

# $1 script, $2 log; FLOW_BUILD and METAL_BUILD come from the caller
layout() {
    if ! $LAYOUT_RUN "$1" > "$2" 2>&1; then
        tail -20 "$2"
        return 1
    fi
}

route() {
    local dir=$1
    cp "$dir/touched_nets.txt" "$dir/route_nets.txt"
    for attempt in 1 2 3 4 5; do
        python3 scripts/metal_route.py hold --def "$dir/patched.def" --nets "$dir/route_nets.txt" --tech-lef "$TECH_LEF" \
            --output "$dir/metal_route_held.def" > "$dir/hold.log" || return 1
        if FLOW_BUILD=$dir $LAYOUT_RUN flow/metal_route.tcl > "$dir/metal_route.log" 2>&1 &&
            ! grep -q '^violation type' "$dir/metal_route_drc.rpt"; then
            break
        fi
        python3 scripts/metal_route.py blockers --def "$dir/patched.def" --nets "$dir/route_nets.txt" --tech-lef "$TECH_LEF" \
            --cell-lef "$CELL_LEF" --log "$dir/metal_route.log" --drc "$dir/metal_route_drc.rpt" || return 1
    done
    python3 scripts/metal_route.py splice --def "$dir/patched.def" --nets "$dir/route_nets.txt" --tech-lef "$TECH_LEF" \
        --routed "$dir/metal_route_routed.def" --drc "$dir/metal_route_drc.rpt" --output "$dir/routed.def" \
        --report "$dir/metal_route.rpt" > /dev/null
}

# ROUNDS
# Round 0 weighs the nets by logic depth alone, and every later round also by
# the worst setup slack that each net had in any round before. A later round
# starts from the best round so far and anneals at a low temperature, so the
# rounds refine one assignment. The round with the best worst slack is kept.
rm -f "$metal/slack.txt" "$metal/rounds.txt"
best=""
for round in $(seq 0 $((rounds - 1))); do
    dir=$metal/round_$round
    rm -rf "$dir"
    mkdir -p "$dir/flow"
    slack=()
    if [ -s "$metal/slack.txt" ]; then
        slack=(--slack "$metal/slack.txt")
    fi
    start=()
    if [ -n "$best" ]; then
        start=(--start "$metal/round_$best/spare_eco.json" --start-temperature 5)
    fi

    # MAP, WIRE AND ROUTE
    python3 scripts/spare_eco.py --patch "$PATCH" --def "$base/final.def" \
        --islands "$base/spare_islands.txt" --liberty "$LIBERTY" --types "$SPARE_TYPES" --slack-weight "$SLACK_WEIGHT" \
        --work "$dir/map" --tcl "$dir/metal_patch.tcl" \
        --report "$dir/spare_eco.json" "${slack[@]}" "${start[@]}" > "$dir/spare_eco.log"
    FLOW_BUILD=$base METAL_BUILD=$dir layout flow/metal_eco.tcl "$dir/metal_eco.log"
    # A round whose routing cannot be spliced back is left out, and the
    # next one starts again from the best so far.
    if ! route "$dir"; then
        echo "round $round left out: its routing could not be spliced back" | tee -a "$metal/rounds.txt"
        continue
    fi
    FLOW_BUILD=$dir/flow METAL_BUILD=$dir layout flow/metal_finish.tcl "$dir/flow/finish.log"
    FLOW_BUILD=$dir/flow METAL_BUILD=$dir layout flow/metal_slack.tcl "$dir/slack.log"

    # Each net keeps the worst slack it had in any round.
    python3 - "$metal/slack.txt" "$dir/net_slack.txt" <<'EOF'
import sys
worst = {}
for path in sys.argv[1:]:
    try:
        with open(path) as handle:
            for line in handle:
                name, value = line.split()
                worst[name] = min(worst.get(name, float("inf")), float(value))
    except FileNotFoundError:
        pass
with open(sys.argv[1], "w") as handle:
    handle.write("".join(f"{name} {value:.4f}\n" for name, value in sorted(worst.items())))
EOF

    wns=$(awk '$1 == "wns" && $2 == "max" {print $3}' "$dir/flow/finish.log")
    tns=$(awk '$1 == "tns" && $2 == "max" {print $3}' "$dir/flow/finish.log")
    if [ -z "$wns" ] || [ -z "$tns" ]; then
        echo "metal rounds: round $round reports no worst or total slack"
        exit 1
    fi
    echo "round $round wns $wns tns $tns $(head -1 "$dir/spare_eco.log")" | tee -a "$metal/rounds.txt"
    if [ -z "$best" ] || awk -v a="$wns" -v b="$best_wns" -v c="$tns" -v d="$best_tns" \
        'BEGIN { exit !(a > b || (a == b && c > d)) }'; then
        best=$round
        best_wns=$wns
        best_tns=$tns
    fi
done

# The best round becomes the revision's layout.
echo "best round $best" | tee -a "$metal/rounds.txt"
mkdir -p "$eco_flow"
for file in final.odb final.def final.v final.spef final_slow.spef final_typ.spef final_fast.spef finish.log; do
    cp "$metal/round_$best/flow/$file" "$eco_flow/$file"
done
for file in metal_patch.tcl spare_eco.json spare_eco.log metal_route.rpt touched_nets.txt route_nets.txt routed.def; do
    cp "$metal/round_$best/$file" "$metal/$file"
done
