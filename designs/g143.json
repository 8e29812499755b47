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
    {"port": "clk", "period_ns": 6.975, "target_ns": 6.975},
    {"port": "raw_clk", "period_ns": 6.024, "target_ns": 6.024},
    {"port": "cfg_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "raw_rst_n", "active": "low", "sync": false},
    {"port": "cfg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "horsham_sue_tb",
    "files": ["tb/horsham_sue_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 12,
    "plusargs": [
      "+case=workload +period_ns=6.975",
      "+case=smoke +period_ns=6.975",
      "+case=backpressure +period_ns=6.975",
      "+case=core_reset +period_ns=6.975",
      "+case=edges +period_ns=6.975",
      "+case=objects +period_ns=6.975",
      "+case=panel +period_ns=6.975",
      "+case=port_resets +period_ns=6.975",
      "+case=registers +period_ns=6.975",
      "+case=scrambled +period_ns=6.975",
      "+case=stalls +period_ns=6.975",
      "+case=partial_frames +period_ns=6.975"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/horsham_sue_model.py",
  "macros": ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_throughput_mpix_s", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
