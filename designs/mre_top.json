{
  "top": "mre_top",
  "files": [
    "rtl/mre_pkg.sv",
    "rtl/mre_fifo.sv",
    "rtl/mre_credit_counter.sv",
    "rtl/mre_clock_gate.sv",
    "rtl/mre_sram_256x128.sv",
    "rtl/mre_rf_128x64.sv",
    "rtl/mre_slice_channels.sv",
    "rtl/mre_slice_credits.sv",
    "rtl/mre_slice_entries.sv",
    "rtl/mre_slice_lookup.sv",
    "rtl/mre_slice_pick.sv",
    "rtl/mre_slice_queue.sv",
    "rtl/mre_slice.sv",
    "rtl/mre_barrier_bank.sv",
    "rtl/mre_config_decoder.sv",
    "rtl/mre_sram_256x64.sv",
    "rtl/mre_token_switch.sv",
    "rtl/mre_up_output.sv",
    "rtl/mre_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "spec": "doc/interface.rst",
  "model": "tb/mre_model.sv",
  "macros": [
    "mre_slice",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "goal": {
    "figure": "bench_copy_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "bench": {
    "top": "mre_tb",
    "files": [
      "tb/mre_model.sv",
      "tb/mre_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=header_latency",
      "+test=token_latency",
      "+test=reset",
      "+test=config,readback",
      "+test=order,age_order",
      "+test=credit",
      "+test=entries,release_race",
      "+test=owed,simultaneous",
      "+test=queue,held_output",
      "+test=barrier,empty_release",
      "+test=random +seed=1"
    ]
  },
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mre_top_func.sdc"
    ]
  }
}
