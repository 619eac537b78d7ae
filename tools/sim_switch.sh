#!/bin/bash
# usage: tools/sim_switch.sh rtl|NETLIST OUT_DIR [TEST ...]      (environment: SWITCH_CPUS)
set -u
cd "$(dirname "$0")/.."

if [ $# -lt 2 ]; then
  echo "usage: tools/sim_switch.sh rtl|NETLIST OUT_DIR [TEST ...]"
  exit 1
fi
design=$1
out=$2
shift 2
cpus=${SWITCH_CPUS:-0-5}
threads=$(taskset -c "$cpus" nproc)
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

mapfile -t runs < <(grep '^+test=' tests/switch/runs.txt)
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

# design under test
mkdir -p "$out"
rm -f "$out"/*.log
{
  echo "commit $(git rev-parse --short HEAD)$(git diff --quiet HEAD -- rtl tb model tests/switch || echo ' with local changes')"
  if [ "$design" = rtl ]; then
    echo "design rtl"
  elif [ -s "$design" ]; then
    echo "design $(readlink -f "$design")"
    echo "modified $(date -u -r "$design" '+%Y-%m-%d %H:%M:%S UTC')"
    echo "sha256 $(sha256sum < "$design" | cut -d' ' -f1)"
  else
    echo "no netlist at $design"
    exit 1
  fi
} > "$out/design.txt"
cat "$out/design.txt"

files="$out/files.f"
{
  echo "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  echo "$srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  echo "$cells/sg13g2_udp.v"
  echo "$cells/sg13g2_stdcell.v"
  if [ "$design" = rtl ]; then
    python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))'
  else
    # the bench takes its sizes from the package
    echo rtl/prc_pkg.sv
    readlink -f "$design"
  fi
  cat tb/files.f
} > "$files"

passed=0
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$out/$name.log"
  begin=$(date +%s)
  taskset -c "$cpus" poppy sim -f "$files" +define+FUNCTIONAL -nospecify --threads "$threads" \
    --top kilrush_prc_tb $run +period_ns=8 > "$log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - begin ))

  # The bench fails a switch over four clk_osc cycles and a phase under 4 ns itself, so a run
  # passes on a clean finish, and rate_switch must also have printed both figures.
  reason=""
  if [ $code -ne 0 ] || [ "$(tail -n 1 "$log")" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
    reason=$(grep -m 1 'BENCH FAIL' "$log" || echo "exit $code, last line: $(tail -n 1 "$log")")
  elif [[ $run == "+test=rate_switch "* ]] \
      && [ "$(grep -c '^FIGURE \(switch_osc_cycles\|core_min_phase_ns\) ' "$log")" -ne 2 ]; then
    reason="rate_switch printed no switch_osc_cycles or core_min_phase_ns figure"
  fi

  if [ -z "$reason" ]; then
    verdict=pass
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-22s %-5s %4d s  %s%s\n' "$name" "$verdict" "$seconds" \
    "$(grep -h '^FIGURE' "$log" | cut -d' ' -f2- | tr '\n' ' ')" "$reason"
  grep -h 'beats, .* output frames\|^clk_vid loss:' "$log" | sed 's/^/    /'
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
