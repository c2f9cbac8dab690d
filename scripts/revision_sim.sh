#!/usr/bin/env bash
# Gate-level read of the ID register in Icarus: revision_sim.sh NETLIST EXPECTED_HEX OUT_DIR
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:?usage: revision_sim.sh NETLIST EXPECTED_HEX OUT_DIR}
expected=${2:?usage: revision_sim.sh NETLIST EXPECTED_HEX OUT_DIR}
out=${3:?usage: revision_sim.sh NETLIST EXPECTED_HEX OUT_DIR}

fail() {
  echo "revision_sim: $*"
  echo "REVISION SIM FAIL"
  exit 1
}

expected=${expected#0x}
expected=${expected,,}
[[ $expected =~ ^[0-9a-f]{8}$ ]] || fail "expected value $2 is not eight hex digits"
for tool in iverilog vvp python3; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -f "$netlist" ] || fail "$netlist is missing"
mkdir -p "$out" || fail "cannot create $out"

# Cell and SRAM models from the kit, as for the scan shift simulation
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
srams=("$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
       "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
       "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v")
for model in "${srams[@]}"; do
  [ -f "$model" ] || fail "$model is missing"
done
python3 "$root/scripts/scan_shift_cells.py" "$out/cells.v" --q-delay 1 > "$out/cells.log" 2>&1 \
  || fail "$(cat "$out/cells.log")"
echo "revision_sim: $netlist with the kit's cell and SRAM models"

# Build
start=$(date +%s)
iverilog -g2012 -DFUNCTIONAL -s revision_tb -o "$out/revision.vvp" \
  "$out/cells.v" "${srams[@]}" "$netlist" "$root/tb/revision_tb.sv" > "$out/build.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  tail -n 30 "$out/build.log"
  fail "Icarus could not build the netlist (exit $status), see $out/build.log"
fi
echo "revision_sim: built in $(( $(date +%s) - start )) s"

# Reset and one read
start=$(date +%s)
timeout 900 vvp -n "$out/revision.vvp" > "$out/sim.log" 2>&1
status=$?
echo "revision_sim: simulated in $(( $(date +%s) - start )) s"
grep -E "^revision_sim:" "$out/sim.log"
[ $status -eq 0 ] || fail "simulation ended with exit $status, see $out/sim.log"
errors=$(grep -E "ERROR|[Ee]rror" "$out/sim.log" | head -n 5)
[ -z "$errors" ] || fail "the simulator reported errors: $errors"

# Verdict
read_value=$(sed -n 's/^revision_sim: ID 0x//p' "$out/sim.log")
[ -n "$read_value" ] || fail "no ID was read, see $out/sim.log"
[ "$read_value" = "$expected" ] || fail "ID 0x$read_value is not the expected 0x$expected"
echo "REVISION SIM PASS"
