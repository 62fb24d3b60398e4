#!/bin/sh
# Fault cases of the top unit bench. Each case changes one line of a copy of
# the top's RTL, builds tests/unit/top on that copy and runs one test, whose
# first BENCH FAIL line must name what the fault breaks.
#   tests/cases/top_unit_faults.sh [OUT]
set -eu
OUT=$(realpath -m ${1:-build/unit_top/faults})
mkdir -p $OUT

missed=0
while IFS='|' read -r fault file before after text; do
  root=$OUT/fault$fault
  rm -rf $root
  mkdir -p $root/tb $root/rtl
  cp -a tb/cells $root/tb/
  cp -a rtl/common rtl/top $root/rtl/
  grep -qF "$before" $root/rtl/top/$file || { echo "fault $fault: line not found in $file"; missed=$((missed + 1)); continue; }
  python3 -c "
import sys
path, before, after = sys.argv[1:4]
text = open(path).read()
open(path, 'w').write(text.replace(before, after, 1))" $root/rtl/top/$file "$before" "$after"
  log=$root/run.log
  if make --no-print-directory -C tests/unit/top ROOT=$root BUILD=$root/unit build > $root/build.out 2>&1; then
    $root/unit/obj/Vtop_unit_tb +verilator+quiet +test=registers +seed=1 > $log 2>&1 || true
  else
    echo "build failed" > $log
  fi
  first=$(grep -m 1 "BENCH FAIL" $log || true)
  if [ -n "$first" ] && echo "$first" | grep -q "$text" && ! grep -q "^BENCH PASS" $log; then
    echo "fault $fault caught: $first" | cut -c1-160
  else
    echo "fault $fault MISSED (expected \"$text\"): ${first:-no BENCH FAIL}" | cut -c1-160
    missed=$((missed + 1))
  fi
done <<'CASES'
1|mce_top_skid.sv|in_ready   <= ~skid_next;|in_ready   <= 1'b1;|stage ready towards the slice
2|mce_top_skid.sv|in_ready   <= ~skid_next;|in_ready   <= ~out_next;|stage ready towards the slice
3|mce_top_skid.sv|out_payload <= skid_valid ? skid_payload : in_payload;|out_payload <= in_payload;|rsp[13]_hdr\|rsp[13]_data
4|mce_top.sv|assign rsp3_hdr = {1'b1,|assign rsp3_hdr = {1'b0,|rsp3_hdr fixed bits
5|mce_top.sv|2'd2, slice_rep_hdr[2][46:0]|2'd1, slice_rep_hdr[2][46:0]|rep2_hdr fixed bits
6|mce_top.sv|.req_hdr     ({req0_hdr[73:51], 4'd0, req0_hdr[46:0]}),|.req_hdr     (req0_hdr),|req0 at the slice
7|mce_top.sv|.cpl_hdr     ({cpl3_hdr[73:58], 7'd0, cpl3_hdr[50:47], 47'd0}),|.cpl_hdr     (cpl3_hdr),|cpl3 at the slice
8|mce_top.sv|.ld1_status({1'b0, ld_error[1]}),|.ld1_status({ld_error[1], ld_error[1]}),|ld1_status\[1\]
9|mce_top_link.sv|ld_entry  <= cmb_entry;|ld_entry  <= {1'b0, cmb_entry[3:0]};|ld[0-3] payload
10|mce_top.sv|.in_valid   (slice_rsp_valid[1]),|.in_valid   (slice_rsp_valid[1] & rsp1_ready),|rsp1 stage\|rsp1_valid\|rsp1_hdr\|rsp1_data
CASES
echo "top unit faults: $missed missed"
[ $missed -eq 0 ]
