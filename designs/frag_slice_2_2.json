{
  "top": "frag_slice",
  "files": [
    "build/release_2_2/rtl/common/frag_sram.sv",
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
    "build/release_2_2/rtl/slice/frag_slice.sv"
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
    "sync": true
  },
  "bench": {
    "top": "frag_slice_tb",
    "files": [
      "build/release_2_2/tb/frag_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/slice"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=directed",
      "+test=jumbo",
      "+test=malformed",
      "+test=ipv6",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=stall",
      "+test=reset",
      "+test=grant",
      "+test=enable"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/frag_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/config.mk",
    "sdc": [
      "constraints/frag_slice_func.sdc"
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
