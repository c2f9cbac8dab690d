#!/usr/bin/env bash
# Four-state reset check of the RTL in Icarus: xcheck.sh OUT_DIR [FILE_LIST]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:?usage: xcheck.sh OUT_DIR [FILE_LIST]}
file_list=${2:-$root/rtl/files.f}
cycles=${XCHECK_CYCLES:-300}

fail() {
  echo "xcheck: $*"
  echo "XCHECK FAIL"
  exit 1
}

for tool in iverilog vvp python3; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -f "$file_list" ] || fail "$file_list is missing"
mkdir -p "$out" || fail "cannot create $out"

# RTL, with paths in the list taken from the repository root
list_dir=$(cd "$(dirname "$file_list")/.." && pwd)
rtl_files=()
while read -r line; do
  line=${line%%#*}
  line=${line//[[:space:]]/}
  [ -z "$line" ] && continue
  [ -f "$list_dir/$line" ] || fail "$line in $file_list is missing"
  rtl_files+=("$list_dir/$line")
done < "$file_list"
[ ${#rtl_files[@]} -gt 0 ] || fail "$file_list names no file"
top_file=$(grep -l "^module ragwort_dis\b" "${rtl_files[@]}" | head -n 1)
[ -n "$top_file" ] || fail "no module ragwort_dis in $file_list"

# The kit's SRAM models and clock gate
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
srams=("$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
       "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
       "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v")
for model in "${srams[@]}"; do
  [ -f "$model" ] || fail "$model is missing"
done
python3 "$root/scripts/scan_shift_cells.py" "$out/sg13g2_slgcp_1.v" --only sg13g2_slgcp_1 sg13g2_tiehi sg13g2_tielo \
  > "$out/cells.log" 2>&1 || fail "$(cat "$out/cells.log")"

echo "xcheck: ${#rtl_files[@]} RTL files from $file_list"
echo "xcheck: SRAM models from $sram (FUNCTIONAL), sg13g2_slgcp_1 and the tie cells from the kit's stdcell Verilog"

# Build
iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -s xcheck_tb -o "$out/xcheck.vvp" \
  "${srams[@]}" "$out/sg13g2_slgcp_1.v" "${rtl_files[@]}" "$root/scripts/xcheck_tb.sv" \
  > "$out/build.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  grep -v "constant selects in always_" "$out/build.log" | head -n 30
  fail "Icarus could not build the RTL (exit $status), see $out/build.log"
fi

# Every output of the top must be in the testbench's list
ports=$(python3 - "$top_file" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
header = re.search(r"module\s+ragwort_dis\b.*?\((.*?)\);", text, re.S).group(1)
header = re.sub(r"//[^\n]*", "", header)
print(" ".join(re.findall(r"\boutput\s+(?:logic|wire)?\s*(?:\[[^\]]*\])?\s*(\w+)", header)))
EOF
) || fail "cannot read the ports of ragwort_dis from $top_file"
[ -n "$ports" ] || fail "no output port found in $top_file"

# Run
timeout 300 vvp -n "$out/xcheck.vvp" +cycles="$cycles" > "$out/xcheck.log" 2>&1
status=$?
grep -E "^xcheck:" "$out/xcheck.log"
errors=$(grep -E "ERROR|[Ee]rror|[Aa]ssertion" "$out/xcheck.log" | head -n 10)
[ -z "$errors" ] || fail "the simulator reported errors: $errors"
[ $status -eq 0 ] || fail "simulation ended with exit $status, see $out/xcheck.log"
checked=$(sed -n 's/^xcheck: outputs checked: //p' "$out/xcheck.log")
missing=()
for port in $ports; do
  [[ " $checked " == *" $port "* ]] || missing+=("$port")
done
[ ${#missing[@]} -eq 0 ] || fail "outputs of ragwort_dis not checked: ${missing[*]}"
echo "xcheck: all $(echo $ports | wc -w) outputs of ragwort_dis in $top_file are sampled"
grep -q "^XCHECK PASS$" "$out/xcheck.log" || fail "unknown control outputs, see $out/xcheck.log"
echo "XCHECK PASS"
