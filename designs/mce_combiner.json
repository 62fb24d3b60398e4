{
  "top": "mce_combiner",
  "files": [
    "rtl/common/mce_pkg.sv",
    "rtl/common/mce_clock_gate.sv",
    "rtl/common/mce_reset_retime.sv",
    "rtl/combiner/mce_bf16_adder.sv",
    "rtl/combiner/mce_bf16_align.sv",
    "rtl/combiner/mce_combiner.sv",
    "rtl/combiner/mce_combiner_buffer.sv",
    "rtl/combiner/mce_combiner_status.sv",
    "rtl/combiner/mce_sram_partial.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mce_top_tb",
    "files": [
      "rtl/common/mce_reset_sync.sv",
      "rtl/common/mce_sync.sv",
      "rtl/slice/mce_slice.sv",
      "rtl/slice/mce_slice_admit.sv",
      "rtl/slice/mce_slice_group_select.sv",
      "rtl/slice/mce_slice_alloc.sv",
      "rtl/slice/mce_slice_count.sv",
      "rtl/slice/mce_slice_egress.sv",
      "rtl/slice/mce_slice_emitter.sv",
      "rtl/slice/mce_slice_entry_queue.sv",
      "rtl/slice/mce_slice_request.sv",
      "rtl/slice/mce_slice_result_queue.sv",
      "rtl/slice/mce_slice_rsp.sv",
      "rtl/slice/mce_slice_table.sv",
      "rtl/slice/mce_slice_track.sv",
      "rtl/slice/mce_sram_group.sv",
      "rtl/slice/mce_sram_offset.sv",
      "rtl/top/mce_top.sv",
      "rtl/top/mce_top_apb.sv",
      "rtl/top/mce_top_handshake_reset.sv",
      "rtl/top/mce_top_link.sv",
      "rtl/top/mce_top_result.sv",
      "rtl/top/mce_top_skid.sv",
      "rtl/top/mce_top_status.sv",
      "rtl/top/mce_top_table.sv",
      "rtl/macros/fakeram7_128x64.sv",
      "rtl/macros/fakeram7_256x34.sv",
      "rtl/macros/fakeregfile_128x64.sv",
      "tb/cells/ICGx1_ASAP7_75t_L.sv",
      "tb/mce_bench_pkg.sv",
      "tb/mce_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "instance": "dut.u_combiner",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=slice_reduce +seed=2",
      "+test=backpressure +seed=3",
      "+test=errors +seed=4",
      "+test=same_tag +seed=5",
      "+test=table_rewrite +seed=6",
      "+test=rsp_stage +seed=11",
      "+test=store_priority +seed=7",
      "+test=core_reset +seed=8",
      "+test=apb_reset +seed=9",
      "+test=backpressure +seed=10"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mce_combiner.tcl",
    "sdc": [
      "constraints/mce_combiner.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
