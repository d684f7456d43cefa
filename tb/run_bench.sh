#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# P = 8 builds the wrapper fdeq_top_p8 under the bench top of that size
partitions=${PARTITIONS:-6}
case $partitions in
  6) top=fdeq_tb; extra=(tb/fdeq_tb.sv); out=${BENCH_OUT:-build/bench} ;;
  8) top=fdeq_tb_p8; extra=(rtl/top_p8/fdeq_top_p8.sv tb/fdeq_tb_p8.sv); out=${BENCH_OUT:-build/bench-p8} ;;
  *) echo "run_bench.sh: no bench at P = $partitions, only 6 and 8" >&2; exit 1 ;;
esac
mkdir -p "$out"

runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  runs=(workload gaps tap_idle tap_traffic core_reset fabric_reset rotation flags pair_gaps tap_steps
        reset_command error_timing)
fi
period_ns=${PERIOD_NS:-1.0}

# RTL sources and the SRAM models
mapfile -t sources < <(ls rtl/common/*.sv rtl/part/*.sv rtl/top/*.sv tb/sram/*.sv)
sources+=("${extra[@]}")

# Kit cells that the RTL instantiates. The kit's own models are built on
# UDPs and timing checks, which Verilator does not take.
cat > "$out/kit_cells.v" <<'EOF_CELLS'
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enable_latched;
  always @(*)
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
EOF_CELLS

jobs=${VERILATOR_JOBS:-4}
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
  --top-module "$top" +incdir+tb --timescale 1ns/1ps -j "$jobs" \
  -Mdir "$out/obj" -o "V$top" "$out/kit_cells.v" "${sources[@]}" > "$out/build.log" 2>&1 || {
  tail -30 "$out/build.log"
  exit 1
}

status=0
printf '%-14s %-6s %8s  %s\n' run result seconds "first failure"
for run in "${runs[@]}"; do
  log=$out/$run.log
  start=$(date +%s.%N)
  "$out/obj/V$top" "+test=$run" "+period_ns=$period_ns" > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    result=pass
    detail=$(grep '^FIGURE' "$log" | tr '\n' ' ' || true)
  else
    result=FAIL
    detail=$(grep -m1 'BENCH FAIL\|%Error\|Assertion' "$log" || echo "$last")
    status=1
  fi
  printf '%-14s %-6s %8.2f  %s\n' "$run" "$result" "$seconds" "$detail"
done
exit $status
