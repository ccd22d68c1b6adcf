# ----------------------------------------------------------------------------
# global_route.tcl
# Global route, with timing repaired on its routes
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

estimate_parasitics -global_routing
report_corners 7_before_repair
repair_design_scan_free
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -max_utilization $place_max_utilization
detailed_placement
check_placement -verbose
connect_supply

# Moved and new cells are routed again, and detailed routing starts only
# from a route within the level's overflow bound.
route_or_stop
puts "global route: done, overflow within the bound"

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -global_routing
report_corners 7_groute
report_design_area
report_wire_length -global_route -summary

save_stage 7_groute
