#!/bin/sh
# Slice 1's admission with bit 1 of s0_replicas held at 0 in the test for a
# raised horizon, so a request of two members leaves the horizon as it was.
# The bench is built on a copy of the RTL with that change in u_slice1 alone,
# and each run named below must fail on the first-replica bound.
#   tests/cases/admit_mutant.sh [OUT]
set -eu
OUT=${1:-build/h_tb/admit_mutant}
mkdir -p $OUT/rtl $OUT/logs

# Renamed copies down to the admission of u_slice1
sed 's/^module mce_slice_admit$/module mce_slice_admit_mutant/
     s/if (s0_replicas != 4'"'"'d0) begin/if ((s0_replicas \& 4'"'"'b1101) != 4'"'"'d0) begin/' \
  rtl/slice/mce_slice_admit.sv > $OUT/rtl/mce_slice_admit_mutant.sv
sed 's/^module mce_slice_request$/module mce_slice_request_mutant/
     s/^  mce_slice_admit u_admit (/  mce_slice_admit_mutant u_admit (/' \
  rtl/slice/mce_slice_request.sv > $OUT/rtl/mce_slice_request_mutant.sv
sed 's/^module mce_slice$/module mce_slice_mutant/
     s/^  mce_slice_request u_request (/  mce_slice_request_mutant u_request (/' \
  rtl/slice/mce_slice.sv > $OUT/rtl/mce_slice_mutant.sv
sed 's/^  mce_slice u_slice1 (/  mce_slice_mutant u_slice1 (/' rtl/top/mce_top.sv > $OUT/rtl/mce_top.sv
for copy in mce_slice_admit_mutant mce_slice_request_mutant mce_slice_mutant mce_top; do
  grep -q "_mutant" $OUT/rtl/$copy.sv || { echo "admit mutant: $copy not changed"; exit 1; }
done
grep -q "4'b1101" $OUT/rtl/mce_slice_admit_mutant.sv || { echo "admit mutant: condition not found"; exit 1; }

FILES=$(python3 -c "
import json
d = json.load(open('designs/mce_top.json'))
rtl = ['$OUT/rtl/mce_top.sv' if f == 'rtl/top/mce_top.sv' else f for f in d['files']]
extra = ['$OUT/rtl/' + name + '.sv' for name in ('mce_slice_admit_mutant', 'mce_slice_request_mutant', 'mce_slice_mutant')]
print(' '.join(rtl + extra + d['bench']['files']))")
verilator --binary --timing -Wno-fatal -j 4 --timescale 1ns/1ps --top-module mce_top_tb -Mdir $OUT/obj $FILES \
  > $OUT/logs/build.log 2>&1 || { grep -m 20 "%Error" $OUT/logs/build.log; exit 1; }

missed=0
for run in "backpressure 3" "backpressure 10"; do
  set -- $run
  log=$OUT/logs/$1.$2.log
  $OUT/obj/Vmce_top_tb +test=$1 +seed=$2 +period_ns=0.943 > $log 2>&1 || true
  first=$(grep -m 1 "BENCH FAIL" $log || true)
  if echo "$first" | grep -q "slice 1: no first replica 5 cycles after" && ! grep -q "^BENCH PASS" $log; then
    echo "test=$1 seed=$2 caught: $first" | cut -c1-200
  else
    echo "test=$1 seed=$2 MISSED: ${first:-no BENCH FAIL}" | cut -c1-200
    missed=$((missed + 1))
  fi
done
echo "admit mutant: $missed runs missed it"
[ $missed -eq 0 ]
