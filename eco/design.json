{
  "top": "kingcup_obmc",
  "files": [
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/nbr_pred_ram.sv",
    "build/eco/src/rtl/nbr_motion_ram.sv",
    "build/eco/src/rtl/nbr_sequencer.sv",
    "build/eco/src/rtl/nbr_buffer.sv",
    "build/eco/src/rtl/cand_input.sv",
    "build/eco/src/rtl/blend_lane.sv",
    "build/eco/src/rtl/blend_pipeline.sv",
    "build/eco/src/rtl/row_transform.sv",
    "build/eco/src/rtl/transpose_tile.sv",
    "build/eco/src/rtl/column_transform.sv",
    "build/eco/src/rtl/satd_reduce.sv",
    "build/eco/src/rtl/satd_pipeline.sv",
    "build/eco/src/rtl/cost_compare.sv",
    "build/eco/src/rtl/result_fifo.sv",
    "build/eco/src/rtl/axi_lite_regs.sv",
    "build/eco/src/rtl/kingcup_obmc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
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
      "build/eco/src/tb/axi_lite_monitor.sv",
      "build/eco/src/tb/core_port_monitor.sv",
      "build/eco/src/tb/kingcup_obmc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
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
  "model": "build/eco/src/model/obmc_model.py",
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
