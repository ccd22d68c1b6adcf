# ----------------------------------------------------------------------------
# backend.tcl
# Both corners in one session for repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

# Hold is repaired against the fast corner while setup is held at the slow
# one, so both corners' libraries are read into one session. Views and
# reports still read one corner a session.
proc read_repair_liberty {corners} {
    global lib_dir vt_tags
    define_corners {*}$corners
    foreach corner $corners {
        foreach vt $vt_tags {
            read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_*.lib]
            foreach group {INVBUF SIMPLE AO OA} {
                read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_211120.lib.gz \
                                                  $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_220122.lib.gz]
            }
        }
    }
}

# Every stage from here on stands behind the built tree.
proc open_repair_stage {name} {
    global build_dir repair_corners
    read_db $build_dir/$name.odb
    read_repair_liberty $repair_corners
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    set_kit_rc
    set_kit_dont_use
    set_routing_layers -signal $::routing_signal_layers -clock $::routing_clock_layers
}

# Hold repair, with only the settings' delay cells where they are given. The
# repair otherwise takes the smallest buffers, of 4 to 6 ps each at FF, and
# strings six of them on a path that misses by 25 ps.
proc repair_hold {args} {
    global hold_delay_cells
    if {[info exists hold_delay_cells]} {
        set_dont_use {BUFx*_ASAP7_75t_*}
        unset_dont_use $hold_delay_cells
    }
    repair_timing -hold {*}$args
    if {[info exists hold_delay_cells]} {
        unset_dont_use {BUFx*_ASAP7_75t_*}
        set_kit_dont_use
    }
}

# Setup at the slow corner and hold at the fast one, then the worst of each
# at every corner.
proc report_corners {stage} {
    global build_dir repair_corners
    set report_dir $build_dir/reports
    file mkdir $report_dir
    foreach corner $repair_corners {
        puts [format "%s %s: setup %.1f ps, tns %.1f ps, hold %.1f ps" $stage $corner \
                  [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
                  [worst_slack -min -scene $corner]]
    }
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 \
        > $report_dir/${stage}_setup.txt
    report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 \
        > $report_dir/${stage}_hold.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_electrical.txt
}
