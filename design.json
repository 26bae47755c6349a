{
  "top": "cmt",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_2p_128x64.sv",
    "rtl/sram_sp_64x256.sv",
    "rtl/rob_status.sv",
    "rtl/alloc_ctrl.sv",
    "rtl/retire_scan.sv",
    "rtl/fault_tracker.sv",
    "rtl/recovery_ctrl.sv",
    "rtl/payload_store.sv",
    "rtl/ckpt_store.sv",
    "rtl/irq_ctrl.sv",
    "rtl/csr_core.sv",
    "rtl/cdc_handshake.sv",
    "rtl/ahb_slave.sv",
    "rtl/cmt.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "cmt_tb",
    "files": [
      "model/fakeregfile_128x64.sv",
      "model/fakeram7_64x256.sv",
      "model/cmt_model.sv",
      "tb/cmt_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=fault",
      "+test=serialize",
      "+test=interrupt",
      "+test=dual",
      "+test=fill",
      "+test=core_reset",
      "+test=bus_reset",
      "+test=registers",
      "+test=completions",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cmt_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_retired_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
