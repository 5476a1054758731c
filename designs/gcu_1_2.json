{
  "top": "gcu",
  "files": [
    "build/eco/src/rtl/macro/fakeregfile_64x64.v",
    "build/eco/src/rtl/macro/fakeregfile_128x64.v",
    "build/eco/src/rtl/gcu_sync.v",
    "build/eco/src/rtl/gcu_icg.v",
    "build/eco/src/rtl/gcu_rf64x64.v",
    "build/eco/src/rtl/gcu_rf128x64.v",
    "build/eco/src/rtl/chan_eq.v",
    "build/eco/src/rtl/chan_window.v",
    "build/eco/src/rtl/chan_req.v",
    "build/eco/src/rtl/chan_ret.v",
    "build/eco/src/rtl/chan_rsp.v",
    "build/eco/src/rtl/gcu_chan.v",
    "build/eco/src/rtl/gcu_fifo2.v",
    "build/eco/src/rtl/gcu_reset.v",
    "build/eco/src/rtl/gcu_ingress.v",
    "build/eco/src/rtl/gcu_agen.v",
    "build/eco/src/rtl/gcu_steer_buffer.v",
    "build/eco/src/rtl/gcu_steer.v",
    "build/eco/src/rtl/gcu_rob.v",
    "build/eco/src/rtl/gcu_wb.v",
    "build/eco/src/rtl/gcu_ring_core.v",
    "build/eco/src/rtl/gcu_ring.v",
    "build/eco/src/rtl/gcu.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gcu_tb",
    "files": [
      "build/eco/src/tb/gcu_tb_pkg.sv",
      "build/eco/src/tb/gcu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=workload +fabric_latency=37 +figure_prefix=long_",
      "+test=strided +seed=1",
      "+test=indexed +seed=1",
      "+test=mixed +seed=1",
      "+test=random +seed=1",
      "+test=random +seed=2 +ring_ns=10.37",
      "+test=core_reset +seed=1",
      "+test=ring_reset +seed=1",
      "+test=reset_sweep +seed=1",
      "+test=ring +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/tb/gcu_tb_pkg.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "gcu_chan"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/flow_top_1_2.mk",
    "sdc": [
      "constraints/release_1_2/gcu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_unit_stride_epc",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
