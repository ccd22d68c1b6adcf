# ----------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by location after global placement
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Flops in bands of four rows, the bands in the given vertical order and each
# band walked in the opposite direction to the one before.
proc snake {flops downward} {
    set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
    set bands [dict create]
    foreach entry $flops {
        lassign $entry inst x y
        dict lappend bands [expr {int($y / (4 * $row_height))}] [list $x $inst]
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$downward} {
        set keys [lreverse $keys]
    }
    set ordered {}
    set flip 0
    foreach band $keys {
        set row [lsort -integer -index 0 [dict get $bands $band]]
        if {$flip} {
            set row [lreverse $row]
        }
        foreach item $row {
            lappend ordered [lindex $item 1]
        }
        set flip [expr {!$flip}]
    }
    return $ordered
}

# A net whose loads are all gone takes its driver with it, back to nets that
# still have loads.
proc remove_unloaded {net} {
    if {[llength [$net getBTerms]]} return
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    set inputs {}
    if {$driver ne ""} {
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] { remove_unloaded $input }
}

# The clock port behind a clock pin, back through buffers, inverters and
# clock gates
proc clock_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next ""
        foreach pin [$net getITerms] {
            if {![$pin isOutputSignal]} continue
            foreach input [[$pin getInst] getITerms] {
                if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
                    set next $input
                }
            }
        }
        if {$next eq ""} {
            return ""
        }
        set iterm $next
    }
    return ""
}

# The net on an instance pin, made if the pin has none
proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return [$iterm getNet]
}

# ---------------------------------------------------------------------------
# Chains of each clock
# ---------------------------------------------------------------------------

# Chains are numbered clock by clock in the order of the settings; without a
# count per clock, all chains belong to the one clock.
if {![info exists scan_chains_per_clock]} {
    set scan_chains_per_clock [list [lindex $scan_clocks 0] $scan_chains]
}
set chains_of [dict create]
set next_chain 0
foreach {clock count} $scan_chains_per_clock {
    set numbers {}
    for {set chain 0} {$chain < $count} {incr chain} {
        lappend numbers [expr {$next_chain + $chain}]
    }
    dict set chains_of $clock $numbers
    incr next_chain $count
}
if {$next_chain != $scan_chains} {
    error "the chains per clock add up to $next_chain, not $scan_chains"
}

# ---------------------------------------------------------------------------
# Scan flops by clock and place
# ---------------------------------------------------------------------------

set flops_of [dict create]
foreach clock [dict keys $chains_of] {
    dict set flops_of $clock {}
}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_port [$inst findITerm CLK]]
    if {![dict exists $flops_of $clock]} {
        error "scan flop [$inst getName] is clocked by '$clock', which no chain serves"
    }
    lassign [centre [$inst getBBox]] x y
    dict lappend flops_of $clock [list $inst $x $y]
}

# ---------------------------------------------------------------------------
# Chains of hardened blocks
# ---------------------------------------------------------------------------

# A block's own chains run from its scan_in to its scan_out pins. They join
# the chains of the block's clock in index order, an equal share each, ahead
# of that chain's own flops.
set segments {}
if {[info exists scan_block_pattern]} {
    set blocks {}
    foreach inst [$block getInsts] {
        if {[string match $scan_block_pattern [$inst getName]] && [[$inst getMaster] isBlock]} {
            lappend blocks [list [$inst getName] $inst]
        }
    }
    foreach entry [lsort -dictionary -index 0 $blocks] {
        set inst [lindex $entry 1]
        set count 0
        while {[$inst findITerm "scan_in\[$count\]"] ne "NULL"} {
            lappend segments [list $inst $count]
            incr count
        }
    }
}

# ---------------------------------------------------------------------------
# Flops beside the scan ports
# ---------------------------------------------------------------------------

# Where the ports lie far from most flops, each chain starts on the free flop
# of its clock nearest its input and ends on the one nearest its output, so
# that the paths from and to the ports stay short at speed.
proc barred {inst} {
    foreach pattern $::scan_not_last {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

proc take_nearest {clock port allow_barred} {
    global flops_of block
    lassign [centre [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]] px py
    set best -1
    set best_distance 0
    set index 0
    foreach entry [dict get $flops_of $clock] {
        lassign $entry inst x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {($allow_barred || ![barred $inst]) && ($best < 0 || $distance < $best_distance)} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    set entry [lindex [dict get $flops_of $clock] $best]
    dict set flops_of $clock [lreplace [dict get $flops_of $clock] $best $best]
    return [lindex $entry 0]
}

set heads [dict create]
set tails [dict create]
if {[info exists scan_port_flops] && $scan_port_flops} {
    dict for {clock numbers} $chains_of {
        foreach chain $numbers {
            dict set heads $chain [take_nearest $clock "scan_in\[$chain\]" 1]
            dict set tails $chain [take_nearest $clock "scan_out\[$chain\]" 0]
        }
    }
}

# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------

# Each chain takes an equal share of its clock's flops in a strip from west to
# east. It runs down the strip's west half and along the east half towards
# the edge of its output: back up, or on down to a bottom edge. Block chains
# come between the two halves.
set out_edge [expr {[info exists scan_out_edge] ? $scan_out_edge : "top"}]
set chain_report {}
dict for {clock numbers} $chains_of {
    set flops [lsort -integer -index 1 [dict get $flops_of $clock]]
    set count [llength $flops]
    set chains [llength $numbers]
    set own_segments [expr {[info exists scan_block_clock] && $clock eq $scan_block_clock ? $segments : {}}]
    for {set index 0} {$index < $chains} {incr index} {
        set chain [lindex $numbers $index]
        set first  [expr {$index * $count / $chains}]
        set last   [expr {($index + 1) * $count / $chains - 1}]
        set strip  [lrange $flops $first $last]
        set middle [expr {[llength $strip] / 2}]
        set second [snake [lrange $strip $middle end] [expr {$out_edge eq "bottom"}]]
        set order  [concat [snake [lrange $strip 0 [expr {$middle - 1}]] 1] $second]
        set parts  [lrange $own_segments [expr {$index * [llength $own_segments] / $chains}] \
                        [expr {($index + 1) * [llength $own_segments] / $chains - 1}]]

        # Flops beside the ports, or else a chain end that is no
        # synchronizer's first stage
        if {[dict exists $heads $chain]} {
            set order [concat [list [dict get $heads $chain]] $order [list [dict get $tails $chain]]]
            incr middle
        } else {
            set end [expr {[llength $order] - 1}]
            while {$end > 0 && [barred [lindex $order $end]]} {
                incr end -1
            }
            if {$end < [llength $order] - 1} {
                set keeper [lindex $order $end]
                set order [concat [lreplace $order $end $end] [list $keeper]]
            }
        }

        # Wiring: the west half, the block segments, the east half
        set scan_in  [$block findBTerm "scan_in\[$chain\]"]
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        if {[$scan_in getNet] eq "NULL"} {
            $scan_in connect [odb::dbNet_create $block "scan_in_$chain"]
        }
        set net [$scan_in getNet]
        set names {}
        foreach inst [lrange $order 0 [expr {$middle - 1}]] {
            [$inst findITerm SI] connect $net
            set net [[$inst findITerm QN] getNet]
            lappend names [$inst getName]
        }
        foreach part $parts {
            lassign $part inst bit
            set input [$inst findITerm "scan_in\[$bit\]"]
            set old [$input getNet]
            $input disconnect
            $input connect $net
            if {$old ne "NULL"} {
                remove_unloaded $old
            }
            set net [pin_net $inst "scan_out\[$bit\]"]
            lappend names "[$inst getName]/scan_in\[$bit\]"
        }
        foreach inst [lrange $order $middle end] {
            [$inst findITerm SI] connect $net
            set net [[$inst findITerm QN] getNet]
            lappend names [$inst getName]
        }
        set old [$scan_out getNet]
        $scan_out disconnect
        $scan_out connect $net
        if {$old ne "NULL"} {
            remove_unloaded $old
        }

        lappend chain_report [list $chain $clock [llength $parts] [llength $order] $names]
    }
}

# ---------------------------------------------------------------------------
# Chain report
# ---------------------------------------------------------------------------

# Every scan flop stores the complement of SI, so a chain of the level's own
# flops alone passes scan_in to scan_out inverted when its length is odd.
set report [open $build_dir/scan_chains.tsv w]
puts $report "# chain\tposition\tinstance"
foreach entry [lsort -integer -index 0 $chain_report] {
    lassign $entry chain clock parts length names
    if {$parts} {
        puts [format "scan chain %d: %s, %d block chains and %d flops" $chain $clock $parts $length]
    } else {
        puts [format "scan chain %d: %d flops, %s from scan_in to scan_out" $chain $length \
                  [expr {$length % 2 ? "inverted" : "not inverted"}]]
    }
    set position 0
    foreach name $names {
        puts $report "$chain\t$position\t[string map {\\ {}} $name]"
        incr position
    }
}
close $report
