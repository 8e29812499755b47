{
  "top": "horsham_sue",
  "files": [
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/reset_sync_core.sv",
    "build/eco/src/rtl/sram_256x48.sv",
    "build/eco/src/rtl/sram_256x64.sv",
    "build/eco/src/rtl/cfg_port.sv",
    "build/eco/src/rtl/register_file.sv",
    "build/eco/src/rtl/pixel_input.sv",
    "build/eco/src/rtl/line_buffer.sv",
    "build/eco/src/rtl/registration.sv",
    "build/eco/src/rtl/projection.sv",
    "build/eco/src/rtl/dispatcher.sv",
    "build/eco/src/rtl/gram_fetch.sv",
    "build/eco/src/rtl/solver_lane.sv",
    "build/eco/src/rtl/solver_core.sv",
    "build/eco/src/rtl/line_records.sv",
    "build/eco/src/rtl/object_fifo.sv",
    "build/eco/src/rtl/object_unit.sv",
    "build/eco/src/rtl/result_output.sv",
    "build/eco/src/rtl/raw_stage.sv",
    "build/eco/src/rtl/horsham_sue.sv"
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
      "build/eco/src/tb/horsham_sue_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 12,
    "plusargs": [
      "+case=workload",
      "+case=smoke",
      "+case=backpressure",
      "+case=core_reset +case_dir=tests/cases/late_change",
      "+case=edges",
      "+case=objects",
      "+case=panel",
      "+case=port_resets +case_dir=tests/cases/late_change",
      "+case=registers +case_dir=tests/cases/late_change",
      "+case=scrambled",
      "+case=stalls",
      "+case=late_change +case_dir=tests/cases/late_change"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/horsham_sue_model.py",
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
  }
}
