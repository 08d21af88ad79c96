{
  "top": "frag_top",
  "files": [
    "build/release_2_2/rtl/common/frag_sync.sv",
    "build/release_2_2/rtl/common/frag_sram.sv",
    "build/release_2_2/rtl/common/frag_sram_wide.sv",
    "build/release_2_2/rtl/common/frag_clock_gate.sv",
    "build/release_2_2/rtl/slice/frag_slice_pkg.sv",
    "build/release_2_2/rtl/slice/frag_align.sv",
    "build/release_2_2/rtl/slice/frag_csum.sv",
    "build/release_2_2/rtl/slice/frag_egress.sv",
    "build/release_2_2/rtl/slice/frag_fifo.sv",
    "build/release_2_2/rtl/slice/frag_ingress.sv",
    "build/release_2_2/rtl/slice/frag_plan.sv",
    "build/release_2_2/rtl/slice/frag_records.sv",
    "build/release_2_2/rtl/slice/frag_ring.sv",
    "build/release_2_2/rtl/slice/frag_slice.sv",
    "views/droop_temp_sensor/droop_temp_sensor_stub.sv",
    "build/release_2_2/rtl/top/frag_alert.sv",
    "build/release_2_2/rtl/top/frag_clkdiv.sv",
    "build/release_2_2/rtl/top/frag_event_counter.sv",
    "build/release_2_2/rtl/top/frag_framebuf.sv",
    "build/release_2_2/rtl/top/frag_idalloc.sv",
    "build/release_2_2/rtl/top/frag_mac_stats.sv",
    "build/release_2_2/rtl/top/frag_merge.sv",
    "build/release_2_2/rtl/top/frag_regs.sv",
    "build/release_2_2/rtl/top/frag_reset_sync.sv",
    "build/release_2_2/rtl/top/frag_stream_stage.sv",
    "build/release_2_2/rtl/top/frag_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "frag_top_tb",
    "files": [
      "build/release_2_2/tb/frag_top_probe_pkg.sv",
      "build/release_2_2/tb/frag_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=merge",
      "+test=ids",
      "+test=idwrite",
      "+test=regs",
      "+test=alert",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+5",
      "+test=mixed +seed=1",
      "+test=counters",
      "+test=jumbo"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/frag_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x256",
    "frag_slice",
    "droop_temp_sensor"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/release_2_2/config.mk",
    "sdc": [
      "constraints/frag_top_jumbo_func.sdc"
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
