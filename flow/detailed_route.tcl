# ----------------------------------------------------------------------------
# detailed_route.tcl
# Detailed route, with timing repaired on extracted wires
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] backend.tcl]

open_repair_stage 7_groute
set report_dir $build_dir/reports
set rules_file $kit_dir/rcx_patterns.rules
set_extraction_rules_file $rules_file

# ---------------------------------------------------------------------------
# Route
# ---------------------------------------------------------------------------

detailed_route -output_drc $report_dir/8_route_drc.rpt

# ---------------------------------------------------------------------------
# Repair on extracted wires
# ---------------------------------------------------------------------------

# Each round repairs setup, hold and limits, routes the changed nets again
# and extracts anew; a round that loses is taken back.
repair_routed_timing -rounds $route_rounds -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules_file] \
    -route_args [list -output_drc $report_dir/8_route_drc.rpt]
connect_supply

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

puts "route: [detailed_route_num_drvs] violations left"
report_wire_length -detailed_route -summary

extract_parasitics -for_timing -ext_model_file $rules_file
report_corners 8_route
report_design_area

save_stage 8_route
