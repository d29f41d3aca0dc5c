#!/bin/sh
# Lane bench over every case

set -u
cd "$(dirname "$0")/../.."
out=build/lane_unit
mkdir -p $out

# Build the bench
echo "lane: building in $out"
if ! verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --top-module lane_tb -Mdir $out/obj -f tests/unit/lane.f > $out/build.log 2>&1; then
  grep -E '%Error' $out/build.log | head -20
  echo "lane: build failed, see $out/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# Run each case at full rate, then with stalls and input gaps
passed=0
failed=0
for case in directed mixed random rates_switch workload; do
  for load in "+stall=0 +gap=0" "+stall=40 +gap=30"; do
    log=$out/$case.$(echo $load | tr -d '+= ').log
    $out/obj/Vlane_tb +case=tests/cases/$case $load > $log 2>&1
    code=$?
    if [ $code -eq 0 ] && grep -q '^LANE PASS' $log; then
      passed=$((passed + 1))
      echo "lane: $case ($load): $(grep '^LANE PASS' $log)"
    else
      failed=$((failed + 1))
      echo "lane: $case ($load): failed, see $log"
      grep -E 'LANE FAIL|Assertion|%Error' $log | head -5
    fi
  done
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
