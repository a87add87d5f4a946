{
  "top": "murdochite_sgs",
  "files": [
    "build/grade/src/rtl/sgs_pkg.sv",
    "build/grade/src/rtl/sgs_clock_mux.sv",
    "build/grade/src/rtl/sgs_clock_gate.sv",
    "build/grade/src/rtl/sgs_sync.sv",
    "build/grade/src/rtl/sgs_reset_sync.sv",
    "build/grade/src/rtl/sgs_ram_1r1w_128x64.sv",
    "build/grade/src/rtl/sgs_ram_1p_256x128.sv",
    "build/grade/src/rtl/sgs_rr_arbiter.sv",
    "build/grade/src/rtl/sgs_slot_alloc.sv",
    "build/grade/src/rtl/sgs_regs.sv",
    "build/grade/src/rtl/sgs_cdc.sv",
    "build/grade/src/rtl/sgs_cmd_intake.sv",
    "build/grade/src/rtl/sgs_fetch_buffer.sv",
    "build/grade/src/rtl/sgs_fetch_classify.sv",
    "build/grade/src/rtl/sgs_fetch.sv",
    "build/grade/src/rtl/sgs_dispatch.sv",
    "build/grade/src/rtl/sgs_lane.sv",
    "build/grade/src/rtl/sgs_xbar.sv",
    "build/grade/src/rtl/sgs_chan_queue.sv",
    "build/grade/src/rtl/sgs_tally_bank.sv",
    "build/grade/src/rtl/sgs_tally.sv",
    "build/grade/src/rtl/sgs_open_count.sv",
    "build/grade/src/rtl/sgs_retire.sv",
    "build/grade/src/rtl/murdochite_sgs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.869,
      "target_ns": 0.869
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sgs_tb",
    "files": [
      "build/grade/src/tb/sgs_tb_channel_sink.sv",
      "build/grade/src/tb/sgs_tb_list_memory.sv",
      "build/grade/src/tb/sgs_tb_ahb_master.sv",
      "build/grade/src/tb/sgs_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/grade/src/tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/grade/src/tests/cases",
      "+test=aligned +cases=build/grade/src/tests/cases",
      "+test=random +seed=1 +cases=build/grade/src/tests/cases",
      "+test=random +seed=2 +cases=build/grade/src/tests/cases",
      "+test=reset_core +cases=build/grade/src/tests/cases",
      "+test=reset_ahb +cases=build/grade/src/tests/cases",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+11 +cases=build/grade/src/tests/cases",
      "+test=latency +cases=build/grade/src/tests/cases",
      "+test=retire_order +cases=build/grade/src/tests/cases",
      "+test=errors +cases=build/grade/src/tests/cases",
      "+test=link_guard +cases=build/grade/src/tests/cases",
      "+test=single_list +cases=build/grade/src/tests/cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sgs_ref.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func_1150.sdc"
    ]
  },
  "goal": {
    "figure": "bench_subrequests_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
