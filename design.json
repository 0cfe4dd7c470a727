{
  "top": "sbc",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_256x64.sv",
    "rtl/deskew_write.sv",
    "rtl/deskew_read.sv",
    "rtl/correlator_lag.sv",
    "rtl/pilot_correlator.sv",
    "rtl/noise_estimator.sv",
    "rtl/weight_unit.sv",
    "rtl/combine_lane.sv",
    "rtl/codeword_packer.sv",
    "rtl/codeword_reader.sv",
    "rtl/config_sync.sv",
    "rtl/status_sync.sv",
    "rtl/register_file.sv",
    "rtl/sbc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "cfg_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sbc_tb",
    "files": [
      "tb/sbc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=idle",
      "+test=tracking",
      "+test=skew",
      "+test=fades",
      "+test=absent",
      "+test=profiles",
      "+test=overflow",
      "+test=resets",
      "+test=reset_cross",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sbc_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_codeword_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}