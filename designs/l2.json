{
  "top": "horsham_sue",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_sync_core.sv",
    "rtl/sram_256x48.sv",
    "rtl/sram_256x64.sv",
    "rtl/cfg_port.sv",
    "rtl/register_file.sv",
    "rtl/pixel_input.sv",
    "rtl/line_buffer.sv",
    "rtl/registration.sv",
    "rtl/projection.sv",
    "rtl/dispatcher.sv",
    "rtl/gram_fetch.sv",
    "rtl/solver_lane.sv",
    "rtl/solver_core.sv",
    "rtl/line_records.sv",
    "rtl/object_fifo.sv",
    "rtl/object_unit.sv",
    "rtl/result_output.sv",
    "rtl/raw_stage.sv",
    "rtl/horsham_sue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.512,
      "target_ns": 7.512
    },
    {
      "port": "raw_clk",
      "period_ns": 6.024,
      "target_ns": 6.024
    },
    {
      "port": "cfg_clk",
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
      "port": "raw_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "horsham_sue_tb",
    "files": [
      "build/l2/src/tb/horsham_sue_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 12,
    "plusargs": [
      "+case=workload +case_dir=tests/cases/l2",
      "+case=backpressure +case_dir=tests/cases/l2",
      "+case=core_reset +case_dir=tests/cases/l2",
      "+case=close_in_flight +case_dir=tests/cases/l2",
      "+case=panel +case_dir=tests/cases/l2",
      "+case=port_resets +case_dir=tests/cases/l2",
      "+case=registers +case_dir=tests/cases/l2",
      "+case=stalls +case_dir=tests/cases/l2",
      "+case=dual_retire +case_dir=tests/cases/l2",
      "+case=dual_reuse +case_dir=tests/cases/l2",
      "+case=order +case_dir=tests/cases/l2",
      "+case=stranded +case_dir=tests/cases/l2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/horsham_sue_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_mpix_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": {
    "HORSHAM_SUE_LANES": "2"
  }
}
