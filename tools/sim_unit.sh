#!/bin/bash
# Builds and runs one unit testbench in Poppy, four-state, with the PDK's SRAM models.
# usage: tools/sim_unit.sh FILE_LIST TOP      (environment: RTL_DIR, SIM_DIR, SIM_CPUS, SIM_SEED)
set -u
cd "$(dirname "$0")/.."

if [ $# -ne 2 ]; then
  echo "usage: tools/sim_unit.sh FILE_LIST TOP"
  exit 2
fi
list=$1
top=$2
rtl_dir=${RTL_DIR:-rtl}
sim_dir=${SIM_DIR:-build/unit/$top}
cpus=${SIM_CPUS:-0-3}
seed=${SIM_SEED:-1}
threads=$(taskset -c "$cpus" nproc)
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}

if [ ! -f "$list" ]; then
  echo "$top: no file list $list"
  exit 1
fi
if [ ! -d "$rtl_dir" ]; then
  echo "$top: no RTL folder $rtl_dir"
  exit 1
fi

# list with its variables expanded and rtl/ taken from RTL_DIR
mkdir -p "$sim_dir"
files=$sim_dir/files.f
UNIT_RTL=${rtl_dir%/} perl -pe 's/\$\{(\w+)\}/$ENV{$1} \/\/ "\${$1}"/ge; s/(^|\s)rtl\//$1$ENV{UNIT_RTL}\//g' \
  "$list" > "$files"
if grep -q '\${' "$files"; then
  echo "$top: variable not set in $list: $(grep -o '\${[^}]*}' "$files" | sort -u | tr '\n' ' ')"
  exit 1
fi
missing=0
for path in $(tr -s ' \t' '\n\n' < "$files" | grep -E '^[^-+].*\.(sv|v|svh|vh)$'); do
  if [ ! -f "$path" ]; then
    echo "$top: missing file $path"
    missing=1
  fi
done
[ $missing -eq 0 ] || exit 1

log=$sim_dir/run.log
begin=$(date +%s.%N)
taskset -c "$cpus" poppy sim -f "$files" +define+FUNCTIONAL -nospecify --threads "$threads" --seed "$seed" \
  --top "$top" > "$log" 2>&1
code=$?
seconds=$(echo "$(date +%s.%N) - $begin" | bc)

verdict=$(grep -E '^UNIT (PASS|FAIL)' "$log" | tail -n 1)
if [ -z "$verdict" ]; then
  grep -m 10 -i 'error' "$log"
  printf '%s: no verdict, exit %d after %.1f s, see %s\n' "$top" "$code" "$seconds" "$log"
  exit 1
fi
grep -m 10 '^FAIL' "$log"
echo "$verdict"
printf '%s: exit %d after %.1f s, RTL %s, log %s\n' "$top" "$code" "$seconds" "$rtl_dir" "$log"
if [ $code -ne 0 ] || [ "$verdict" != "UNIT PASS" ] || grep -q '^UNIT FAIL' "$log"; then
  exit 1
fi
