{
  "top": "evm_analyzer",
  "files": [
    "rtl/evm_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_units.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x256.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_64x256.sv",
    "rtl/status_counters.sv",
    "rtl/apb_registers.sv",
    "rtl/tone_input.sv",
    "rtl/combiner.sv",
    "rtl/weight_store.sv",
    "rtl/gold_sequence.sv",
    "rtl/dmrs_estimator.sv",
    "rtl/grid_buffer.sv",
    "rtl/estimate_buffer.sv",
    "rtl/lane_scheduler.sv",
    "rtl/tone_lane.sv",
    "rtl/phase_tracker.sv",
    "rtl/output_stage.sv",
    "rtl/slicer.sv",
    "rtl/report_readout.sv",
    "rtl/measurement.sv",
    "rtl/accumulator_store.sv",
    "rtl/evm_analyzer.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "pclk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {"top": "evm_analyzer_tb", "files": ["tb/evm_analyzer_tb.sv"], "inc": [], "data": ["tests/cases"], "seconds": 30, "timescale": "1ns/1ps", "plusargs": ["+test=workload", "+test=spread", "+test=power", "+test=slots", "+test=weights", "+test=report", "+test=malformed", "+test=resets", "+test=limits", "+test=apb", "+test=counters", "+test=sequences"]},
  "spec": "doc/plan.rst",
  "model": "model/evm_model.py",
  "macros": ["fakeram7_256x256", "fakeram_256x128", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/constraints/func.sdc", "flow/constraints/shift.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
