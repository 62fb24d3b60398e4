#!/bin/sh
# Fault cases of the top-level testbench. Builds the bench around
# tests/cases/bench_faults_top.sv, which wraps the top of ROOT (default: this
# checkout) and puts one fault at its ports, and runs each case. Every case
# must fail, and its first BENCH FAIL line must name what the fault breaks.
#   tests/cases/bench_faults.sh [ROOT]
set -eu
ROOT=${1:-.}
OUT=build/h_tb/faults
mkdir -p $OUT/logs

# The real top, renamed, under the wrapper
sed 's/^module mce_top (/module mce_top_core (/' $ROOT/rtl/top/mce_top.sv > $OUT/mce_top_core.sv
FILES=$(python3 -c "
import json
d = json.load(open('$ROOT/designs/mce_top.json'))
rtl = ['$OUT/mce_top_core.sv' if f == 'rtl/top/mce_top.sv' else '$ROOT/' + f for f in d['files']]
print(' '.join(rtl + ['tests/cases/bench_faults_top.sv'] + d['bench']['files']))")
verilator --binary --timing -Wno-fatal -j 4 --timescale 1ns/1ps --top-module mce_top_tb -Mdir $OUT/obj $FILES \
  > $OUT/logs/build.log 2>&1 || { grep -m 20 "%Error" $OUT/logs/build.log; exit 1; }

missed=0
while IFS='|' read -r fault test seed text; do
  log=$OUT/logs/fault$fault.log
  $OUT/obj/Vmce_top_tb +test=$test +seed=$seed +fault=$fault +period_ns=0.943 > $log 2>&1 || true
  first=$(grep -m 1 "BENCH FAIL" $log || true)
  if [ -n "$first" ] && echo "$first" | grep -q "$text" && ! grep -q "^BENCH PASS" $log; then
    echo "fault $fault caught: $first" | cut -c1-200
  else
    echo "fault $fault MISSED (expected \"$text\"): ${first:-no BENCH FAIL}" | cut -c1-200
    missed=$((missed + 1))
  fi
done <<'CASES'
1|rsp_stage|11|rsp1 header
2|rsp_stage|11|rep2 header
3|rsp_stage|11|ports differ from the pass with ignored bits
4|rsp_stage|11|ports differ from the pass with ignored bits
5|rsp_stage|11|rsp2 took
6|rsp_stage|11|still holds it\|still outstanding
7|rsp_stage|11|no request owes
8|stage_reset|12|no request owes
9|stage_reset|12|links stopped during the APB reset
10|store_priority|7|no first replica 5 cycles after
11|rsp_stage|11|no requester completion 4 cycles after
12|stage_reset|12|tracking entries in use\|link active during core reset
CASES
echo "bench faults: $missed missed"
[ $missed -eq 0 ]
