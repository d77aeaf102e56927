{
  "top": "adelaide_ibp",
  "files": [
    "rtl/ibp_sync.v",
    "rtl/ibp_reset_sync.v",
    "rtl/ibp_clock_gate.v",
    "rtl/ibp_seg_buffer.v",
    "rtl/ibp_delay_line.v",
    "rtl/ibp_table_bank.v",
    "rtl/ibp_ingest.v",
    "rtl/ibp_reader.v",
    "rtl/ibp_interp.v",
    "rtl/ibp_xmul.v",
    "rtl/ibp_window.v",
    "rtl/ibp_cordic.v",
    "rtl/ibp_coherence.v",
    "rtl/ibp_unwrap.v",
    "rtl/ibp_ray_index.v",
    "rtl/ibp_ray_table.v",
    "rtl/ibp_bilinear.v",
    "rtl/ibp_emit.v",
    "rtl/ibp_apb.v",
    "rtl/ibp_cdc.v",
    "rtl/adelaide_ibp.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.51, "target_ns": 8.51},
    {"port": "apb_pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "adelaide_ibp_tb",
    "files": ["tb/adelaide_ibp_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=short,coherence,table_edges",
      "+test=config",
      "+test=hold,slip",
      "+test=framing",
      "+test=core_reset",
      "+test=apb_reset,table_after_apb_reset",
      "+test=resets +seed=3",
      "+test=capture,reader_queue,error_pair",
      "+test=run_crossing,table_crossing +seed=1",
      "+test=level_crossing,error_crossing +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ibp_model.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_segment_gap_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
