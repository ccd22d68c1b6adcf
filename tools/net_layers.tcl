# ----------------------------------------------------------------------------
# net_layers.tcl
# Nets whose wires leave their routing layer range
# ----------------------------------------------------------------------------

# Run as laypnr's script on a routed database: DB_FILE names it, REPORT_FILE
# the table. report_net_routing -violators lists each net of set_net_routing
# whose wires use a layer outside its range, with the length off the range;
# its last line counts them.
read_db $::env(DB_FILE)
report_net_routing -violators > $::env(REPORT_FILE)

set channel [open $::env(REPORT_FILE)]
set lines [split [string trim [read $channel]] "\n"]
close $channel
if {![string match "net layers off_layers *" [lindex $lines 0]]} {
    error "report_net_routing gave no table header: [lindex $lines 0]"
}
if {![regexp {^([0-9]+) of ([0-9]+) nets miss\.$} [lindex $lines end] -> missing ruled]} {
    error "report_net_routing gave no count: [lindex $lines end]"
}
set long {}
foreach line [lrange $lines 1 end-1] {
    lassign $line net layers off
    if {$off > 0.5} {
        lappend long "$net ($off um)"
    }
}
puts "net layers: $missing of $ruled nets with a layer range have wires outside it,\
      [llength $long] of them by more than 0.5 um: [join $long {, }]"
