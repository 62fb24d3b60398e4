#!/bin/sh
# Fault cases of the link monitor in the top-level testbench. Each case changes
# one port connection in a copy of rtl/top/mce_top.sv, builds the bench on it
# with MCE_LINK_MONITOR, and runs the workload, whose first BENCH FAIL line
# must name what the fault breaks.
#   tests/cases/link_monitor_faults.sh [OUT]
set -eu
OUT=$(realpath -m ${1:-build/h_tb/link_faults})
mkdir -p $OUT

missed=0
while IFS='|' read -r fault instance port expression text; do
  root=$OUT/fault$fault
  rm -rf $root
  mkdir -p $root/logs

  # @ in the expression stands for the connection as it is
  if ! python3 - rtl/top/mce_top.sv $root/mce_top.sv "$instance" "$port" "$expression" <<'EOF'
import re
import sys
source, target, instance, port, expression = sys.argv[1:6]
text = open(source).read()
start = text.find(' ' + instance + ' (')
if start < 0:
    sys.exit(f'no instance {instance}')
end = text.find(');', start)
pattern = re.compile(r'(\.' + port + r'\s*\()((?:[^()]|\([^()]*\))*)(\))')
match = pattern.search(text, start, end)
if match is None:
    sys.exit(f'no port {port} on {instance}')
connection = expression.replace('@', match.group(2).strip())
text = text[:match.start(2)] + connection + text[match.end(2):]
open(target, 'w').write(text)
print(f'fault {sys.argv[3]}.{port}: ({match.group(2).strip()}) becomes ({connection})')
EOF
  then
    echo "fault $fault: connection not found"
    missed=$((missed + 1))
    continue
  fi

  FILES=$(python3 -c "
import json
d = json.load(open('designs/mce_top.json'))
rtl = ['$root/mce_top.sv' if f == 'rtl/top/mce_top.sv' else f for f in d['files']]
print(' '.join(rtl + d['bench']['files']))")
  log=$root/logs/run.log
  if verilator --binary --timing -Wno-fatal -j 4 --timescale 1ns/1ps +define+MCE_LINK_MONITOR \
      --top-module mce_top_tb -Mdir $root/obj $FILES < /dev/null > $root/logs/build.log 2>&1; then
    $root/obj/Vmce_top_tb +test=workload +seed=1 +period_ns=0.943 < /dev/null > $log 2>&1 || true
  else
    echo "build failed" > $log
  fi
  first=$(grep -m 1 "BENCH FAIL" $log || true)
  if [ -n "$first" ] && echo "$first" | grep -q "$text" && ! grep -q "^BENCH PASS" $log; then
    echo "fault $fault caught: $first" | cut -c1-200
  else
    echo "fault $fault MISSED (expected \"$text\"): ${first:-no BENCH FAIL}" | cut -c1-200
    missed=$((missed + 1))
  fi
done <<'CASES'
1|u_combiner|ld2_upper|1'b0|ld2 of the combiner: lower beat .* two lower beats in a row
2|u_slice1|res_upper|1'b1|res of slice 1: upper beat .* with no lower beat in the cycle before
3|u_link0|cmb_data|@ ^ 1'b1|ld0 of the combiner shows
4|u_slice3|cmb_credit|1'b1|cmb_credit of slice 3: a credit with no load completion outstanding
CASES
echo "link monitor faults: $missed missed"
[ $missed -eq 0 ]
