{
  "top": "orangite_mud",
  "files": [
    "rtl/mud_clock_gate.sv",
    "rtl/mud_sync.sv",
    "rtl/mud_reset_sync.sv",
    "rtl/mud_sram_512x64.sv",
    "rtl/mud_sram_256x16.sv",
    "rtl/mud_sram_64x64.sv",
    "rtl/mud_residual_buffer.sv",
    "rtl/mud_window_network.sv",
    "rtl/mud_lane.sv",
    "rtl/mud_code_store.sv",
    "rtl/mud_nco.sv",
    "rtl/mud_sample_writer.sv",
    "rtl/mud_path_picker.sv",
    "rtl/mud_combiner.sv",
    "rtl/mud_regenerator.sv",
    "rtl/mud_apb_regs.sv",
    "rtl/mud_scheduler.sv",
    "rtl/orangite_mud.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.695, "target_ns": 8.695},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "orangite_mud_tb",
    "files": ["tb/orangite_mud_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=registers", "+test=backpressure", "+test=single", "+test=sixteen",
                 "+test=edges", "+test=neighbours", "+test=doppler", "+test=corner", "+test=reset_core",
                 "+test=reset_apb", "+test=reset_both"]
  },
  "spec": "doc/spec.rst",
  "model": "model/mud_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/setup.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_search_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
