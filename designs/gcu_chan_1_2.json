{
  "top": "gcu_chan",
  "files": [
    "build/src_1_2/rtl/macro/fakeregfile_64x64.v",
    "build/src_1_2/rtl/macro/fakeregfile_128x64.v",
    "build/src_1_2/rtl/gcu_sync.v",
    "build/src_1_2/rtl/gcu_icg.v",
    "build/src_1_2/rtl/gcu_rf64x64.v",
    "build/src_1_2/rtl/gcu_rf128x64.v",
    "build/src_1_2/rtl/chan_eq.v",
    "build/src_1_2/rtl/chan_window.v",
    "build/src_1_2/rtl/chan_req.v",
    "build/src_1_2/rtl/chan_ret.v",
    "build/src_1_2/rtl/chan_rsp.v",
    "build/src_1_2/rtl/gcu_chan.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "gcu_tb",
    "files": [
      "build/src_1_2/rtl/gcu_fifo2.v",
      "build/src_1_2/rtl/gcu_reset.v",
      "build/src_1_2/rtl/gcu_ingress.v",
      "build/src_1_2/rtl/gcu_agen.v",
      "build/src_1_2/rtl/gcu_steer_buffer.v",
      "build/src_1_2/rtl/gcu_steer.v",
      "build/src_1_2/rtl/gcu_rob.v",
      "build/src_1_2/rtl/gcu_wb.v",
      "build/src_1_2/rtl/gcu_ring_core.v",
      "build/src_1_2/rtl/gcu_ring.v",
      "build/src_1_2/rtl/gcu.v",
      "build/src_1_2/tb/gcu_tb_pkg.sv",
      "build/src_1_2/tb/gcu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_chan0",
    "plusargs": [
      "+test=workload",
      "+test=workload +fabric_latency=37 +figure_prefix=long_",
      "+test=strided +seed=1",
      "+test=indexed +seed=1",
      "+test=mixed +seed=1 +then=return_turn",
      "+test=random +seed=1",
      "+test=random +seed=2 +ring_ns=10.37",
      "+test=core_reset +seed=1 +then=reach_reset",
      "+test=ring_reset +seed=1",
      "+test=reset_sweep +seed=1",
      "+test=ring +seed=1",
      "+test=reach_reset +seed=1 +ring_ns=20"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/partition.rst",
  "model": "build/src_1_2/tb/gcu_tb_pkg.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/flow_chan_1_2.mk",
    "sdc": [
      "constraints/release_1_2/gcu_chan_func.sdc"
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
