{
  "top": "lzd_engine",
  "files": [
    "build/eco3/src/rtl/lzd_pkg.sv",
    "build/eco3/src/rtl/lzd_clock_gate.sv",
    "build/eco3/src/rtl/lzd_clock_mux.sv",
    "build/eco3/src/rtl/lzd_reset_sync.sv",
    "build/eco3/src/rtl/lzd_queue_ram.sv",
    "build/eco3/src/rtl/lzd_history_ram.sv",
    "build/eco3/src/rtl/lzd_clock_reset.sv",
    "build/eco3/src/rtl/lzd_csr.sv",
    "build/eco3/src/rtl/lzd_parser.sv",
    "build/eco3/src/rtl/lzd_token_queue.sv",
    "build/eco3/src/rtl/lzd_bank_port.sv",
    "build/eco3/src/rtl/lzd_copy_engine.sv",
    "build/eco3/src/rtl/lzd_packer.sv",
    "build/eco3/src/rtl/lzd_refetch.sv",
    "build/eco3/src/rtl/lzd_scrubber.sv",
    "build/eco3/src/rtl/lzd_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_eng",
      "period_ns": 0.862,
      "target_ns": 0.862
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_half_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_eng_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_qtr_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lzd_tb",
    "files": [
      "build/eco3/src/tb/lzd_tb_pkg.sv",
      "build/eco3/src/tb/lzd_tb.sv"
    ],
    "inc": [
      "build/eco3/src/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=offsets",
      "+test=literals",
      "+test=format",
      "+test=parity",
      "+test=refetch",
      "+test=resets",
      "+test=reset_min",
      "+test=csr",
      "+test=phase",
      "+test=banks"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lzd_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/lzd_engine_1160.sdc",
      "constraints/lzd_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bytes_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
