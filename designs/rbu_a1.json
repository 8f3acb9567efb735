{
  "top": "rbu",
  "files": [
    "build/rbu_a1/src/rtl/rbu_sync.sv",
    "build/rbu_a1/src/rtl/rbu_reset_sync.sv",
    "build/rbu_a1/src/rtl/rbu_clock_gate.sv",
    "build/rbu_a1/src/rtl/rbu_macro_clock_gate.sv",
    "build/rbu_a1/src/rtl/rbu_tie.sv",
    "build/rbu_a1/src/rtl/rbu_sram_log_data.sv",
    "build/rbu_a1/src/rtl/rbu_sram_log_tag.sv",
    "build/rbu_a1/src/rtl/rbu_sram_image.sv",
    "build/rbu_a1/src/rtl/rbu_rf_prediction.sv",
    "build/rbu_a1/src/rtl/rbu_secded_encode.sv",
    "build/rbu_a1/src/rtl/rbu_secded_decode.sv",
    "build/rbu_a1/src/rtl/rbu_capture.sv",
    "build/rbu_a1/src/rtl/rbu_log.sv",
    "build/rbu_a1/src/rtl/rbu_lane.sv",
    "build/rbu_a1/src/rtl/rbu_checkpoint.sv",
    "build/rbu_a1/src/rtl/rbu_resolve.sv",
    "build/rbu_a1/src/rtl/rbu_sequencer.sv",
    "build/rbu_a1/src/rtl/rbu_regs.sv",
    "build/rbu_a1/src/rtl/rbu_ahb.sv",
    "build/rbu_a1/src/rtl/rbu.sv"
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
      "build/rbu_a1/src/tb/rbu_tb.sv"
    ],
    "inc": [
      "build/rbu_a1/src/tb"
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
      "RBU_TB_REVISION": 161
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
