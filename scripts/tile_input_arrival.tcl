# ----------------------------------------------------------------------------
# tile_input_arrival.tcl
# Earliest input arrival at each tile, flat
# ----------------------------------------------------------------------------

set corner      $::env(CORNER)
set minimum     $::env(TILE_INPUT_MINIMUM)
set lib_dir     $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set report_file $::env(REPORT_FILE)

foreach name {TOP_NETLIST TILE_NETLIST TOP_SPEF TILE_SPEF SDC_FILE} {
    if {![file exists $::env($name)]} {
        error "$name: $::env($name) does not exist"
    }
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

foreach vt {L R SL} {
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_*.lib]
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_211120.lib.gz \
                          $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_220122.lib.gz]
    }
}
foreach lib $::env(SRAM_LIBS) {
    read_liberty $lib
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design skip_predictor

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(TOP_SPEF)
set tiles [get_cells u_tile_*]
if {[llength $tiles] != 12} {
    error "[llength $tiles] tile instances, not 12"
}
foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
}

# ---------------------------------------------------------------------------
# Earliest functional input against each tile's registers' mean
# ---------------------------------------------------------------------------

# The tile takes its functional inputs as changing no earlier than the
# minimum after its registers' mean clock arrival (Skip Predictor
# Specification, section 15.4). Clock gates and scan inputs are left out.
set channel [open $report_file w]
set misses {}
foreach tile [lsort -dictionary [lmap instance $tiles {get_full_name $instance}]] {
    set sum 0.0
    set count 0
    foreach pin [get_pins $tile/*/CLK] {
        if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    if {!$count} {
        error "$tile has no register clock pins"
    }
    set mean [expr {$sum / $count}]
    set earliest ""
    foreach pin [get_pins $tile/*] {
        set name [get_property $pin lib_pin_name]
        if {[get_property $pin direction] ne "input" || $name eq "clk" || [string match scan* $name]} continue
        set arrival [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
        if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
            set earliest [list $arrival $name]
        }
    }
    if {$earliest eq ""} {
        error "$tile has no timed functional input"
    }
    lassign $earliest arrival name
    set margin [expr {$arrival - $mean}]
    set line [format "%-10s %s: earliest input %s %.1f ps after the registers' mean %.1f ps (%d registers)" \
                  $tile $corner $name $margin $mean $count]
    puts $line
    puts $channel $line
    if {$margin < $minimum} {
        lappend misses $tile
    }
}
if {[llength $misses]} {
    set verdict "tile inputs $corner: FAIL, under $minimum ps at [join $misses {, }]"
} else {
    set verdict "tile inputs $corner: PASS, every tile's earliest input at least $minimum ps after its mean"
}
puts $verdict
puts $channel $verdict
close $channel
if {[llength $misses]} {
    error $verdict
}
