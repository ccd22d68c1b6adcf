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
set figures [list [worst_slack -max] [worst_slack -min] [total_negative_slack -max] [total_negative_slack -min]]
set line [format "%s %s: setup %.2f ps, hold %.2f ps, tns %.2f and %.2f ps" [file tail $sdc_file] $corner {*}$figures]
puts $line

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------

proc write_figures {file figures} {
    set channel [open $file w]
    puts $channel $figures
    close $channel
}

proc read_figures {file} {
    set channel [open $file r]
    set figures [string trim [read $channel]]
    close $channel
    if {[llength $figures] != 4} {
        error "$file holds [llength $figures] figures, not 4"
    }
    return $figures
}

proc compare_figures {reference figures} {
    set differences {}
    foreach name {setup hold "setup tns" "hold tns"} written $reference read $figures {
        if {abs($written - $read) > 0.01} {
            lappend differences [format "%s %.2f ps against %.2f ps" $name $read $written]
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
# give the project's slack at its own corner.
if {!$read_back} {
    write_sdc -no_timestamp -digits 4 $handoff_sdc
    write_figures $figures_file $figures
} else {
    set differences [compare_figures [read_figures $figures_file] $figures]
    if {[llength $differences]} {
        error "[file tail $handoff_sdc] at $corner read back with other slack: [join $differences {, }]"
    }
    puts "[file tail $handoff_sdc] $corner: read back with the same slack"
}
