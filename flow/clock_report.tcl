# ----------------------------------------------------------------------------
# clock_report.tcl
# Insertion delay and skew of a routed level's clock
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

open_stage 9_final 1
extract_for_timing $kit_dir/rcx_patterns.rules

# ---------------------------------------------------------------------------
# Insertion delay at every register
# ---------------------------------------------------------------------------

# The late arrival of the rising edge at each register's clock pin, clock
# gates and all, from the clock port.
foreach clock [all_clocks] {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        lappend arrivals [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
    }
    set arrivals [lsort -real -index 0 $arrivals]
    set count    [llength $arrivals]
    set total    0.0
    foreach entry $arrivals {
        set total [expr {$total + [lindex $entry 0]}]
    }
    lassign [lindex $arrivals 0] earliest first_pin
    lassign [lindex $arrivals end] latest last_pin
    puts [format "clock %s at %s: %d registers, insertion delay %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" \
              [get_name $clock] $corner $count $earliest $latest [expr {$total / $count}] \
              [expr {$latest - $earliest}]]
    puts "  earliest $first_pin, latest $last_pin"
}

# ---------------------------------------------------------------------------
# Skew between registers that share a path
# ---------------------------------------------------------------------------

report_clock_skew -digits 1
report_clock_skew -hold -digits 1
