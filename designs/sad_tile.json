{
  "top": "sad_tile",
  "files": ["rtl/skip_pkg.sv", "rtl/clock_gate.sv", "rtl/sad_lane.sv", "rtl/quadrant_accumulators.sv",
            "rtl/candidate_minimum.sv", "rtl/best_select.sv", "rtl/predictor_capture.sv", "rtl/sad_tile.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.833, "target_ns": 0.833}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {"top": "sad_tile_tb",
            "files": ["tb/models/icg_cell.sv", "tb/sad_tile_tb.sv"],
            "inc": [], "data": ["tests/cases/tile"], "seconds": 10,
            "plusargs": ["+case=stream", "+case=edges", "+case=ties", "+case=predictor", "+case=reset",
                         "+case=idle"]},
  "spec": "doc/specification.rst",
  "model": "model/tile_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/sad_tile.tcl", "sdc": ["constraints/sad_tile.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
