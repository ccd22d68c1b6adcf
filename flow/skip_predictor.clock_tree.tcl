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
set sram_gates {}
foreach inst [$block getInsts] {
    if {![string match $cts_late_macros [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm $cts_macro_clock_pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "[$inst getName] has no clock net"
    }
    # An SRAM behind a clock gate of its own is held off the tree at the
    # gate's clock input, and the gate takes the size that drives the pin.
    set hook $iterm
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set gate [$driver getInst]
        if {[string match $cts_gate_master [[$gate getMaster] getName]]} {
            if {[llength [$net getITerms]] != 2} {
                error "the clock gate [$gate getName] of [$inst getName] drives other pins too"
            }
            $gate swapMaster [[ord::get_db] findMaster $cts_macro_gate_size]
            lappend sram_gates [$gate getName]
            set hook [$gate findITerm $cts_macro_gate_clock]
            set net [$hook getNet]
        }
    }
    lappend sram_clocks [list $hook [$net getName] $iterm]
    $hook disconnect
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
build_clock_tree $cts_root_buffer $cts_buffers $cts_max_skew
detailed_placement

# The clock gates keep the size that the tree builder gave them, as the
# branches below them were built for it: the repairs that follow would size
# them as logic and move their registers' clock arrival.
set gates {}
foreach inst [$block getInsts] {
    if {[string match $cts_gate_master [[$inst getMaster] getName]] &&
        [lsearch -exact $sram_gates [$inst getName]] < 0} {
        lappend gates [$inst getName]
    }
}
set_dont_touch $gates
puts "clock tree: [llength $gates] clock gates held at their size"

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

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# SRAMs' clock pins
# ---------------------------------------------------------------------------

# Each SRAM is tried on the tree nets whose drivers stand nearest its clock
# pin, and joins the one that brings its clock closest to the registers'
# mean arrival.
estimate_parasitics -placement
# An SRAM's clock pin weighs 25 fF, fifty register clock pins, and the
# nearest tree nets' drivers stand up to 120 um away from it. Hung on a tree
# net, it slowed everything below that net: on the third layout two SRAMs
# on one BUFx4 branch made a clock gate of the stream intake 105 ps late,
# and with it 128 port registers. Each SRAM's clock pin is therefore driven
# by a clock buffer of its own. For each candidate net the buffer stands
# beside the net's driver, so that the net takes one buffer input and the
# long wire hangs on the buffer. A candidate whose other loads, or the cells
# they drive, come more than the bound later is taken only where none stays
# within it.

# Pins whose arrival shows what a load on the net costs: the outputs of the
# cells that the net drives, or the register clock pins themselves
proc probe_pins {net skip} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || $iterm eq $skip} continue
        set inst [$iterm getInst]
        set probe "[$inst getName]/[[$iterm getMTerm] getName]"
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                set probe "[$inst getName]/[[$output getMTerm] getName]"
            }
        }
        lappend pins [get_pins $probe]
    }
    return $pins
}

proc probe_arrivals {pins} {
    return [lmap pin $pins {get_property $pin arrival_max_rise}]
}

proc latest_shift {before after} {
    set shift 0.0
    foreach b $before a $after {
        set shift [expr {max($shift, $a - $b)}]
    }
    return $shift
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

set sram_buffer_master [[ord::get_db] findMaster $cts_macro_buffer]
set index 0
foreach entry $sram_clocks {
    lassign $entry hook root_name iterm
    set target [expr {[mean_clock_arrival $root_name] - $cts_macro_advance}]
    lassign [centre_of [$iterm getBBox]] pin_x pin_y
    # The gate stands at the SRAM's clock pin, so that the long wire is the
    # buffer's; the legalizer takes it to the nearest free site.
    if {$hook ne $iterm} {
        set gate [$hook getInst]
        $gate setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
        $gate setPlacementStatus PLACED
    }
    # The SRAM's own buffer and net
    set buffer [odb::dbInst_create $block $sram_buffer_master sram_clkbuf_$index]
    set buffer_net [odb::dbNet_create $block sram_clknet_$index]
    $buffer_net setSigType CLOCK
    $hook connect $buffer_net
    [$buffer findITerm $cts_macro_buffer_output] connect $buffer_net
    set buffer_input [$buffer findITerm $cts_macro_buffer_input]
    incr index
    # The nearest nets whose driver's clock leaves early enough for the
    # buffer, the wire and the gate to reach the target; the nearest others
    # after them.
    set early {}
    set late {}
    foreach net [tree_nets [$block findNet $root_name]] {
        set driver [driver_of $net]
        if {$driver eq ""} continue
        lassign [centre_of [$driver getBBox]] x y
        set entry [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $net [expr {round($x)}] [expr {round($y)}]]
        set leaves [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
        if {$leaves <= $target - $cts_macro_path} {
            lappend early $entry
        } else {
            lappend late $entry
        }
    }
    if {![llength $early] && ![llength $late]} {
        error "the tree of $root_name has no net to clock [[$iterm getInst] getName]"
    }
    set candidates [lrange [concat [lsort -real -index 0 $early] [lsort -real -index 0 $late]] \
                        0 [expr {$cts_macro_candidates - 1}]]
    set best {}
    foreach candidate $candidates {
        lassign $candidate distance net x y
        set probes [probe_pins $net ""]
        estimate_parasitics -placement
        set before [probe_arrivals $probes]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        $buffer_input connect $net
        set arrival [arrival_at $iterm]
        set shift [latest_shift $before [probe_arrivals $probes]]
        $buffer_input disconnect
        set miss [expr {abs($arrival - $target)}]
        set rank [list [expr {$shift > $cts_macro_max_shift}] $miss]
        if {![llength $best] || [lindex $rank 0] < [lindex $best 0 0] ||
            [lindex $rank 0] == [lindex $best 0 0] && $miss < [lindex $best 0 1]} {
            set best [list $rank $net $arrival $distance $shift $x $y]
        }
    }
    lassign $best rank net arrival distance shift x y
    $buffer setLocation $x $y
    $buffer_input connect $net
    puts [format "clock tree: %s on %s by %s, driver %.1f um away, arrival %.1f ps for a mean of %.1f ps, loads %.1f ps later" \
              [[$iterm getInst] getName] [$net getName] [$buffer getName] [expr {$distance / 1000.0}] $arrival $target $shift]
}
# The SRAMs' buffers stand on the sites of the tree's buffers until the
# cells are legalized. Their gates keep their size from here on.
detailed_placement
if {[llength $sram_gates]} {
    set_dont_touch $sram_gates
}

# ---------------------------------------------------------------------------
# Port registers' groups
# ---------------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the registers on port
# paths, and each of them is to be clocked within 5% of the period of that
# mean. The tree builder balances its sinks, and a clock gate is one sink:
# the registers behind a gate arrive the gate's own branch later. On the
# third layout the stream intake's two gates left their registers 74 ps late
# and 38 ps early at SS, and a few leaf buffers of the rate control 55 ps
# late, against 47 ps.
#
# Port registers are grouped by the clock gate or leaf buffer that drives
# their clock pins. A group whose mean lies further than the tolerance from
# the mean of the other port registers moves, at the gate's or the buffer's
# clock input, to the tree net near it that brings it closest to that mean.

# Clock pins of the registers on paths from the inputs and to the outputs,
# by clock, clock sources aside
proc port_register_pins {clock_name} {
    set sources [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
    set inputs {}
    foreach port [all_inputs] {
        if {[lsearch -exact $sources [get_full_name $port]] < 0} {
            lappend inputs $port
        }
    }
    set found {}
    foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
                        [get_fanin -to [all_outputs] -startpoints_only -flat]] {
        if {[$pin is_top_level_port]} continue
        set inst [get_cells -of_objects $pin]
        set master [get_property $inst ref_name]
        if {[string match $::cts_gate_master $master]} continue
        set clock_pin [get_pins -quiet [get_full_name $inst]/$::cts_register_clock_pin]
        if {$clock_pin eq ""} continue
        set clocks [lmap clock [get_property $clock_pin clocks] {get_full_name $clock}]
        if {[lsearch -exact $clocks $clock_name] < 0} continue
        dict set found $clock_pin 1
    }
    return [dict keys $found]
}

# The database terminal that a group moves: the clock gate's clock input, or
# the leaf buffer's input
proc group_head {clock_pin} {
    set iterm [[sta::sta_to_db_inst [$clock_pin instance]] findITerm $::cts_register_clock_pin]
    foreach driver [[$iterm getNet] getITerms] {
        if {![$driver isOutputSignal]} continue
        foreach input [[$driver getInst] getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getName] in $::cts_head_inputs} {
                return $input
            }
        }
    }
    return ""
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# The net at the head of the tree that holds a net: up through the tree's
# buffers to the clock port's net or a clock gate's output
proc tree_root {net} {
    while 1 {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return $net
        }
        set inst [$driver getInst]
        if {[lsearch -exact [concat $::cts_buffers $::cts_root_buffer] [[$inst getMaster] getName]] < 0} {
            return $net
        }
        set upstream ""
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                set upstream [$input getNet]
            }
        }
        if {$upstream eq ""} {
            return $net
        }
        set net $upstream
    }
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Nearest distance from a point to a pin of the net, in database units
proc net_distance {net x y} {
    set best -1
    foreach iterm [$net getITerms] {
        lassign [centre_of [$iterm getBBox]] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best < 0 || $distance < $best} {
            set best $distance
        }
    }
    return $best
}

set port_pins [port_register_pins clk]
set groups {}
foreach pin $port_pins {
    set head [group_head $pin]
    if {$head eq ""} {
        error "no clock driver for [get_full_name $pin]"
    }
    dict lappend groups $head $pin
}
puts [format "clock tree: %d port registers of clk in %d groups" [llength $port_pins] [dict size $groups]]

proc report_port_spread {label} {
    set mean [mean_arrival $::port_pins]
    set low 1e9
    set high -1e9
    foreach pin $::port_pins {
        set arrival [get_property $pin arrival_max_rise]
        set low [expr {min($low, $arrival - $mean)}]
        set high [expr {max($high, $arrival - $mean)}]
    }
    puts [format "clock tree: port registers %s, mean %.1f ps, from %+.1f to %+.1f ps" $label $mean $low $high]
}
report_port_spread "as built"

# Moves the head of each group further than the tolerance from its target,
# the furthest first, to the nearby net of its tree that brings its
# registers' mean closest to the target: the mean of the other groups'
# registers, or the given arrival. Returns the number of heads moved.
proc move_groups {groups all_pins fixed_target label} {
    estimate_parasitics -placement
    set order {}
    dict for {head pins} $groups {
        set others [lmap pin $all_pins {expr {[lsearch -exact $pins $pin] < 0 ? $pin : [continue]}}]
        set target [expr {$fixed_target eq "" ? [mean_arrival $others] : $fixed_target}]
        set miss [expr {[mean_arrival $pins] - $target}]
        lappend order [list [expr {abs($miss)}] $head]
    }
    set moved 0
    foreach entry [lsort -real -decreasing -index 0 $order] {
        lassign $entry miss head
        if {$miss <= $::cts_port_tolerance} break
        set pins [dict get $groups $head]
        set others [lmap pin $all_pins {expr {[lsearch -exact $pins $pin] < 0 ? $pin : [continue]}}]
        set iterm $head
        set current [$iterm getNet]
        lassign [centre_of [$iterm getBBox]] x y
        # A clock gate keeps its size; only its clock input moves.
        set held [[$iterm getInst] isDoNotTouch]
        [$iterm getInst] setDoNotTouch 0
        # The head's own output nets lie downstream: never a candidate.
        set downstream {}
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                set downstream [concat $downstream [tree_nets [$output getNet]]]
            }
        }
        # A head below a clock gate moves only within that gate's tree: a
        # net of another tree would clock its registers without the gate.
        set candidates {}
        foreach net [tree_nets [tree_root $current]] {
            if {$net eq $current || [lsearch -exact $downstream $net] >= 0} continue
            lappend candidates [list [net_distance $net $x $y] $net]
        }
        set candidates [lrange [lsort -real -index 0 $candidates] 0 [expr {$::cts_port_candidates - 1}]]
        estimate_parasitics -placement
        set target [expr {$fixed_target eq "" ? [mean_arrival $others] : $fixed_target}]
        set best [list [expr {abs([mean_arrival $pins] - $target)}] $current 0]
        $iterm disconnect
        foreach candidate $candidates {
            lassign $candidate distance net
            set probes [probe_pins $net ""]
            estimate_parasitics -placement
            set before [probe_arrivals $probes]
            $iterm connect $net
            estimate_parasitics -placement
            set error [expr {abs([mean_arrival $pins] - $target)}]
            set shift [latest_shift $before [probe_arrivals $probes]]
            $iterm disconnect
            if {$shift <= $::cts_macro_max_shift && $error < [lindex $best 0] - 1.0} {
                set best [list $error $net $distance]
            }
        }
        lassign $best error net distance
        $iterm connect $net
        [$iterm getInst] setDoNotTouch $held
        if {$net ne $current} {
            incr moved
            puts [format "clock tree: %s (%d %s) from %s to %s, %.1f um away, %.1f ps from the target, was %.1f" \
                      [iterm_name $head] [llength $pins] $label [$current getName] [$net getName] \
                      [expr {$distance / 1000.0}] $error $miss]
        }
    }
    return $moved
}

for {set round 1} {$round <= $cts_port_rounds} {incr round} {
    set moved [move_groups $groups $port_pins "" "port registers"]
    estimate_parasitics -placement
    report_port_spread "after round $round"
    if {!$moved} break
}

# ---------------------------------------------------------------------------
# Tile result registers' groups
# ---------------------------------------------------------------------------

# The registers that capture the tiles' results meet registers inside the
# tiles, which the tree balances to the top's registers' mean through the
# tiles' models. The tree builder counts a clock gate as one sink and leaves
# its registers a branch later: in the trials the column merges' registers
# arrived 20 to 30 ps after the mean at SS, and up to 90 ps at FF on the
# global routes, and their hold repair took 1,100 to 2,200 cells. Each
# clock gate above such registers moves, at its clock input, to bring them
# ahead of the registers' mean by the advance, which their setup affords
# (Skip Predictor Specification, section 15.3). The registers that launch
# the operands stay: a later launch is hold margin at the tiles' inputs.

# The clock input of the gate at the head of a register's tree, or else the
# input of its leaf buffer
proc gate_head {clock_pin} {
    set iterm [[sta::sta_to_db_inst [$clock_pin instance]] findITerm $::cts_register_clock_pin]
    set driver [driver_of [tree_root [$iterm getNet]]]
    if {$driver ne "" && [string match $::cts_gate_master [[[$driver getInst] getMaster] getName]]} {
        return [[$driver getInst] findITerm $::cts_gate_clock_pin]
    }
    return [group_head $clock_pin]
}

set tile_outputs {}
foreach pin [get_pins $cts_tile_pattern/*] {
    if {[string match scan* [get_property $pin lib_pin_name]]} continue
    if {[get_property $pin direction] eq "output"} {
        lappend tile_outputs $pin
    }
}
set interface_pins {}
set interface_set {}
foreach pin [get_fanout -from $tile_outputs -endpoints_only -flat] {
    if {[$pin is_top_level_port]} continue
    set inst [get_cells -of_objects $pin]
    if {[get_property $inst is_macro]} continue
    if {[string match $cts_gate_master [get_property $inst ref_name]]} continue
    set clock_pin [get_pins -quiet [get_full_name $inst]/$cts_register_clock_pin]
    if {$clock_pin ne ""} {
        dict set interface_set [get_full_name $clock_pin] $clock_pin
    }
}
set interface_pins [dict values $interface_set]
set interface_groups {}
foreach pin $interface_pins {
    set head [gate_head $pin]
    if {$head eq ""} {
        error "no clock driver for [get_full_name $pin]"
    }
    # A leaf buffer clocks other registers too, which a move would skew.
    if {[[$head getMTerm] getName] ne $cts_gate_clock_pin} continue
    dict lappend interface_groups $head $pin
}
puts [format "clock tree: %d tile result registers in %d gated groups, mean %.1f ps against the registers' %.1f ps" \
          [llength $interface_pins] [dict size $interface_groups] [mean_arrival $interface_pins] [mean_clock_arrival clk]]
for {set round 1} {$round <= $cts_port_rounds} {incr round} {
    set target [expr {[mean_clock_arrival clk] - $cts_result_advance}]
    set moved [move_groups $interface_groups $interface_pins $target "result registers"]
    estimate_parasitics -placement
    puts [format "clock tree: tile result registers after round %d, mean %.1f ps against the registers' %.1f ps" \
              $round [mean_arrival $interface_pins] [mean_clock_arrival clk]]
    if {!$moved} break
}
report_port_spread "after the result groups"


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
repair_timing -setup -setup_margin $setup_margin -max_utilization $place_max_utilization

# The tree's buffers took sites beside the scan enable's tree, whose limits
# are repaired again with the enable free.
repair_design_scan_free -max_utilization $place_max_utilization
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_port_spread "after setup repair"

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
