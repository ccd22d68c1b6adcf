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

# No -allow_congestion: a route that ends with overflow stops the stage, so
# detailed routing never starts on an overflowing design.
global_route -congestion_report_file $report_dir/7_groute_congestion.rpt

# ---------------------------------------------------------------------------
# Repair on the routes
# ---------------------------------------------------------------------------

estimate_parasitics -global_routing
report_corners 7_before_repair
repair_design
repair_timing -hold_margin $hold_margin -max_utilization $place_max_utilization
detailed_placement
check_placement -verbose
connect_supply

# Moved and new cells are routed again. Detailed routing starts only from a
# route that keeps every gcell edge within its adjusted capacity.
with_output_to_variable route_log {
    global_route -congestion_report_file $report_dir/7_groute_congestion.rpt
}
puts -nonewline $route_log
if {[regexp {GRT-9010[^\n]*} $route_log overflow]} {
    error "global route overflows: $overflow"
}
puts "global route: no gcell edge over its adjusted capacity"

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -global_routing
report_corners 7_groute
report_design_area
report_wire_length -global_route -summary

save_stage 7_groute
