#!/bin/bash
set -u
cd "$(dirname "$0")/.."

build=build/tb/lags24
mkdir -p "$build"
verilator --binary --timing -Wno-fatal -j 4 +define+CALCORR_ONEBIT_LAGS=24 \
  --top-module calcorr_tb -Mdir "$build" -f tb/files.f > "$build/build.log" 2>&1 || {
  tail -20 "$build/build.log"
  exit 1
}

# the lag run, the step run at every transition (each dump must end inside the blanking) and the sustained run
status=0
for test in lags step workload; do
  "$build/Vcalcorr_tb" +test=$test +period_ns=7.407 > "$build/$test.log" 2>&1
  if grep -qx "BENCH PASS" "$build/$test.log" && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$build/$test.log"; then
    echo "$test: pass"
  else
    echo "$test: FAIL"
    grep "^FAIL\|%Error\|Assertion" "$build/$test.log" | head -10
    status=1
  fi
done
exit $status
