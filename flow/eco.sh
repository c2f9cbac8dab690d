#!/usr/bin/env bash
# Rounds of flow/eco.tcl on the routed database: each round repairs on the
# wires that the previous one routed. Rounds stop once nothing is left, or
# when a round no longer improves on the one before, and the best round
# becomes 7_eco. A round that runs past its time limit fails the stage.
set -euo pipefail

build=build/flow
openroad_command=${OPENROAD:?OPENROAD is not set}
round_minutes=${ECO_ROUND_MINUTES:-60}
max_rounds=${ECO_MAX_ROUNDS:-3}

from=6_final
best=""
best_setup=""
best_hold=""
best_misses=""
for round in $(seq 1 $max_rounds); do
    to=7_eco_$round
    log=$build/logs/$to.log
    echo "flow/eco.tcl ($from to $to) > $log"
    status=0
    ECO_FROM=$from ECO_TO=$to timeout "${round_minutes}m" $openroad_command flow/eco.tcl > "$log" 2>&1 || status=$?
    if [ $status -eq 124 ]; then
        echo "eco: round $round ran past its limit of $round_minutes minutes" >&2
        exit 1
    elif [ $status -ne 0 ]; then
        tail -n 25 "$log"
        exit 1
    fi

    # The round's closing line: setup and hold slack and the electrical misses
    line=$(grep "^$to: setup" "$log") || { echo "eco: $log has no result line" >&2; exit 1; }
    echo "$line"
    read -r setup hold misses < <(sed -E 's/^.*setup (-?[0-9.]+) ns, hold (-?[0-9.]+) ns, ([0-9]+) slew.*$/\1 \2 \3/' <<< "$line")
    if ! [[ $setup =~ ^-?[0-9.]+$ && $hold =~ ^-?[0-9.]+$ && $misses =~ ^[0-9]+$ ]]; then
        echo "eco: cannot read '$line'" >&2
        exit 1
    fi

    # Better means hold met where the best round missed it, or hold alike
    # and nothing left where the best round left something, or both alike
    # and more setup slack, or as much with fewer misses. A round that is
    # clean beats one with a little more setup slack and a slew miss, which
    # sign-off would fail.
    if [ -z "$best" ] || awk -v a="$setup" -v b="$best_setup" -v m="$misses" -v n="$best_misses" \
            -v h="$hold" -v g="$best_hold" \
            'BEGIN { met = (h >= 0); was = (g >= 0)
                     clean = (a >= 0 && m == 0); wasclean = (b >= 0 && n == 0)
                     exit !((met && !was) || (met == was && clean && !wasclean) ||
                            (met == was && clean == wasclean && (a > b + 0.005 || (a >= b - 0.005 && m < n)))) }'; then
        improved=1
        best=$to
        best_setup=$setup
        best_hold=$hold
        best_misses=$misses
    else
        improved=0
    fi
    if awk -v a="$setup" -v h="$hold" -v m="$misses" 'BEGIN { exit !(a >= 0 && h >= 0 && m == 0) }'; then
        echo "eco: round $round leaves nothing to repair"
        break
    fi
    if [ $improved -eq 0 ]; then
        echo "eco: round $round did not improve on $best"
        break
    fi
    from=$to
done

echo "eco: $best is the final database"
for suffix in def v spef slow.spef fast.spef odb; do
    cp "$build/$best.$suffix" "$build/7_eco.$suffix.tmp"
    mv "$build/7_eco.$suffix.tmp" "$build/7_eco.$suffix"
done
for report in timing.txt design.txt drc.rpt antenna.rpt electrical.txt; do
    if [ -f "$build/reports/$best.$report" ]; then
        cp "$build/reports/$best.$report" "$build/reports/7_eco.$report"
    fi
done
