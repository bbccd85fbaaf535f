{
  "top": "kingcup_obmc",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/nbr_pred_ram.sv",
    "rtl/nbr_motion_ram.sv",
    "rtl/nbr_sequencer.sv",
    "rtl/nbr_buffer.sv",
    "rtl/cand_input.sv",
    "rtl/blend_lane.sv",
    "rtl/blend_pipeline.sv",
    "rtl/row_transform.sv",
    "rtl/transpose_tile.sv",
    "rtl/column_transform.sv",
    "rtl/satd_reduce.sv",
    "rtl/satd_pipeline.sv",
    "rtl/cost_compare.sv",
    "rtl/result_fifo.sv",
    "rtl/axi_lite_regs.sv",
    "rtl/kingcup_obmc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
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
    "top": "kingcup_obmc_tb",
    "files": [
      "tb/axi_lite_monitor.sv",
      "tb/core_port_monitor.sv",
      "tb/kingcup_obmc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=sizes",
      "+test=edges",
      "+test=stalls",
      "+test=sustained",
      "+test=saturate",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=registers",
      "+test=errors",
      "+test=motion_ahead",
      "+test=widths",
      "+test=cost_sat"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/obmc_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/kingcup_obmc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
