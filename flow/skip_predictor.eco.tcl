# ----------------------------------------------------------------------------
# skip_predictor.eco.tcl
# Last repairs on the routed top: limits on the nets of the scan enable
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] backend.tcl]

open_repair_stage 8_route
set report_dir $build_dir/reports
set rules_file $kit_dir/rcx_patterns.rules
set_extraction_rules_file $rules_file

# The functional constraints hold scan_en at 0, and the timer then checks no
# slew on the nets that it drives, nor does repair buffer them. Sign-off
# checks the limits on every net: on the fourth layout 38 pins of the scan
# enable's tree had up to 0.366 ns of slew against limits of 0.303 ns (a
# tile's scan_en pin) and 0.32 ns. With the scan enable free the timer here
# finds the same pins at up to 0.375 ns, and repair mends them with a margin.
foreach port $eco_free_ports {
    unset_case_analysis [get_ports $port]
}
extract_parasitics -for_timing -ext_model_file $rules_file
report_check_types -max_slew -max_capacitance -violators > $report_dir/8_eco_electrical_before.txt

# Limits only: hold stays as routed, and setup is repaired only if the new
# buffers cost it.
repair_routed_timing -rounds $eco_rounds -skip_hold \
    -design_args [list -case_ports -slew_margin $eco_slew_margin] \
    -extract_args [list -ext_model_file $rules_file] \
    -route_args [list -output_drc $report_dir/8_eco_drc.rpt]
connect_supply

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

puts "eco: [detailed_route_num_drvs] violations left"
extract_parasitics -for_timing -ext_model_file $rules_file
report_check_types -max_slew -max_capacitance -violators > $report_dir/8_eco_electrical.txt
set channel [open $report_dir/8_eco_electrical.txt]
set violators [regexp -all {VIOLATED} [read $channel]]
close $channel
puts "eco: $violators slew or capacitance violations left with the scan enable free"
foreach port $eco_free_ports {
    set_case_analysis 0 [get_ports $port]
}
report_corners 8_eco
save_stage 8_eco
