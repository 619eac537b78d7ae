#!/bin/bash
# usage: tests/switch/sta.sh LAYOUT_DIR OUT_DIR      (environment: SWITCH_CPUS, default 0-5)
# LAYOUT_DIR holds final.def and final.spef as the flow's final stage writes them.
set -u
cd "$(dirname "$0")/../.."

if [ $# -ne 2 ]; then
  echo "usage: tests/switch/sta.sh LAYOUT_DIR OUT_DIR"
  exit 1
fi
layout=$1
out=$2
cpus=${SWITCH_CPUS:-0-5}
mkdir -p "$out"
rm -f "$out"/*.log

sessions=(
  "pulse_width high_rate slow"
  "pulse_width high_rate fast"
  "pulse_width low_rate slow"
  "pulse_width low_rate fast"
  "crc_loop high_rate slow"
)

start=$(date +%s)
for session in "${sessions[@]}"; do
  read -r script mode corner <<< "$session"
  (
    SWITCH_DEF=$layout/final.def SWITCH_SPEF=$layout/final.spef SWITCH_MODE=$mode SWITCH_CORNER=$corner \
      taskset -c "$cpus" openroad -threads 2 -no_splash -exit "tests/switch/$script.tcl" \
      > "$out/${script}_${mode}_$corner.log" 2>&1
    echo "exit $?" >> "$out/${script}_${mode}_$corner.log"
  ) &
done
wait
echo "sessions: $(( $(date +%s) - start )) s, logs in $out"

# verdicts
passed=0
failed=0
verdict() {
  if [ "$1" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  printf '%-5s %s\n' "$1" "$2"
}

for session in "${sessions[@]}"; do
  read -r script mode corner <<< "$session"
  log="$out/${script}_${mode}_$corner.log"
  word=${script%%_*}
  if [ "$(tail -n 1 "$log")" != "exit 0" ] || ! grep -q "^$word: done" "$log"; then
    verdict FAIL "$script $mode $corner: session did not finish, see $log"
    grep -h "^$word: \|^switch: \|Error" "$log" | head -5
    continue
  fi
  if [ "$script" = pulse_width ]; then
    line=$(grep "^pulse $mode $corner registers " "$log")
    slack=$(echo "$line" | awk '{ print $NF }')
    if [ -z "$line" ]; then
      verdict FAIL "pulse width at every register, $mode $corner: no result line"
    elif awk -v slack="$slack" 'BEGIN { exit !(slack >= 0) }'; then
      verdict pass "pulse width at every register, $mode $corner: $(echo "${line#pulse $mode $corner registers}" | xargs)"
    else
      verdict FAIL "pulse width at every register, $mode $corner: $(echo "${line#pulse $mode $corner registers}" | xargs)"
    fi
  else
    for loop in loop queue; do
      line=$(grep "^crc $mode $corner $loop " "$log")
      slack=$(echo "$line" | awk '{ print $6 }')
      if [ -z "$line" ]; then
        verdict FAIL "CRC $loop path, $mode $corner: no result line"
      elif awk -v slack="$slack" 'BEGIN { exit !(slack >= 0) }'; then
        verdict pass "CRC $loop path, $mode $corner: ${line#crc $mode $corner }"
      else
        verdict FAIL "CRC $loop path, $mode $corner: ${line#crc $mode $corner }"
      fi
    done
  fi
done

# The phase limit is judged in zero-delay simulation, so the phases with delays are reported here
# beside it and do not decide the verdict.
echo "phases with delays against 4.0 ns (reported, not judged):"
grep -h '^pulse ' "$out"/pulse_width_*.log | grep -v ' registers ' | cut -d' ' -f2-

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
