# ----------------------------------------------------------------------------
# eco_repair.tcl
# Hook of the top's ECO stage: limits on the routed database
# ----------------------------------------------------------------------------

# Sourced by flow/skip_predictor.eco.tcl through ECO_REPAIR_TCL, with the
# scan enable already free. laypnr's repair_routed_timing repairs slew and
# capacitance with a margin, routes the changed nets and extracts again; hold
# stays as routed, and setup is repaired only if the new buffers cost it.
# -case_ports lets its repair_design buffer a port net under case analysis
# too, should one remain. Reads the stage's rules_file, report_dir,
# eco_rounds and eco_slew_margin.

set_extraction_rules_file $rules_file
repair_routed_timing -rounds $eco_rounds -skip_hold \
    -design_args [list -case_ports -slew_margin $eco_slew_margin] \
    -extract_args [list -ext_model_file $rules_file] \
    -route_args [list -output_drc $report_dir/8_eco_drc.rpt]
