{
  "top": "skip_predictor",
  "files": ["rtl/skip_pkg.sv",
            "rtl/clock_gate.sv", "rtl/sad_lane.sv", "rtl/quadrant_accumulators.sv", "rtl/candidate_minimum.sv",
            "rtl/best_select.sv", "rtl/predictor_capture.sv", "rtl/sad_tile.sv",
            "rtl/sync_cell.sv", "rtl/reset_synchronizer.sv",
            "rtl/window_bank.sv", "rtl/window_buffer.sv", "rtl/block_ram.sv", "rtl/block_buffer.sv",
            "rtl/stream_intake.sv", "rtl/search_sequencer.sv", "rtl/operand_leg.sv", "rtl/operand_broadcast.sv",
            "rtl/result_merge.sv", "rtl/result_leg.sv", "rtl/result_reduction.sv",
            "rtl/decision_ram.sv", "rtl/skip_classifier.sv", "rtl/wavefront_scheduler.sv",
            "rtl/threshold_controller.sv", "rtl/config_crossing.sv", "rtl/status_crossing.sv",
            "rtl/register_file.sv", "rtl/skip_control.sv", "rtl/skip_predictor.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.833, "target_ns": 0.833},
             {"port": "pclk", "period_ns": 5.0, "target_ns": 5.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {"top": "skip_predictor_tb",
            "files": ["tb/models/icg_cell.sv", "tb/skip_predictor_tb.sv"],
            "inc": [], "data": ["tests/cases/top"], "seconds": 40,
            "plusargs": ["+test=workload", "+test=random +seed=1", "+test=random +seed=2",
                         "+test=stress +seed=1", "+test=stress +seed=2", "+test=core_reset",
                         "+test=apb_reset", "+test=predictors", "+test=edges", "+test=thresholds",
                         "+test=reset_copy", "+test=split_race"]},
  "spec": "doc/specification.rst",
  "model": "model/skip_model.py",
  "macros": ["sad_tile", "fakeram_256x128", "fakeram7_64x256", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/skip_predictor_compact.tcl", "sdc": ["constraints/skip_predictor.func.sdc"]},
  "goal": {"figure": "bench_cycles_per_ctu", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
