#!/usr/bin/env bash
# Builds the testbench with Verilator and runs it on RTL, every test or the tests named
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${RAGWORT_TB_OUT:-$root/build/tb}
threads=${RAGWORT_TB_THREADS:-2}

# Unoptimized C++ builds about five times faster, for short runs while working
make_flags=()
if [ "${RAGWORT_TB_QUICK:-0}" = 1 ]; then
  make_flags=(-MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0")
fi
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# RTL from another folder with the same layout, for a changed copy of the design
rtl=${RAGWORT_TB_RTL:-$root/rtl}
if [ ! -f "$rtl/files.f" ]; then
  echo "run.sh: $rtl/files.f is missing" >&2
  exit 1
fi

runs=(
  "+test=workload"
  "+test=replay_latency"
  "+test=core_reset"
  "+test=fabric_reset"
  "+test=suspend"
  "+test=slots_full"
  "+test=rtx_stress"
  "+test=mbist"
  "+test=mbist_gap"
  "+test=registers"
  "+test=mixed +seed=1"
  "+test=mixed +seed=2"
  "+test=mixed +seed=3"
  "+test=arbitration"
  "+test=replay_after_chunk"
  "+test=queued_replay_end"
  "+test=chunk_gap"
  "+test=data_ack"
  "+test=data_ack_conn"
  "+test=data_ack_ttt"
  "+test=marker_conn_write"
  "+test=task_reuse"
  "+test=replay_start_meet"
  "+test=header_record_wait"
)
if [ $# -gt 0 ]; then
  runs=()
  for name in "$@"; do
    runs+=("+test=${name}")
  done
fi

# Build
mkdir -p "$out"
rtl_files=()
while read -r line; do
  line=${line%%#*}
  [ -z "${line// /}" ] && continue
  rtl_files+=("$rtl/${line#rtl/}")
done < "$rtl/files.f"

cd "$root"
verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
  --top-module ragwort_dis_tb -Mdir "$out/obj" -o ragwort_dis_tb "${make_flags[@]}" \
  +define+FUNCTIONAL \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$root/tb/sg13g2_slgcp_1.v" \
  "$root/tb/sg13g2_tiehi.v" \
  "$root/tb/sg13g2_tielo.v" \
  "${rtl_files[@]}" \
  "$root/tb/ragwort_model_pkg.sv" \
  "$root/tb/ragwort_dis_tb.sv" \
  "$root/tb/record_queue_cover.sv" > "$out/build.log" 2>&1 || {
    grep -E '%Error' "$out/build.log" | head -40
    echo "run.sh: build failed, see $out/build.log" >&2
    exit 1
  }

# Runs
status=0
total_start=$(date +%s.%N)
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/+//g; s/ /,/g')
  log="$out/$name.log"
  start=$(date +%s.%N)
  timeout 60 "$out/obj/ragwort_dis_tb" $plusargs +period_ns=7.5 > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # Verilator's own closing lines start with "- "
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    status=1
  fi
  printf '%-28s %-4s %6.2f s  %s\n' "$name" "$verdict" "$seconds" "$(grep -m1 -E 'BENCH FAIL|FIGURE' "$log" || true)"

  # Coverage that the ports cannot show
  loads=$(grep -c '^COVER record write queue last place' "$log" || true)
  full=$(grep -c '^COVER record write queue last place.*full width' "$log" || true)
  if [ "$loads" -gt 0 ]; then
    printf '%-28s record write queue last place loaded %d times, %d of them full width\n' "" "$loads" "$full"
  fi
done
printf 'total %.2f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
exit $status
