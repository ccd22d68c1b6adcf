# ----------------------------------------------------------------------------
# handoff_sdc.tcl
# Stand-alone constraints of a routed level, one mode and corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set handoff_sdc  $::env(HANDOFF_SDC)
set figures_file $::env(FIGURES_FILE)
set read_back    [expr {$sdc_file eq $handoff_sdc}]

# The constraints choose the port budgets' reference register from the clock
# arrivals as they are read. They are read after extraction, as sign-off
# reads them: read before it, the top's TT session chose an SRAM's clock pin
# and read -1.47 ps of hold on chk_valid, where sign-off read +22.3 ps.
read_db $build_dir/9_final.odb
read_kit_liberty $corner
set_kit_rc
set_kit_dont_use
extract_for_timing $kit_dir/rcx_patterns.rules
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Worst slack and total negative slack of both checks
set slack_names {setup hold "setup tns" "hold tns"}
set slack [list [worst_slack -max] [worst_slack -min] [total_negative_slack -max] [total_negative_slack -min]]
set line [format "%s %s: setup %.2f ps, hold %.2f ps, tns %.2f and %.2f ps" [file tail $sdc_file] $corner {*}$slack]
puts $line

set figures {}
foreach name $slack_names value $slack {
    dict set figures $name $value
}

# ---------------------------------------------------------------------------
# Endpoint counts
# ---------------------------------------------------------------------------

# Slack shows the worst path alone, so a constraint dropped far from it would
# pass unseen. The endpoints that each clock times, and those that none does,
# show it.
set path_limit 1000000

# Timed endpoints of one check by capturing clock
proc count_endpoints {delay} {
    set ends [find_timing_paths -path_delay $delay -group_path_count $::path_limit -endpoint_path_count 1]
    if {[llength $ends] >= $::path_limit} {
        error "the $delay check has $::path_limit path ends or more, which may be cut short"
    }
    set endpoints {}
    foreach end $ends {
        set clock [get_property $end endpoint_clock]
        set clock_name [expr {$clock in {"" NULL} ? "no clock" : [get_name $clock]}]
        dict set endpoints $clock_name [get_full_name [get_property $end endpoint]] 1
    }
    set counts {}
    foreach clock_name [lsort -dictionary [dict keys $endpoints]] {
        dict set counts $clock_name [dict size [dict get $endpoints $clock_name]]
    }
    return $counts
}

# Timed endpoints of both checks
set clock_counts {}
foreach {check delay} {setup max hold min} {
    dict for {clock_name count} [count_endpoints $delay] {
        dict set figures "$check endpoints of $clock_name" $count
        lappend clock_counts "$check $clock_name $count"
    }
}

# Unconstrained endpoints
with_output_to_variable findings { set all_timed [check_setup -unconstrained_endpoints] }
if {$all_timed && [string trim $findings] eq ""} {
    set unconstrained 0
} elseif {![regexp {There (?:is|are) ([0-9]+) unconstrained endpoints?\.} $findings -> unconstrained]} {
    error "the timer's check of unconstrained endpoints gave no count: [string trim $findings]"
}
dict set figures "unconstrained endpoints" $unconstrained

puts [format "%s %s: timed endpoints %s; %d unconstrained" [file tail $sdc_file] $corner \
          [join $clock_counts {, }] $unconstrained]

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------

# One figure a line, as its name and value
proc write_figures {file figures} {
    set channel [open $file w]
    dict for {name value} $figures {
        puts $channel [list $name $value]
    }
    close $channel
}

proc read_figures {file} {
    set channel [open $file r]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    set figures {}
    foreach line $lines {
        if {[catch {llength $line} length] || $length != 2 || ![string is double -strict [lindex $line 1]]} {
            error "$file holds a line that is no figure: $line"
        }
        dict set figures {*}$line
    }
    foreach name [concat $::slack_names {"unconstrained endpoints"}] {
        if {![dict exists $figures $name]} {
            error "$file lacks the figure \"$name\""
        }
    }
    return $figures
}

proc compare_slack {reference figures} {
    set differences {}
    foreach name $::slack_names {
        set written [dict get $reference $name]
        set read    [dict get $figures $name]
        if {abs($written - $read) > 0.01} {
            lappend differences [format "%s %.2f ps against %.2f ps" $name $read $written]
        }
    }
    return $differences
}

proc compare_counts {reference figures} {
    set differences {}
    foreach name [lsort -unique [concat [dict keys $reference] [dict keys $figures]]] {
        if {$name in $::slack_names} {
            continue
        }
        set written [expr {[dict exists $reference $name] ? [dict get $reference $name] : 0}]
        set read    [expr {[dict exists $figures $name] ? [dict get $figures $name] : 0}]
        if {$read != $written} {
            lappend differences "$name $read against $written"
        }
    }
    return $differences
}

# ---------------------------------------------------------------------------
# Write or read back
# ---------------------------------------------------------------------------

# The project's port budgets count from the register whose clock arrives
# nearest the mean at the session's corner, and that register differs between
# SS and FF. Every corner therefore writes its own file, and each file must
# give the project's slack and endpoint counts at its own corner.
if {!$read_back} {
    write_sdc -no_timestamp -digits 4 $handoff_sdc
    write_figures $figures_file $figures
} else {
    set reference [read_figures $figures_file]
    set failures {}
    set differences [compare_slack $reference $figures]
    if {[llength $differences]} {
        lappend failures "[file tail $handoff_sdc] at $corner read back with other slack: [join $differences {, }]"
    }
    set differences [compare_counts $reference $figures]
    if {[llength $differences]} {
        lappend failures "[file tail $handoff_sdc] at $corner read back with other endpoint counts: [join $differences {, }]"
    }
    if {[llength $failures]} {
        error [join $failures "\n"]
    }
    puts "[file tail $handoff_sdc] $corner: read back with the same slack"
    puts "[file tail $handoff_sdc] $corner: read back with the same endpoint counts"
}
