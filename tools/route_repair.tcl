# ----------------------------------------------------------------------------
# route_repair.tcl
# Hook of the detailed-route stage: repair on extracted wires
# ----------------------------------------------------------------------------

# Sourced by flow/detailed_route.tcl after the first detailed route, at both
# levels, through POST_DETAIL_ROUTE_TCL. It holds laypnr's own commands:
# set_extraction_rules_file lets its estimates foretell extraction, and
# repair_routed_timing repairs setup, hold and limits in rounds, routes the
# changed nets again, extracts anew and takes back a round that loses.
# Reads the stage's rules_file, report_dir, route_rounds, setup_margin and
# hold_margin.

set_extraction_rules_file $rules_file
repair_routed_timing -rounds $route_rounds -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules_file] \
    -route_args [list -output_drc $report_dir/8_route_drc.rpt]
