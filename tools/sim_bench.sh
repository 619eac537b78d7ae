#!/bin/bash
# Builds the top-level testbench in Verilator and runs every plusargs entry listed at the
# top of tb/kilrush_prc_tb.sv, the way the sign-off bench check does.
# usage: tools/sim_bench.sh [TEST ...]      (environment: SIM_DIR, SIM_CPUS, SIM_PERIOD)
set -u
cd "$(dirname "$0")/.."

sim_dir=${SIM_DIR:-build/tb/verilator}
cpus=${SIM_CPUS:-0-3}
period=${SIM_PERIOD:-8}
threads=$(( $(taskset -c "$cpus" nproc) ))
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

mapfile -t runs < <(grep -o '"+test=[^"]*"' tb/kilrush_prc_tb.sv | tr -d '"')
if [ $# -gt 0 ]; then
  selected=()
  for name in "$@"; do
    for run in "${runs[@]}"; do
      [[ $run == "+test=$name "* ]] && selected+=("$run")
    done
  done
  runs=("${selected[@]}")
fi
if [ ${#runs[@]} -eq 0 ]; then
  echo "no runs selected"
  exit 1
fi

rtl=(rtl/prc_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/prc_pkg.sv$'))
mkdir -p "$sim_dir"
if ! taskset -c "$cpus" verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
      -Wno-ZERODLY -DFUNCTIONAL --top-module kilrush_prc_tb -j "$threads" -Mdir "$sim_dir/obj" \
      "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
      "$srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
      "${rtl[@]}" $(cat tb/files.f) \
      > "$sim_dir/build.log" 2>&1; then
  grep -m 20 '%Error' "$sim_dir/build.log"
  echo "bench build failed, see $sim_dir/build.log"
  exit 1
fi

status=0
start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$sim_dir/$name.log"
  (
    begin=$(date +%s.%N)
    taskset -c "$cpus" "$sim_dir/obj/Vkilrush_prc_tb" $run +period_ns="$period" > "$log" 2>&1
    echo "exit $?" >> "$log"
    echo "seconds $(echo "$(date +%s.%N) - $begin" | bc)" >> "$log"
  ) &
  while [ "$(jobs -r | wc -l)" -ge "$threads" ]; do
    wait -n
  done
done
wait
total=$(echo "$(date +%s.%N) - $start" | bc)
sum=0

for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$sim_dir/$name.log"
  last=$(grep -v '^- \|^exit \|^seconds ' "$log" | tail -n 1)
  seconds=$(grep '^seconds ' "$log" | cut -d' ' -f2)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
    verdict=pass
  else
    verdict=FAIL
    status=1
  fi
  sum=$(echo "$sum + $seconds" | bc)
  printf '%-28s %-5s %6.2f s  %s\n' "$name" "$verdict" "$seconds" "$(grep -h '^FIGURE\|^BENCH FAIL' "$log" | tr '\n' ' ')"
done
echo "runs together: $sum s of simulation, $total s of wall time"
exit $status
