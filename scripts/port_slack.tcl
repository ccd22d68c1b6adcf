# ----------------------------------------------------------------------------
# port_slack.tcl
# Setup and hold slack of named output ports
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow common.tcl]

read_db $::env(PORT_DB)
read_kit_liberty $corner
set_kit_rc
extract_for_timing $kit_dir/rcx_patterns.rules
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

foreach port $::env(PORTS) {
    set setup [find_timing_paths -to [get_ports $port] -path_delay max]
    set hold  [find_timing_paths -to [get_ports $port] -path_delay min]
    if {[llength $setup] == 0 || [llength $hold] == 0} {
        error "no timed path ends at $port"
    }
    puts [format "port %s %s: setup %.1f ps, hold %.1f ps" $corner $port \
              [get_property [lindex $setup 0] slack] [get_property [lindex $hold 0] slack]]
}
