#!/bin/bash
# Builds and runs the request unit bench: tests/unit/slice_request/run.sh [seed]
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/h_sreq/bench
seed=${1:-1}
mkdir -p "$out"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_slice_request --Mdir "$out" -o tb_slice_request \
  "$root"/rtl/common/mce_pkg.sv "$root"/rtl/common/mce_clock_gate.sv "$root"/tb/cells/ICGx1_ASAP7_75t_L.sv \
  "$root"/rtl/macros/fakeram7_128x64.sv "$root"/rtl/macros/fakeram7_256x34.sv \
  "$root"/rtl/slice/mce_sram_group.sv "$root"/rtl/slice/mce_sram_offset.sv \
  "$root"/rtl/slice/mce_slice_admit.sv "$root"/rtl/slice/mce_slice_group_select.sv "$root"/rtl/slice/mce_slice_emitter.sv \
  "$root"/rtl/slice/mce_slice_egress.sv "$root"/rtl/slice/mce_slice_table.sv \
  "$root"/rtl/slice/mce_slice_request.sv \
  "$root"/tests/unit/slice_request/stub_track.sv "$root"/tests/unit/slice_request/tb_slice_request.sv \
  > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }
"$out/tb_slice_request" +verilator+seed+"$seed" +verilator+rand+reset+2
