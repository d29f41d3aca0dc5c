#!/bin/sh
# Traceback bench over the case blocks and built survivor records

set -u
cd "$(dirname "$0")/../.."
out=build/unit_traceback
mkdir -p $out

# Write the vectors from the model
echo "traceback: writing vectors to $out/vectors"
if ! python3 tests/unit/make_traceback_vectors.py --out $out/vectors > $out/vectors.log 2>&1; then
  tail -5 $out/vectors.log
  echo "traceback: vector script failed"
  exit 1
fi
tail -1 $out/vectors.log

# Build the bench
echo "traceback: building in $out"
if ! verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --top-module traceback_tb -Mdir $out/obj -f tests/unit/traceback.f > $out/build.log 2>&1; then
  grep -E '%Error' $out/build.log | head -20
  echo "traceback: build failed, see $out/build.log"
  exit 1
fi

# Run four seeds of gaps and backpressure
failed=0
for seed in 1 2 3 4; do
  log=$out/seed$seed.log
  $out/obj/Vtraceback_tb +vectors=$out/vectors +seed=$seed > $log 2>&1
  if [ $? -eq 0 ] && grep -q '^TRACEBACK PASS' $log; then
    echo "traceback: seed $seed: $(grep 'beats checked' $log)"
  else
    echo "traceback: seed $seed failed, see $log"
    failed=$((failed + 1))
  fi
done
echo "$((4 - failed)) passed, $failed failed"
[ $failed -eq 0 ]
