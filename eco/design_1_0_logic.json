{
  "top": "murdochite_sgs",
  "files": [
    "rtl/sgs_pkg.sv",
    "rtl/sgs_clock_mux.sv",
    "rtl/sgs_clock_gate.sv",
    "rtl/sgs_sync.sv",
    "rtl/sgs_reset_sync.sv",
    "rtl/sgs_ram_1r1w_128x64.sv",
    "rtl/sgs_ram_1p_256x128.sv",
    "rtl/sgs_rr_arbiter.sv",
    "rtl/sgs_slot_alloc.sv",
    "rtl/sgs_regs.sv",
    "rtl/sgs_cdc.sv",
    "rtl/sgs_cmd_intake.sv",
    "rtl/sgs_fetch_buffer.sv",
    "rtl/sgs_fetch_classify.sv",
    "rtl/sgs_fetch.sv",
    "rtl/sgs_dispatch.sv",
    "rtl/sgs_lane.sv",
    "rtl/sgs_xbar.sv",
    "rtl/sgs_chan_queue.sv",
    "rtl/sgs_tally_bank.sv",
    "rtl/sgs_tally.sv",
    "rtl/sgs_open_count.sv",
    "rtl/sgs_retire.sv",
    "rtl/murdochite_sgs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.952,
      "target_ns": 0.952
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
      "build/eco1/src/tb/sgs_tb_channel_sink.sv",
      "build/eco1/src/tb/sgs_tb_list_memory.sv",
      "build/eco1/src/tb/sgs_tb_ahb_master.sv",
      "build/eco1/src/tb/sgs_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/eco1/src/tests/cases",
      "+test=aligned +cases=build/eco1/src/tests/cases",
      "+test=random +seed=1 +cases=build/eco1/src/tests/cases",
      "+test=random +seed=2 +cases=build/eco1/src/tests/cases",
      "+test=reset_core +cases=build/eco1/src/tests/cases",
      "+test=reset_ahb +cases=build/eco1/src/tests/cases",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+11 +cases=build/eco1/src/tests/cases",
      "+test=latency +cases=build/eco1/src/tests/cases",
      "+test=retire_order +cases=build/eco1/src/tests/cases",
      "+test=errors +cases=build/eco1/src/tests/cases",
      "+test=link_guard +cases=build/eco1/src/tests/cases",
      "+test=single_list +cases=build/eco1/src/tests/cases"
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
      "constraints/func.sdc"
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
