{
  "top": "rbu10",
  "files": [
    "rtl/rbu_sync.sv",
    "rtl/rbu_reset_sync.sv",
    "rtl/rbu_clock_gate.sv",
    "rtl/rbu_sram_log_data.sv",
    "rtl/rbu_sram_log_tag.sv",
    "rtl/rbu_sram_image.sv",
    "rtl/rbu_rf_prediction.sv",
    "rtl/rbu_secded_encode.sv",
    "rtl/rbu_secded_decode.sv",
    "rtl/rbu_capture.sv",
    "rtl/rbu_log.sv",
    "rtl/rbu_lane.sv",
    "rtl/rbu_checkpoint.sv",
    "rtl/rbu_resolve.sv",
    "rtl/rbu_sequencer.sv",
    "rtl/rbu_regs.sv",
    "rtl/rbu_ahb.sv",
    "rtl/rbu.sv",
    "rtl/rbu10.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rbu_tb",
    "files": [
      "tb/rbu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=rollback +seed=1",
      "+test=rollback +seed=2",
      "+test=images +seed=3",
      "+test=retarget +seed=4",
      "+test=window +seed=5",
      "+test=logfull +seed=6",
      "+test=ecc +seed=7",
      "+test=reset +seed=8 +verilator+rand+reset+2 +verilator+seed+31",
      "+test=registers +seed=9",
      "+test=protocol +seed=10",
      "+test=cases +seed=11"
    ],
    "defines": {
      "RBU_TB_RBU10": 1
    }
  },
  "spec": "doc/interface.rst",
  "model": "model/rbu_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/rbu.sdc"
    ]
  },
  "goal": {
    "figure": "bench_capture_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
