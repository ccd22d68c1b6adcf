# ----------------------------------------------------------------------------
# sad_tile.pins.tcl
# Tile pins on the channel edge, in data-flow order
# ----------------------------------------------------------------------------

proc port_bits {name} {
    set bits {}
    set width [llength [get_ports -quiet "$name\[*\]"]]
    if {$width == 0} {
        return [list $name]
    }
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

proc pixel_bits {name pixel} {
    set bits {}
    for {set bit [expr {8 * $pixel}]} {$bit < 8 * ($pixel + 1)} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

set die         [[ord::get_db_block] getDieArea]
set die_left    [expr {[$die xMin] / 1000.0}]
set die_right   [expr {[$die xMax] / 1000.0}]
set die_top     [expr {[$die yMax] / 1000.0}]

# ---------------------------------------------------------------------------
# Operands
# ---------------------------------------------------------------------------

# Candidate c compares block pixel i with reference pixel c + i, so block
# pixel i sits beside reference pixel i + C/2, the middle of its window.
set slice_pixels  [expr {[llength [port_bits op_ref]] / 8}]
set block_pixels  [expr {[llength [port_bits op_cur]] / 8}]
set candidates    [expr {$slice_pixels - $block_pixels + 1}]
set edge_order    {}
for {set pixel 0} {$pixel < $slice_pixels} {incr pixel} {
    lappend edge_order {*}[pixel_bits op_ref $pixel]
    set block_pixel [expr {$pixel - $candidates / 2}]
    if {$block_pixel >= 0 && $block_pixel < $block_pixels} {
        lappend edge_order {*}[pixel_bits op_cur $block_pixel]
    }
}

# ---------------------------------------------------------------------------
# Controls and results
# ---------------------------------------------------------------------------

foreach port {clk rst_n op_valid op_row_first op_row_last op_ctu_first op_ctu_last \
              pred_valid pred_candidate pred_round scan_en} {
    lappend edge_order {*}[port_bits $port]
}
foreach port {res_valid res_best_sad res_best_candidate res_best_round \
              res_quad_sad res_quad_candidate res_quad_round res_pred_valid res_pred_sad} {
    lappend edge_order {*}[port_bits $port]
}

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

# Chain k serves the k-th strip of the core from west to east: its input
# stands over the strip's west half and its output over the east half.
set scan_pins {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend scan_pins [list [expr {($chain + 0.25) / $scan_chains}] "scan_in\[$chain\]"]
    lappend scan_pins [list [expr {($chain + 0.75) / $scan_chains}] "scan_out\[$chain\]"]
}
set total [expr {[llength $edge_order] + [llength $scan_pins]}]
foreach entry [lsort -real -index 0 $scan_pins] {
    lassign $entry share pin
    set edge_order [linsert $edge_order [expr {round($share * $total)}] $pin]
}

# ---------------------------------------------------------------------------
# Placement of the pins
# ---------------------------------------------------------------------------

# Pins stand evenly on the vertical layer's tracks along the whole edge.
set layer       [[ord::get_db_tech] findLayer $pins_layer_vertical]
set pitch       [expr {[$layer getPitch] / 1000.0}]
set first_track [expr {$die_left + 0.012}]
set span        [expr {$die_right - $die_left - 2 * $pins_corner_avoidance}]
set step        [expr {int($span / $pitch) / [llength $edge_order]}]
if {$step < 2} {
    error "[llength $edge_order] pins do not fit the [format %.1f $span] um of the $pins_edge edge"
}
set track [expr {int(ceil(($pins_corner_avoidance + ($span - $step * $pitch * [llength $edge_order]) / 2) / $pitch))}]
# Pins are the layer's width and just meet its least area.
set pin_width   [expr {[$layer getWidth] / 1000.0}]
set half_length [expr {ceil([$layer getArea] / 1e6 / $pin_width / 2 * 1000) / 1000.0}]
set pin_length  [expr {2 * $half_length}]
set y           [format %.3f [expr {$die_top - $half_length}]]
foreach pin $edge_order {
    set x [format %.3f [expr {$first_track + $track * $pitch}]]
    place_pin -pin_name $pin -layer $pins_layer_vertical -location [list $x $y] -pin_size [list $pin_width $pin_length]
    incr track $step
}
