{
  "top": "barbtail_row",
  "files": [
    "rtl/barbtail_pkg.sv",
    "rtl/ahb_regs.sv",
    "rtl/barbtail.sv",
    "rtl/barbtail_row.sv",
    "rtl/booth_multiplier.sv",
    "rtl/chain_boundary.sv",
    "rtl/chain_result.sv",
    "rtl/clock_gate.sv",
    "rtl/config_cdc.sv",
    "rtl/corner_cache.sv",
    "rtl/depth_probe.sv",
    "rtl/integral_bank.sv",
    "rtl/integral_builder.sv",
    "rtl/multiplier_pool.sv",
    "rtl/normal_datapath.sv",
    "rtl/packet_store.sv",
    "rtl/plane_classifier.sv",
    "rtl/read_scheduler.sv",
    "rtl/region_grower.sv",
    "rtl/region_stats.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x16.sv",
    "rtl/sram_512x64.sv",
    "rtl/sync_2ff.sv",
    "rtl/window_delay.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    "top": "barbtail_row_tb",
    "files": [
      "tb/bench_case.sv",
      "tb/bench_source.sv",
      "tb/bench_ahb_master.sv",
      "tb/bench_result_monitor.sv",
      "tb/bench_boundary_monitor.sv",
      "tb/barbtail_row_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=coupled",
      "+test=reset +strip=2",
      "+test=stream",
      "+test=labels",
      "+test=stalls",
      "+test=lockstep",
      "+test=restart",
      "+test=rejoin +case=row_rejoin_0 +strip=0 +feed=shared",
      "+test=rejoin +case=row_rejoin_1 +strip=1 +feed=independent",
      "+test=rejoin +case=row_rejoin_unpaired +strip=2 +feed=shared",
      "+test=west_restart +case=row_stalls"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/barbtail_row_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "barbtail"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/barbtail_row/config.mk",
    "sdc": [
      "constraints/barbtail_row_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_point",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
