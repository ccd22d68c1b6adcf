# ----------------------------------------------------------------------------
# skip_predictor.global_route.tcl
# Global route of the top, with repair on its routes
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] backend.tcl]

open_repair_stage 6_hold
set report_dir $build_dir/reports

# ---------------------------------------------------------------------------
# Routes
# ---------------------------------------------------------------------------

foreach {layer adjustment} $groute_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The first route gives the repair its wires. Only the route that detailed
# routing starts from is held to the level's overflow bound.
global_route -allow_congestion -congestion_report_file $report_dir/7_groute_first.rpt

# ---------------------------------------------------------------------------
# Repair on the routes
# ---------------------------------------------------------------------------

# Unlike the tile, the top updates only the routes of the nets that repair
# touches. Routing the whole top again moved the crowding of the bus turn by
# a track here and there, and left 20 gcell edges one track over.
estimate_parasitics -global_routing
report_corners 7_before_repair
global_route -start_incremental
repair_design_scan_free
repair_timing -setup -setup_margin $setup_margin -max_utilization $place_max_utilization
repair_hold -setup_margin $setup_margin -hold_margin $hold_margin -max_utilization $place_max_utilization
detailed_placement
check_placement -verbose
connect_supply
route_or_stop -end_incremental
puts "global route: done, overflow within the bound"

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -global_routing
report_corners 7_groute
report_design_area
report_wire_length -global_route -summary

save_stage 7_groute
