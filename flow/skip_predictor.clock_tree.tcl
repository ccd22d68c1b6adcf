# ----------------------------------------------------------------------------
# skip_predictor.clock_tree.tcl
# Clock trees of the top, SRAMs on the register tree
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

open_stage 4_place
set_routing_layers -signal $routing_signal_layers -clock $routing_clock_layers
set report_dir $build_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]

# The router's own settings for the top, kept with the tools; the database
# carries them to the later stages.
if {[info exists ::env(LAYOUT_HOOK)]} {
    source $::env(LAYOUT_HOOK)
}

# ---------------------------------------------------------------------------
# SRAM clock pins off the tree
# ---------------------------------------------------------------------------

# The tree builder would put the SRAMs on one macro tree with the tiles,
# clocked far from the registers that read them. Their clock pins leave the
# clock net here and join the register tree beside them once it stands.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![string match $cts_late_macros [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm $cts_macro_clock_pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "[$inst getName] has no clock net"
    }
    lappend sram_clocks [list $iterm [$net getName]]
    $iterm disconnect
}
puts "clock tree: [llength $sram_clocks] SRAM clock pins held off the tree"

# ---------------------------------------------------------------------------
# Trees
# ---------------------------------------------------------------------------

# The tree's trunks run on the upper layers, whose resistance is a third of
# the platform's average clock wire. Each tile's clock pin is a sink with the
# tile's own insertion delay, which the models give as the clock tree path,
# so the tile is clocked that much earlier than the top's registers.
set_wire_rc -clock -layer $cts_wire_layer
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -max_skew $cts_max_skew
detailed_placement

# ---------------------------------------------------------------------------
# SRAMs on the register tree
# ---------------------------------------------------------------------------

# Nets of a tree reached from the root through the tree's buffers alone, so
# that no gated branch is taken
proc tree_nets {root} {
    set nets {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[lsearch -exact [concat $::cts_buffers $::cts_root_buffer] [$master getName]] < 0} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $nets
}

proc centre_of {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc arrival_at {iterm} {
    estimate_parasitics -placement
    get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}

# Each SRAM is tried on the tree nets whose drivers stand nearest its clock
# pin, and joins the one that brings its clock closest to the registers'
# mean arrival.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
estimate_parasitics -placement
foreach entry $sram_clocks {
    lassign $entry iterm root_name
    set target [mean_clock_arrival $root_name]
    lassign [centre_of [$iterm getBBox]] pin_x pin_y
    set candidates {}
    foreach net [tree_nets [$block findNet $root_name]] {
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            lassign [centre_of [$driver getBBox]] x y
            lappend candidates [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $net]
        }
    }
    if {![llength $candidates]} {
        error "the tree of $root_name has no net to clock [[$iterm getInst] getName]"
    }
    set best {}
    foreach candidate [lrange [lsort -real -index 0 $candidates] 0 [expr {$cts_macro_candidates - 1}]] {
        lassign $candidate distance net
        $iterm connect $net
        set arrival [arrival_at $iterm]
        $iterm disconnect
        set miss [expr {abs($arrival - $target)}]
        if {![llength $best] || $miss < [lindex $best 0]} {
            set best [list $miss $net $arrival $distance]
        }
    }
    lassign $best miss net arrival distance
    $iterm connect $net
    puts [format "clock tree: %s on %s, driver %.1f um away, arrival %.1f ps for a mean of %.1f ps" \
              [[$iterm getInst] getName] [$net getName] [expr {$distance / 1000.0}] $arrival $target]
}

# Port budgets count from the mean arrival at the registers once the tree
# stands, so the constraints are read again with the tree built.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Setup repair behind the tree
# ---------------------------------------------------------------------------

# Hold is left for the stage that sees the fast corner.
estimate_parasitics -placement
repair_timing -setup -max_utilization $place_max_utilization
detailed_placement
check_placement -verbose

# Buffers and resized cells join the supply nets.
connect_supply

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_latency -clock clk > $report_dir/cts_latency.txt
report_clock_skew -clock clk
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 \
    > $report_dir/cts_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 \
    > $report_dir/cts_hold.txt

# Clock arrival at each macro against the registers' mean
set mean [mean_clock_arrival clk]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [get_pins [$inst getName]/$cts_macro_clock_pin]
    set arrival [get_property $pin arrival_max_rise]
    puts [format "clock arrival: %-60s %7.1f ps, registers' mean %.1f ps" [$inst getName] $arrival $mean]
}

save_stage 5_cts
