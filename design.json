{
  "top": "gcu",
  "files": [
    "rtl/macro/fakeregfile_64x64.v",
    "rtl/macro/fakeregfile_128x64.v",
    "rtl/gcu_sync.v",
    "rtl/gcu_icg.v",
    "rtl/gcu_rf64x64.v",
    "rtl/gcu_rf128x64.v",
    "rtl/chan_eq.v",
    "rtl/chan_window.v",
    "rtl/chan_req.v",
    "rtl/chan_ret.v",
    "rtl/chan_rsp.v",
    "rtl/gcu_chan.v",
    "rtl/gcu_fifo2.v",
    "rtl/gcu_reset.v",
    "rtl/gcu_ingress.v",
    "rtl/gcu_agen.v",
    "rtl/gcu_steer_buffer.v",
    "rtl/gcu_steer.v",
    "rtl/gcu_rob.v",
    "rtl/gcu_wb.v",
    "rtl/gcu_ring_core.v",
    "rtl/gcu_ring.v",
    "rtl/gcu.v"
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
      "tb/gcu_tb_pkg.sv",
      "tb/gcu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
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
  "model": "tb/gcu_tb_pkg.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "gcu_chan"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/flow_top.mk",
    "sdc": [
      "constraints/gcu_func.sdc"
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
