#!/bin/bash
# Runs plusargs entries of the top-level testbench in Poppy, four-state, with the PDK's SRAM
# and standard-cell models.
# usage: tools/sim_poppy.sh [TEST ...]      (environment: SIM_DIR, SIM_CPUS, SIM_PERIOD)
set -u
cd "$(dirname "$0")/.."

sim_dir=${SIM_DIR:-build/tb/poppy}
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

mkdir -p "$sim_dir"
files="$sim_dir/files.f"
{
  echo "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  echo "$srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  echo "$cells/sg13g2_udp.v"
  echo "$cells/sg13g2_stdcell.v"
  echo rtl/prc_pkg.sv
  ls rtl/*.sv | grep -v '^rtl/prc_pkg.sv$'
  cat tb/files.f
} > "$files"

status=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$sim_dir/$name.log"
  begin=$(date +%s.%N)
  taskset -c "$cpus" poppy sim -f "$files" +define+FUNCTIONAL -nospecify --threads "$threads" \
    --top kilrush_prc_tb $run +period_ns="$period" > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $begin" | bc)
  last=$(tail -n 1 "$log")
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    verdict=pass
  else
    verdict=FAIL
    status=1
  fi
  printf '%-28s %-5s %7.1f s  exit %d  %s\n' "$name" "$verdict" "$seconds" "$code" \
    "$(grep -h '^FIGURE\|^BENCH FAIL' "$log" | tr '\n' ' ')"
done
exit $status
