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
# Upper-layer nets
# ---------------------------------------------------------------------------

# Nets on the pins of the named blocks run over the blocks, whose own wiring
# fills the layers below; placement and repair then count them on those
# layers.
if {[info exists place_upper_layer_blocks]} {
    set upper_nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $place_upper_layer_blocks [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                lappend upper_nets [$net getName]
            }
        }
    }
    set upper_nets [lsort -unique $upper_nets]
    route_nets_on_layers $place_upper_layers [get_nets $upper_nets]
    puts "upper layers: [llength $upper_nets] nets on $place_upper_layers"
}

# ---------------------------------------------------------------------------
# Global placement and scan chains
# ---------------------------------------------------------------------------

# A level whose wires are mostly long buffers them once, after placement,
# rather than at each timing round of the placer.
set placer_repairs [expr {[info exists place_repair_timing] && $place_repair_timing ? {-keep_resize_below_overflow 0} : {}}]

global_placement -timing_driven -routability_driven -density $place_density {*}$placer_repairs

source [file join [file dirname [info script]] scan_stitch.tcl]

# Stitching adds a net to every flop; the placer settles them in.
global_placement -incremental -timing_driven -routability_driven -density $place_density {*}$placer_repairs

# ---------------------------------------------------------------------------
# Electrical repair and legal placement
# ---------------------------------------------------------------------------

estimate_parasitics -placement

# scan_en reaches every scan flop and clock gate: it gets its buffer tree
# here as well.
repair_design_scan_free -max_utilization $place_max_utilization

detailed_placement

if {[info exists place_repair_timing] && $place_repair_timing} {
    estimate_parasitics -placement
    repair_timing -setup -max_utilization $place_max_utilization
    detailed_placement
}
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
write_failing_paths $report_dir/place_failing.tsv

# An unclocked register, an unconstrained end or a missing port delay stops
# the stage.
with_output_to_variable setup_findings { check_setup -verbose }
if {[string trim $setup_findings] ne ""} {
    puts $setup_findings
    error "check_setup finds unconstrained timing"
}

# The router's view of the placed design, as a map of crowded places
if {[info exists place_congestion_map] && $place_congestion_map} {
    if {[placed_design_routes $report_dir/place_congestion.rpt]} {
        puts "congestion: the placed design routes without overflow"
    } else {
        puts "congestion: overflow remains, see $report_dir/place_congestion.rpt"
    }
}

save_stage 4_place
write_def $build_dir/$level.placed.def
# Tap cells have no function and stay out of the netlist for equivalence.
write_verilog -remove_cells $tap_master $build_dir/$level.placed.v
