{
  "top": "spray_core",
  "files": [
    "rtl/hiiumaa_pkg.sv",
    "rtl/spray_pkg.sv",
    "rtl/bit_sync.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/mem_rf128x64.sv",
    "rtl/output_queue.sv",
    "rtl/path_map.sv",
    "rtl/min_select.sv",
    "rtl/link_loads.sv",
    "rtl/cost_slice.sv",
    "rtl/selector.sv",
    "rtl/chunker.sv",
    "rtl/ack_input.sv",
    "rtl/tagger.sv",
    "rtl/spray_core.sv"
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
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_raw_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hiiumaa_tb",
    "files": [
      "rtl/clock_mux.sv",
      "rtl/clock_buffer.sv",
      "rtl/shift_queue.sv",
      "rtl/mem_ram256x32.sv",
      "rtl/context_store.sv",
      "rtl/message_state.sv",
      "rtl/free_list.sv",
      "rtl/tracker.sv",
      "rtl/counter_snapshot.sv",
      "rtl/reg_block.sv",
      "rtl/clock_reset.sv",
      "rtl/hiiumaa.sv",
      "model/hiiumaa_model.sv",
      "tb/hiiumaa_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_spray",
    "plusargs": [
      "+test=workload +period_ns=10",
      "+test=single +period_ns=10",
      "+test=resets +period_ns=10",
      "+test=crossings +period_ns=10",
      "+test=pll +period_ns=10",
      "+test=backpressure +period_ns=10",
      "+test=aging +period_ns=10",
      "+test=stale +period_ns=10",
      "+test=freelist +period_ns=10",
      "+test=conflicts +period_ns=10",
      "+test=config +period_ns=10",
      "+test=scan +period_ns=10"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/hiiumaa_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/spray_core/config.mk",
    "sdc": [
      "constraints/spray_core.sdc"
    ]
  },
  "goal": {
    "figure": "bench_chunks_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
