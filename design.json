{
  "top": "nunatak_fw",
  "files": [
    "rtl/fw_clock_gate.sv",
    "rtl/fw_sync.sv",
    "rtl/fw_reset_sync.sv",
    "rtl/fw_sram_512x64.sv",
    "rtl/fw_key_in.sv",
    "rtl/fw_mask_hash.sv",
    "rtl/fw_rule_bank.sv",
    "rtl/fw_conn_bank.sv",
    "rtl/fw_rule_merge.sv",
    "rtl/fw_conn_track.sv",
    "rtl/fw_meter.sv",
    "rtl/fw_verdict_out.sv",
    "rtl/fw_time_base.sv",
    "rtl/fw_reg_port.sv",
    "rtl/fw_csr.sv",
    "rtl/fw_mbist.sv",
    "rtl/fw_tap.sv",
    "rtl/nunatak_fw.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "reg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "tap_tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tap_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nunatak_fw_tb",
    "files": [
      "tb/nunatak_fw_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/workload.hex",
      "tests/cases/reset_core.hex",
      "tests/cases/reset_reg_tap.hex",
      "tests/cases/rule_load.hex",
      "tests/cases/flow.hex",
      "tests/cases/ageing.hex",
      "tests/cases/meter.hex",
      "tests/cases/tap_bist.hex",
      "tests/cases/bist_trst.hex",
      "tests/cases/bist_fault.hex",
      "tests/cases/bist_rerun.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_reg_tap",
      "+test=rule_load",
      "+test=flow",
      "+test=ageing",
      "+test=meter",
      "+test=tap_bist",
      "+test=bist_trst",
      "+test=bist_fault +sram_faults=ffff,00ff,0f0f,3333,5555,0800,0800,0800,0800,0800,0800,0800,0800,0800,0800,0800,0800,0800,0800,0800,0800,0800,0800,0800,0800,0800,0800,0800,0800,0800,0800,0800,0800,0800,0800,0800,0800,0800,0800,0800,0800,0800,0800,0800,0800,0800",
      "+test=bist_rerun"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/nunatak_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
