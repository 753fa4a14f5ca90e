{
  "top": "hoc",
  "files": [
    "rtl/hoc_pkg.sv",
    "rtl/hoc.sv",
    "rtl/hoc_array.sv",
    "rtl/hoc_blender.sv",
    "rtl/hoc_clock_gate.sv",
    "rtl/hoc_column.sv",
    "rtl/hoc_feature_mem.sv",
    "rtl/hoc_loader.sv",
    "rtl/hoc_mask_post.sv",
    "rtl/hoc_metal_id.sv",
    "rtl/hoc_pe.sv",
    "rtl/hoc_regs.sv",
    "rtl/hoc_requant.sv",
    "rtl/hoc_rf_64x64.sv",
    "rtl/hoc_sequencer.sv",
    "rtl/hoc_spare_group.sv",
    "rtl/hoc_sram_256x64.sv",
    "rtl/hoc_stream_buffer.sv",
    "rtl/hoc_sync.sv",
    "rtl/hoc_weight_mem.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.67797,
      "target_ns": 0.67797
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.35593,
      "target_ns": 1.35593
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "hoc_tb",
    "files": [
      "tb/hoc_tb.sv",
      "tb/hoc_tb_axil_monitor.sv",
      "tb/hoc_tb_stream_monitor.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=edges",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=both_resets",
      "+test=backpressure",
      "+test=window",
      "+test=tags",
      "+test=disable",
      "+test=seam",
      "+test=mixed +cases=tests/cases/pass_ends/",
      "+test=no_return"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/hoc_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
