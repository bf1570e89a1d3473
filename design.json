{
  "top": "vfe",
  "files": [
    "rtl/vfe_pkg.sv",
    "rtl/vfe_descriptor_pairs_pkg.sv",
    "rtl/vfe_reset_sync.sv",
    "rtl/vfe_clock_gate.sv",
    "rtl/vfe_sram_256x128.sv",
    "rtl/vfe_sram_256x64.sv",
    "rtl/vfe_sram_256x256.sv",
    "rtl/vfe_command.sv",
    "rtl/vfe_pixel_in.sv",
    "rtl/vfe_line_buffer.sv",
    "rtl/vfe_window.sv",
    "rtl/vfe_fast.sv",
    "rtl/vfe_score_compare.sv",
    "rtl/vfe_suppress.sv",
    "rtl/vfe_descriptor.sv",
    "rtl/vfe_harris.sv",
    "rtl/vfe_keypoint_list.sv",
    "rtl/vfe_record_out.sv",
    "rtl/vfe.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.909, "target_ns": 0.909}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "vfe_tb",
    "files": ["tb/vfe_tb_pkg.sv", "tb/vfe_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps +seed=1",
      "+test=gaps +seed=2",
      "+test=commands",
      "+test=list_full",
      "+test=errors",
      "+test=reset",
      "+test=corners",
      "+test=settings",
      "+test=frames",
      "+test=burst",
      "+test=kp_backpressure"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vfe_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_256x256"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/vfe_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
