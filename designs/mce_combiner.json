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
    "top": "mce_combiner_tb",
    "files": [
      "rtl/macros/fakeregfile_128x64.sv",
      "tb/cells/ICGx1_ASAP7_75t_L.sv",
      "tb/mce_combiner_bench_pkg.sv",
      "tb/mce_combiner_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=reduce +seed=2",
      "+test=mix +seed=3",
      "+test=status +seed=4",
      "+test=overrun +seed=5",
      "+test=reset +seed=6",
      "+test=mix +seed=7"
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
