# ----------------------------------------------------------------------------
# eco_route.tcl
# Hook of a functional ECO: detailed route of its nets
# ----------------------------------------------------------------------------

# Sourced by the ECO's stage script through ECO_ROUTE_TCL, after the edit and
# the incremental global route. Reads the stage's touched and report_dir.
#
# laypnr's detailed_route routes anew every net that misses the layers that
# set_net_routing gave it, and pushes its neighbours aside. On the compact
# top 42 nets of the release miss their M4-M7 range by up to 0.32 um where
# they enter pins, and with their rule in force the ECO's route changed 65
# nets that it does not touch. The rule is lifted from those nets before the
# route; their wires stay as released.
report_net_routing -violators > $report_dir/10_eco_net_routing.txt
set channel [open $report_dir/10_eco_net_routing.txt]
set lines [split [string trim [read $channel]] "\n"]
close $channel
if {![string match "net layers *" [lindex $lines 0]]} {
    error "report_net_routing gave no table header: [lindex $lines 0]"
}
set lifted {}
foreach line [lrange $lines 1 end] {
    set net [lindex $line 0]
    if {$net ni $touched} {
        lappend lifted $net
    }
}
if {[llength $lifted]} {
    set_net_routing -reset [get_nets $lifted]
}
puts "eco: layer rule lifted from [llength $lifted] untouched nets that miss it"

detailed_route -output_drc $report_dir/10_eco_drc.rpt
puts "eco: [detailed_route_num_drvs] routing violations left"
