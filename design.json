{
  "top": "rodna_dcd",
  "files": [
    "rtl/rodna_pkg.sv",
    "rtl/rodna_tables_pkg.sv",
    "rtl/rodna_array_schedule_pkg.sv",
    "rtl/rodna_sync.sv",
    "rtl/rodna_reset_sync.sv",
    "rtl/rodna_sync_clr.sv",
    "rtl/rodna_clock_mux.sv",
    "rtl/rodna_clock_gate.sv",
    "rtl/rodna_keep_buf.sv",
    "rtl/rodna_sram_256x64.sv",
    "rtl/rodna_sram_256x48.sv",
    "rtl/rodna_sram_256x32.sv",
    "rtl/rodna_bist_collar.sv",
    "rtl/rodna_mbist.sv",
    "rtl/rodna_tap.sv",
    "rtl/rodna_ahb_regs.sv",
    "rtl/rodna_passthru.sv",
    "rtl/rodna_intake.sv",
    "rtl/rodna_coef_queue.sv",
    "rtl/rodna_header_store.sv",
    "rtl/rodna_sequencer.sv",
    "rtl/rodna_window_fetch.sv",
    "rtl/rodna_window_cache.sv",
    "rtl/rodna_lane.sv",
    "rtl/rodna_pred_array.sv",
    "rtl/rodna_output_writer.sv",
    "rtl/rodna_dcd.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 7.299, "target_ns": 7.299},
    {"port": "clk_fab", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "tck", "period_ns": 50.0, "target_ns": 50.0},
    {"port": "test_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_fab_n", "active": "low"},
    {"port": "trst_n", "active": "low"}
  ],
  "bench": {
    "top": "rodna_dcd_tb",
    "files": ["tb/rodna_dcd_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=fields",
      "+test=stalls +seed=3",
      "+test=malformed",
      "+test=ahb",
      "+test=passthru",
      "+test=tap",
      "+test=bist +sram_fault=cq_3",
      "+test=reset_core +seed=5",
      "+test=reset_fab +seed=7",
      "+test=reset_all +seed=11"
    ]
  },
  "spec": "doc/interface.rst",
  "model": [
    "model/rodna_model_pkg.sv",
    "model/rodna_case_gen.sv",
    "model/rodna_model_check.sv",
    "model/rodna_fullres_check.sv",
    "model/gen_cases.tcl",
    "model/gen_tables.tcl",
    "model/check_model.tcl",
    "model/rodna_schedule.tcl"
  ],
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/rodna_dcd.sdc"]},
  "goal": {"figure": "bench_bidir_mb_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["doc/interface.rst", "doc/reconstruction.rst"]}
}
