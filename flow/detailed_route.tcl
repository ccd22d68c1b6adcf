# ----------------------------------------------------------------------------
# detailed_route.tcl
# Detailed route, with timing repaired on extracted wires
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] backend.tcl]

open_repair_stage 7_groute
set report_dir $build_dir/reports
set rules_file $kit_dir/rcx_patterns.rules

# ---------------------------------------------------------------------------
# Route
# ---------------------------------------------------------------------------

detailed_route -output_drc $report_dir/8_route_drc.rpt

# ---------------------------------------------------------------------------
# Repair on extracted wires
# ---------------------------------------------------------------------------

# Each round repairs setup, hold and limits, routes the changed nets again
# and extracts anew; a round that loses is taken back. The repair is the
# router's own step, sourced from the hook that POST_DETAIL_ROUTE_TCL names;
# without one the stage stops.
if {![info exists ::env(POST_DETAIL_ROUTE_TCL)]} {
    error "POST_DETAIL_ROUTE_TCL names no hook for the repair on extracted wires"
}
source $::env(POST_DETAIL_ROUTE_TCL)
connect_supply

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

puts "route: [detailed_route_num_drvs] violations left"
report_wire_length -detailed_route -summary

extract_for_timing $rules_file
report_corners 8_route
report_design_area

save_stage 8_route
