{
  "top": "frag_slice",
  "files": [
    "rtl/common/frag_sram.sv",
    "rtl/common/frag_clock_gate.sv",
    "rtl/slice/frag_slice_pkg.sv",
    "rtl/slice/frag_align.sv",
    "rtl/slice/frag_csum.sv",
    "rtl/slice/frag_egress.sv",
    "rtl/slice/frag_fifo.sv",
    "rtl/slice/frag_ingress.sv",
    "rtl/slice/frag_plan.sv",
    "rtl/slice/frag_records.sv",
    "rtl/slice/frag_ring.sv",
    "rtl/slice/frag_slice.sv"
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
      "tb/frag_slice_tb.sv"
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