# ----------------------------------------------------------------------------
# skip_predictor.eco.tcl
# Last repairs on the routed top: limits on the nets of the scan enable
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] backend.tcl]

open_repair_stage 8_route
set report_dir $build_dir/reports
set rules_file $kit_dir/rcx_patterns.rules

# The functional constraints hold scan_en at 0, so the timer checks no limit
# on the nets that it drives. The scan enable's tree is repaired with the
# enable free after the clock tree and at global route; this stage mends what
# routing leaves, with a margin. On the fourth layout, before the repairs
# ahead of routing, it found 38 pins of the tree at up to 0.375 ns against
# limits of 0.303 ns (a tile's scan_en pin) and 0.32 ns.
foreach port $eco_free_ports {
    unset_case_analysis [get_ports $port]
}
extract_for_timing $rules_file
report_check_types -max_slew -max_capacitance -violators > $report_dir/8_eco_electrical_before.txt

# Limits only: hold stays as routed, and setup is repaired only if the new
# buffers cost it. The repair is the router's own step, sourced from the hook
# that ECO_REPAIR_TCL names; without one the stage stops.
if {![info exists ::env(ECO_REPAIR_TCL)]} {
    error "ECO_REPAIR_TCL names no hook for the repair of limits"
}
source $::env(ECO_REPAIR_TCL)
connect_supply

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

puts "eco: [detailed_route_num_drvs] violations left"
extract_for_timing $rules_file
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
