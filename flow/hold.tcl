# ----------------------------------------------------------------------------
# hold.tcl
# Port buffers and hold repair at SS and FF
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] backend.tcl]

open_repair_stage 5_cts

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------

# Every port meets the tile's logic through a buffer of its own, which the
# later repairs keep. Without it a port drove a clock gate's enable or a
# register straight, and the top would see that cell's pin.
if {[info exists port_input_buffer]} {
    unset_dont_use $port_input_buffer
    buffer_ports -inputs -buffer_cell $port_input_buffer -max_utilization $place_max_utilization
    set_kit_dont_use
    buffer_ports -outputs -max_utilization $place_max_utilization
} else {
    buffer_ports -max_utilization $place_max_utilization
}
detailed_placement

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

estimate_parasitics -placement
report_corners 6_before_hold
repair_hold -hold_margin $hold_margin -max_utilization $place_max_utilization
detailed_placement
check_placement -verbose

# Hold buffers join the supply nets.
connect_supply

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -placement
report_corners 6_hold
report_design_area

save_stage 6_hold
