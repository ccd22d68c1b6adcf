{
  "top": "skip_predictor",
  "files": ["build/top_compact_boundary_flags/source/rtl/skip_pkg.sv",
            "build/top_compact_boundary_flags/source/rtl/clock_gate.sv", "build/top_compact_boundary_flags/source/rtl/sad_lane.sv", "build/top_compact_boundary_flags/source/rtl/quadrant_accumulators.sv", "build/top_compact_boundary_flags/source/rtl/candidate_minimum.sv",
            "build/top_compact_boundary_flags/source/rtl/best_select.sv", "build/top_compact_boundary_flags/source/rtl/predictor_capture.sv", "build/top_compact_boundary_flags/source/rtl/sad_tile.sv",
            "build/top_compact_boundary_flags/source/rtl/sync_cell.sv", "build/top_compact_boundary_flags/source/rtl/reset_synchronizer.sv",
            "build/top_compact_boundary_flags/source/rtl/window_bank.sv", "build/top_compact_boundary_flags/source/rtl/window_buffer.sv", "build/top_compact_boundary_flags/source/rtl/block_ram.sv", "build/top_compact_boundary_flags/source/rtl/block_buffer.sv",
            "build/top_compact_boundary_flags/source/rtl/stream_intake.sv", "build/top_compact_boundary_flags/source/rtl/search_sequencer.sv", "build/top_compact_boundary_flags/source/rtl/operand_leg.sv", "build/top_compact_boundary_flags/source/rtl/operand_broadcast.sv",
            "build/top_compact_boundary_flags/source/rtl/result_merge.sv", "build/top_compact_boundary_flags/source/rtl/result_leg.sv", "build/top_compact_boundary_flags/source/rtl/result_reduction.sv",
            "build/top_compact_boundary_flags/source/rtl/decision_ram.sv", "build/top_compact_boundary_flags/source/rtl/skip_classifier.sv", "build/top_compact_boundary_flags/source/rtl/wavefront_scheduler.sv",
            "build/top_compact_boundary_flags/source/rtl/threshold_controller.sv", "build/top_compact_boundary_flags/source/rtl/config_crossing.sv", "build/top_compact_boundary_flags/source/rtl/status_crossing.sv",
            "build/top_compact_boundary_flags/source/rtl/register_file.sv", "build/top_compact_boundary_flags/source/rtl/skip_control.sv", "build/top_compact_boundary_flags/source/rtl/skip_predictor.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
             {"port": "pclk", "period_ns": 5.0, "target_ns": 5.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {"top": "skip_predictor_tb",
            "files": ["build/top_compact_boundary_flags/source/tb/models/icg_cell.sv", "build/top_compact_boundary_flags/source/tb/skip_predictor_tb.sv"],
            "inc": [], "data": ["build/top_compact_boundary_flags/source/tests/cases/top"], "seconds": 40,
            "plusargs": ["+test=workload +vectors=build/top_compact_boundary_flags/source/tests/cases/top", "+test=random +seed=1 +vectors=build/top_compact_boundary_flags/source/tests/cases/top", "+test=random +seed=2 +vectors=build/top_compact_boundary_flags/source/tests/cases/top",
                         "+test=stress +seed=1 +vectors=build/top_compact_boundary_flags/source/tests/cases/top", "+test=stress +seed=2 +vectors=build/top_compact_boundary_flags/source/tests/cases/top", "+test=core_reset +vectors=build/top_compact_boundary_flags/source/tests/cases/top",
                         "+test=apb_reset +vectors=build/top_compact_boundary_flags/source/tests/cases/top", "+test=predictors +vectors=build/top_compact_boundary_flags/source/tests/cases/top", "+test=edges +vectors=build/top_compact_boundary_flags/source/tests/cases/top", "+test=thresholds +vectors=build/top_compact_boundary_flags/source/tests/cases/top",
                         "+test=reset_copy +vectors=build/top_compact_boundary_flags/source/tests/cases/top", "+test=split_race +vectors=build/top_compact_boundary_flags/source/tests/cases/top"]},
  "spec": "doc/specification.rst",
  "model": "build/top_compact_boundary_flags/source/model/skip_model.py",
  "macros": ["sad_tile", "fakeram_256x128", "fakeram7_64x256", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/skip_predictor.tcl", "sdc": ["constraints/skip_predictor.func.sdc"]},
  "goal": {"figure": "bench_cycles_per_ctu", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
