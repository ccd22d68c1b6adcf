# ----------------------------------------------------------------------------
# skip_predictor.global_route.tcl
# Global route of the top, with repair on its routes
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] backend.tcl]

open_repair_stage 6_hold
set report_dir $build_dir/reports

# Detailed routing starts only from a route in which no gcell edge is short
# of tracks and at most groute_overflow_bound tracks stand over the adjusted
# capacity, the share held back for pin access (the reason is given with the
# setting). An overflow message that cannot be read stops the stage too.
proc route_or_stop {args} {
    with_output_to_variable route_log {
        global_route {*}$args -congestion_report_file $::report_dir/7_groute_congestion.rpt
    }
    puts -nonewline $route_log
    if {[regexp {GRT-9010[^\n]*} $route_log overflow]} {
        if {![regexp {GRT-9010\] ([0-9]+) gcell edges exceed the adjusted capacity by ([0-9]+) tracks; all have free tracks\.} \
                  $overflow -> edges tracks]} {
            error "global route overflows: $overflow"
        }
        if {$tracks > $::groute_overflow_bound} {
            error "global route overflows by $tracks tracks, over the bound of $::groute_overflow_bound: $overflow"
        }
        puts "global route: $edges gcell edges $tracks tracks over the adjusted capacity, all with free tracks, within the bound of $::groute_overflow_bound"
    }
}

# ---------------------------------------------------------------------------
# Routes
# ---------------------------------------------------------------------------

foreach {layer adjustment} $groute_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
route_or_stop

# ---------------------------------------------------------------------------
# Repair on the routes
# ---------------------------------------------------------------------------

# Unlike the tile, the top updates only the routes of the nets that repair
# touches. Routing the whole top again moved the crowding of the bus turn by
# a track here and there, and left 20 gcell edges one track over.
estimate_parasitics -global_routing
report_corners 7_before_repair
global_route -start_incremental
repair_design
repair_timing -hold_margin $hold_margin -max_utilization $place_max_utilization
detailed_placement
check_placement -verbose
connect_supply
route_or_stop -end_incremental
puts "global route: done, overflow within the bound"

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -global_routing
report_corners 7_groute
report_design_area
report_wire_length -global_route -summary

save_stage 7_groute
