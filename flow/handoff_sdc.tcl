# ----------------------------------------------------------------------------
# handoff_sdc.tcl
# Stand-alone constraints of a routed level, one mode
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set handoff_sdc  $::env(HANDOFF_SDC)
set figures_file $::env(FIGURES_FILE)
set read_back    [expr {$sdc_file eq $handoff_sdc}]

open_stage 9_final 1
extract_for_timing $kit_dir/rcx_patterns.rules

# Worst slack and total negative slack of both checks
set figures [list [worst_slack -max] [worst_slack -min] [total_negative_slack -max] [total_negative_slack -min]]
set line [format "%s %s: setup %.2f ps, hold %.2f ps, tns %.2f and %.2f ps" [file tail $sdc_file] $corner {*}$figures]
puts $line

# Written from the project's constraints, where the port budgets are computed
# from this layout's clock arrivals, so every value in it stands as a number or
# an object name. The slow corner's session writes the file.
proc write_figures {file figures} {
    set channel [open $file w]
    puts $channel $figures
    close $channel
}

# Read back on the same database at SS, the written file must give the same
# slack. Its port budgets count from the register whose clock arrives nearest
# the mean at SS, where the project's files pick that register at each corner,
# so at FF the difference is only reported.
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

proc write_figures {file figures} {
    set channel [open $file w]
    puts $channel $figures
    close $channel
}

if {!$read_back} {
    if {$corner eq "SS"} {
        write_sdc -no_timestamp -digits 4 $handoff_sdc
    }
    write_figures $figures_file $figures
} else {
    set differences [compare_figures [read_figures $figures_file] $figures]
    if {![llength $differences]} {
        puts "[file tail $handoff_sdc] $corner: read back with the same slack"
    } elseif {$corner eq "SS"} {
        error "[file tail $handoff_sdc] at $corner read back with other slack: [join $differences {, }]"
    } else {
        puts "[file tail $handoff_sdc] $corner: read back with other slack, [join $differences {, }]"
    }
}
