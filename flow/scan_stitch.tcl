# ----------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by location after global placement
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_centre {name} {
    centre [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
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

# ---------------------------------------------------------------------------
# Scan flops by place
# ---------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [centre [$inst getBBox]] x y
    lappend flops [list $inst $x $y]
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]

# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------

# Each chain takes an equal share of the flops in a strip from west to east.
# It runs down the strip's west half from its input and back up the east half
# to its output, both of which stand on the north edge over the strip.
set chain_report {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first  [expr {$chain * $count / $scan_chains}]
    set last   [expr {($chain + 1) * $count / $scan_chains - 1}]
    set strip  [lrange $flops $first $last]
    set middle [expr {[llength $strip] / 2}]
    set order  [concat [snake [lrange $strip 0 [expr {$middle - 1}]] 1] [snake [lrange $strip $middle end] 0]]

    # Keep a synchronizer's first stage from ending the chain.
    set end [expr {[llength $order] - 1}]
    while {$end > 0} {
        set name [[lindex $order $end] getName]
        set barred 0
        foreach pattern $scan_not_last {
            if {[string match $pattern $name]} { set barred 1 }
        }
        if {!$barred} break
        incr end -1
    }
    if {$end < [llength $order] - 1} {
        set keeper [lindex $order $end]
        set order [concat [lreplace $order $end $end] [list $keeper]]
    }

    # Wiring
    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set net [$scan_in getNet]
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
    }
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    remove_unloaded $old

    lappend chain_report [list $chain [llength $order] [lmap inst $order { $inst getName }]]
}

# ---------------------------------------------------------------------------
# Chain report
# ---------------------------------------------------------------------------

# Every scan flop stores the complement of SI, so a chain of n flops passes
# scan_in to scan_out inverted when n is odd.
set report [open $build_dir/scan_chains.tsv w]
puts $report "# chain\tposition\tinstance"
foreach entry $chain_report {
    lassign $entry chain length names
    puts [format "scan chain %d: %d flops, %s from scan_in to scan_out" $chain $length \
              [expr {$length % 2 ? "inverted" : "not inverted"}]]
    set position 0
    foreach name $names {
        puts $report "$chain\t$position\t[string map {\\ {}} $name]"
        incr position
    }
}
close $report
