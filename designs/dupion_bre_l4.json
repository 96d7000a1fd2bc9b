{
  "top": "dupion_bre",
  "files": [
    "rtl/bre_pkg.sv",
    "rtl/bre_sync.sv",
    "rtl/bre_reset_sync.sv",
    "rtl/bre_clock_gate.sv",
    "rtl/bre_sram_256x34.sv",
    "rtl/bre_sram_256x64.sv",
    "rtl/bre_sram_128x64.sv",
    "rtl/bre_llr_pipe.sv",
    "rtl/bre_correlator.sv",
    "rtl/bre_meas_bank.sv",
    "rtl/bre_rsqrt.sv",
    "rtl/bre_lane.sv",
    "rtl/bre_sequencer.sv",
    "rtl/bre_power.sv",
    "rtl/bre_synthesis.sv",
    "rtl/bre_est_writer.sv",
    "rtl/bre_est_stream.sv",
    "rtl/bre_cdc_handshake.sv",
    "rtl/bre_ahb_slave.sv",
    "rtl/bre_regs.sv",
    "rtl/dupion_bre.sv"
  ],
  "inc": [],
  "defines": {
    "BRE_LANES": "4"
  },
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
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
      "sync": true
    }
  ],
  "bench": {
    "top": "dupion_bre_tb",
    "files": [
      "tb/dupion_bre_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rep8",
      "+test=degenerate,fullscale",
      "+test=stalls",
      "+test=main_reset,reset_sweep",
      "+test=ahb_reset",
      "+test=ahb,back_to_back",
      "+test=llr",
      "+test=saturation",
      "+test=sat_reset",
      "+test=sat_access",
      "+test=sat_clear"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/bre_model.py",
  "macros": [
    "fakeram7_256x34",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dupion_bre_func.sdc"
    ]
  },
  "goal": {
    "figure": "refine_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}