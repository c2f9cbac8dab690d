#!/usr/bin/env bash
# Usage: scripts/eco_equiv.sh GOLD_NETLIST GATE_NETLIST OUT_DIR [REGISTER_MAP]
set -uo pipefail

if [ $# -lt 3 ]; then
    echo "usage: $0 GOLD_NETLIST GATE_NETLIST OUT_DIR [REGISTER_MAP]" >&2
    exit 2
fi
gold=$1
gate=$2
out=$3
map=${4:-}

for file in "$gold" "$gate" $map; do
    if [ ! -f "$file" ]; then
        echo "eco equivalence: FAIL, no file $file"
        exit 1
    fi
done

# The script writes its verdict last, so a verdict left from an earlier run
# must not stand in for one that stopped early
mkdir -p "$out"
rm -f "$out/verdict.txt"
status=0
EQUIV_GOLD=$gold EQUIV_GATE=$gate EQUIV_DIR=$out EQUIV_MAP=$map \
    yosys -q -l "$out/equiv.log" -c "$(dirname "$0")/eco_equiv.tcl" > /dev/null 2>&1 || status=$?

if [ ! -s "$out/verdict.txt" ]; then
    tail -n 25 "$out/equiv.log"
    echo "eco equivalence: FAIL, the check stopped with status $status before its verdict ($out/equiv.log)"
    exit 1
fi
cat "$out/verdict.txt"
grep -q "^eco equivalence: PASS, " "$out/verdict.txt" && [ $status -eq 0 ]
