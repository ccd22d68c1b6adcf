# ----------------------------------------------------------------------------
# place.tcl
# Placement, scan stitching and the placed timing report
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

open_stage 3_grid
set_routing_layers -signal $routing_signal_layers -clock $routing_clock_layers
set report_dir $build_dir/reports
file mkdir $report_dir

# ---------------------------------------------------------------------------
# Global placement and scan chains
# ---------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density

source [file join [file dirname [info script]] scan_stitch.tcl]

# Stitching adds a net to every flop; the placer settles them in.
global_placement -incremental -timing_driven -routability_driven -density $place_density

# ---------------------------------------------------------------------------
# Electrical repair and legal placement
# ---------------------------------------------------------------------------

estimate_parasitics -placement

# scan_en is held by case analysis in the functional mode, yet it reaches
# every scan flop and clock gate: it gets its buffer tree here as well.
repair_design -case_ports -max_utilization $place_max_utilization

detailed_placement
check_placement -verbose

# Buffers and resized cells join the supply nets.
connect_supply

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 \
    > $report_dir/place_setup.txt
report_checks -path_delay max -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.txt
report_failing_paths -format tsv -file $report_dir/place_failing.tsv

# An unclocked register, an unconstrained end or a missing port delay stops
# the stage.
with_output_to_variable setup_findings { check_setup -verbose }
if {[string trim $setup_findings] ne ""} {
    puts $setup_findings
    error "check_setup finds unconstrained timing"
}

save_stage 4_place
write_def $build_dir/$level.placed.def
# Tap cells have no function and stay out of the netlist for equivalence.
write_verilog -remove_cells $tap_master $build_dir/$level.placed.v
