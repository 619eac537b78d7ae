#!/bin/sh
# usage, from the repository root: tests/unit/back/run.sh [decomp|seam|output ...]
set -eu

build=${BUILD_DIR:-build/unit_d}
jobs=${JOBS:-4}
tests=${*:-"decomp seam output"}
status=0

mkdir -p "$build"

for test in $tests; do
  list=tests/unit/back/$test.f
  if [ ! -f "$list" ]; then
    echo "$test: no file list $list"
    status=1
    continue
  fi

  # decomp does not depend on LANES
  if [ "$test" = decomp ]; then
    lanes_set=4
  else
    lanes_set="3 4"
  fi

  for lanes in $lanes_set; do
    work=$build/$test.lanes$lanes
    mkdir -p "$work"

    # package with LANES set for this run
    sed -E "s/(localparam int LANES *= *)[0-9]+;/\1$lanes;/" rtl/prc_pkg.sv > "$work/prc_pkg.sv"
    if ! grep -Eq "localparam int LANES *= *$lanes;" "$work/prc_pkg.sv"; then
      echo "$test: LANES not found in rtl/prc_pkg.sv"
      status=1
      continue
    fi
    sed "s#^rtl/prc_pkg.sv\$#$work/prc_pkg.sv#" "$list" > "$work/files.f"

    if ! verilator --binary --timing --timescale 1ns/1ps -j "$jobs" -Wno-WIDTH -Wno-SPECIFYIGN \
         --top "${test}_tb" -f "$work/files.f" --Mdir "$work/obj" -o "${test}_tb" > "$work/build.log" 2>&1; then
      echo "$test at $lanes lanes: build failed, see $work/build.log"
      status=1
      continue
    fi

    "$work/obj/${test}_tb" > "$work/run.log" 2>&1 || true
    if tail -n 20 "$work/run.log" | grep -q '^UNIT PASS$'; then
      echo "$test at $lanes lanes: UNIT PASS"
    else
      echo "$test at $lanes lanes: UNIT FAIL, see $work/run.log"
      status=1
    fi
  done
done

exit $status
