{
  "top": "ravine_tmx",
  "files": [
    "build/eco/soft_trigger/src/rtl/sync_2ff.sv",
    "build/eco/soft_trigger/src/rtl/reset_sync.sv",
    "build/eco/soft_trigger/src/rtl/clock_gate.sv",
    "build/eco/soft_trigger/src/rtl/sram_256x64.sv",
    "build/eco/soft_trigger/src/rtl/sram_256x128.sv",
    "build/eco/soft_trigger/src/rtl/lane_rx.sv",
    "build/eco/soft_trigger/src/rtl/lane_deskew.sv",
    "build/eco/soft_trigger/src/rtl/deskew_ctrl.sv",
    "build/eco/soft_trigger/src/rtl/rx_slot.sv",
    "build/eco/soft_trigger/src/rtl/rx_scatter.sv",
    "build/eco/soft_trigger/src/rtl/rx_trace.sv",
    "build/eco/soft_trigger/src/rtl/tx_slot.sv",
    "build/eco/soft_trigger/src/rtl/tx_gather.sv",
    "build/eco/soft_trigger/src/rtl/tx_trace.sv",
    "build/eco/soft_trigger/src/rtl/lane_tx.sv",
    "build/eco/soft_trigger/src/rtl/probe_compress.sv",
    "build/eco/soft_trigger/src/rtl/trace_merge.sv",
    "build/eco/soft_trigger/src/rtl/ring_ctrl.sv",
    "build/eco/soft_trigger/src/rtl/apb_bridge.sv",
    "build/eco/soft_trigger/src/rtl/csr.sv",
    "build/eco/soft_trigger/src/rtl/ravine_tmx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk0",
      "period_ns": 0.9998,
      "target_ns": 0.9998
    },
    {
      "port": "rx_clk1",
      "period_ns": 0.9998,
      "target_ns": 0.9998
    },
    {
      "port": "rx_clk2",
      "period_ns": 0.9998,
      "target_ns": 0.9998
    },
    {
      "port": "rx_clk3",
      "period_ns": 0.9998,
      "target_ns": 0.9998
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_rx0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx3_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ravine_tmx_tb",
    "files": [
      "build/eco/soft_trigger/src/tb/ravine_tmx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1fs",
    "plusargs": [
      "+test=workload +seed=1 +verilator+error+limit+100",
      "+test=slots200 +seed=1 +far_ppm=-200 +verilator+error+limit+100",
      "+test=echo +seed=1 +verilator+error+limit+100",
      "+test=idle_far +seed=1 +verilator+error+limit+100",
      "+test=overflow +seed=1 +verilator+error+limit+100",
      "+test=skew +seed=1 +verilator+error+limit+100",
      "+test=resets +seed=1 +verilator+error+limit+100",
      "+test=apb_reset +seed=1 +verilator+error+limit+100",
      "+test=no_free_tx +seed=1 +verilator+error+limit+100",
      "+test=tx_restart +seed=1 +verilator+error+limit+100",
      "+test=align_cut +seed=1 +verilator+error+limit+100",
      "+test=trigger +seed=1 +verilator+error+limit+100"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/soft_trigger/src/model/ravine_tmx_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ravine_tmx_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_link_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
