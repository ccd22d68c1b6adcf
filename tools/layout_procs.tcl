# ----------------------------------------------------------------------------
# layout_procs.tcl
# Layout procedures that use laypnr's own commands
# ----------------------------------------------------------------------------

# flow/common.tcl sources this file through LAYOUT_PROCS_TCL. The layout
# scripts call the procedures below wherever laypnr offers a command, an
# option or a message that OpenROAD lacks; a port to another router replaces
# this file alone.

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# Core by rows and sites, tracks aligned to the rows
proc initialize_rows {rows sites core_space site} {
    initialize_floorplan -rows $rows -sites $sites -core_space $core_space -site $site
}

proc align_tracks_to_rows {} {
    align_tracks
}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

proc route_nets_on_layers {layers nets} {
    set_net_routing -layers $layers $nets
}

proc write_failing_paths {file} {
    report_failing_paths -format tsv -file $file
}

# Returns 1 when the placed design routes without overflow
proc placed_design_routes {report_file} {
    return [check_routability -report_file $report_file]
}

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

proc build_clock_tree {root_buffer buffers max_skew} {
    clock_tree_synthesis -root_buf $root_buffer -buf_list $buffers -max_skew $max_skew
}

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

# Detailed routing starts only from a route in which no gcell edge is short
# of tracks and at most groute_overflow_bound tracks stand over the adjusted
# capacity, the share held back for pin access (the reason is given with the
# setting). laypnr ends a route with overflow normally and reports it in
# GRT-9010; a message of that number that cannot be read stops the stage.
proc route_or_stop {args} {
    with_output_to_variable route_log {
        global_route {*}$args -congestion_report_file $::build_dir/reports/7_groute_congestion.rpt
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
# Extraction and wiring checks
# ---------------------------------------------------------------------------

# laypnr hands the extracted parasitics to the timer at once; OpenROAD
# needs write_spef and read_spef for that.
proc extract_for_timing {rules_file} {
    extract_parasitics -for_timing -ext_model_file $rules_file
}

proc count_wiring_faults {} {
    return [check_wiring]
}
