{
  "top": "dpd",
  "files": [
    "rtl/dpd_sync.sv",
    "rtl/dpd_reset_sync.sv",
    "rtl/dpd_clock_gate.sv",
    "rtl/dpd_handshake_req.sv",
    "rtl/dpd_handshake_ack.sv",
    "rtl/dpd_sram_gain.sv",
    "rtl/dpd_sram_capture.sv",
    "rtl/dpd_round.sv",
    "rtl/dpd_csa_3to2.sv",
    "rtl/dpd_compressor.sv",
    "rtl/dpd_split_multiplier.sv",
    "rtl/dpd_nco_table.sv",
    "rtl/dpd_combiner.sv",
    "rtl/dpd_issue.sv",
    "rtl/dpd_composite.sv",
    "rtl/dpd_envelope.sv",
    "rtl/dpd_gain_tables.sv",
    "rtl/dpd_taps.sv",
    "rtl/dpd_im3.sv",
    "rtl/dpd_output.sv",
    "rtl/dpd_obs_filter.sv",
    "rtl/dpd_capture.sv",
    "rtl/dpd_regs.sv",
    "rtl/dpd_core_ctrl.sv",
    "rtl/dpd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dpd_tb",
    "files": [
      "tb/dpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=fullrate",
      "+test=skew",
      "+test=disabled",
      "+test=overrun",
      "+test=apply",
      "+test=tables",
      "+test=capture",
      "+test=resets",
      "+test=reset_start +verilator+rand+reset+2",
      "+test=ties",
      "+test=tx_ties"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dpd_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dpd_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_composite_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
