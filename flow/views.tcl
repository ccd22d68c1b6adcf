# ----------------------------------------------------------------------------
# views.tcl
# Abstract and timing model of a level at one corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

# The model is written without the ports' driving cell, which would otherwise
# add its delay to every arc and make the top read hold too optimistically.
set ::port_drivers 0

set stage    $::env(VIEW_STAGE)
set view_dir $build_dir/views
file mkdir $view_dir

# Views are written behind the built tree only.
open_stage $stage 1
set_routing_layers -signal $routing_signal_layers -clock $routing_clock_layers

# A routed stage is extracted; an earlier one is estimated from placement.
if {[design_is_routed]} {
    extract_for_timing $kit_dir/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

write_timing_model -library_name ${level}_$corner -cell_name $level $view_dir/${level}_$corner.lib

# The abstract is the same at every corner; the slow corner's session writes it.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
}
