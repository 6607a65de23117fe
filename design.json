{
  "top": "pfb",
  "files": [
    "rtl/pfb_pkg.sv",
    "rtl/pfb_sync.sv",
    "rtl/pfb_reset_sync.sv",
    "rtl/pfb_clock_gate.sv",
    "rtl/pfb_sram_256x64.sv",
    "rtl/pfb_sram_256x48.sv",
    "rtl/pfb_multiplier.sv",
    "rtl/pfb_lane.sv",
    "rtl/pfb_cordic.sv",
    "rtl/pfb_model.sv",
    "rtl/pfb_reciprocal.sv",
    "rtl/pfb_cn0.sv",
    "rtl/pfb_revision.sv",
    "rtl/pfb_regfile.sv",
    "rtl/pfb_cfg_cdc.sv",
    "rtl/pfb_intake.sv",
    "rtl/pfb_sequencer.sv",
    "rtl/pfb_result.sv",
    "rtl/pfb_wake.sv",
    "rtl/pfb.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 6.788, "target_ns": 6.788},
    {"port": "cfg_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "pfb_tb",
    "files": ["tb/pfb_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+case=workload +seed=1",
      "+case=backpressure +seed=2",
      "+case=aiding +seed=3",
      "+case=resets +seed=4",
      "+case=config_midepoch +seed=5",
      "+case=bist +seed=6",
      "+case=range_order +seed=7",
      "+case=saturation +seed=8",
      "+case=bist_pulse +seed=9",
      "+case=cadence +seed=10",
      "+case=idle_wake +seed=11",
      "+case=reset_write +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/filter.py",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/pfb.sdc"]},
  "goal": {"figure": "bench_dump_to_result_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
