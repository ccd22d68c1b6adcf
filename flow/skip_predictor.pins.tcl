# ----------------------------------------------------------------------------
# skip_predictor.pins.tcl
# Top pins by side, grouped by interface
# ----------------------------------------------------------------------------

proc port_bits {pattern} {
    set bits {}
    foreach port [lsort -dictionary [get_ports $pattern]] {
        lappend bits [get_name $port]
    }
    return $bits
}

# Pins spread evenly over a stretch of one edge, on the tracks of their
# layer. Side west or east takes a horizontal layer; south or north a
# vertical one. The die lies to the east of a west edge, and so on. A pin
# stands setback um inside its edge.
proc place_edge {pins side from to {setback 0.0}} {
    global pins_layer_horizontal pins_layer_vertical
    set vertical [expr {$side in {south north}}]
    set layer [[ord::get_db_tech] findLayer [expr {$vertical ? $pins_layer_vertical : $pins_layer_horizontal}]]
    set pitch [expr {[$layer getPitch] / 1000.0}]
    set offset 0.012
    set width [expr {[$layer getWidth] / 1000.0}]
    set half_length [expr {ceil([$layer getArea] / 1e6 / $width / 2 * 1000) / 1000.0}]
    set tracks [expr {int(floor(($to - $from) / $pitch))}]
    set step [expr {$tracks / [llength $pins]}]
    if {$step < 2} {
        error "[llength $pins] pins do not fit [format %.1f [expr {$to - $from}]] um of the $side edge"
    }
    set first [expr {int(ceil(($from - $offset) / $pitch)) + ($tracks - $step * ([llength $pins] - 1)) / 2}]
    set track $first
    foreach pin $pins {
        set along [format %.3f [expr {$offset + $track * $pitch}]]
        switch $side {
            west  { set location [list [expr {$::edge_x + $half_length + $setback}] $along] }
            east  { set location [list [expr {$::edge_x - $half_length - $setback}] $along] }
            south { set location [list $along [expr {$::edge_y + $half_length + $setback}]] }
            north { set location [list $along [expr {$::edge_y - $half_length - $setback}]] }
        }
        set size [expr {$vertical ? [list $width [expr {2 * $half_length}]] : [list [expr {2 * $half_length}] $width]}]
        place_pin -pin_name $pin -layer [$layer getName] -location $location -pin_size $size
        incr track $step
    }
}

set corner_gap 2.0

# ---------------------------------------------------------------------------
# West edge of the southwest block
# ---------------------------------------------------------------------------

# From south to north: the register file's APB3 port and its clock and reset,
# which serve the control beside the decision pins; the core clock and reset;
# the descriptor and the pixel stream beside the intake; scan.
set west {}
foreach pattern {pclk presetn paddr* psel penable pwrite pwdata* prdata* pready pslverr \
                 clk rst_n desc_* pix_* scan_en scan_in*} {
    lappend west {*}[port_bits $pattern]
}
set edge_x 0.0
place_edge $west west $corner_gap [expr {$notch_y - $corner_gap}]

# ---------------------------------------------------------------------------
# South edge of the southwest block
# ---------------------------------------------------------------------------

# From west to east: scan outputs, check results and decisions, the last
# nearest the decision buffer.
set south {}
foreach pattern {scan_out* chk_* dec_*} {
    lappend south {*}[port_bits $pattern]
}
set edge_y 0.0
place_edge $south south $corner_gap [expr {$sram_x - $corner_gap}]

# ---------------------------------------------------------------------------
# Notch edges
# ---------------------------------------------------------------------------

# Rate control meets the block at the inner corner of the L, between the
# legs: the scale comes in on the notch's south edge, the statistics leave on
# its west edge. The router reads the notch as an obstruction, and the
# kit's spacing to a wide shape (72 nm on M4 and M5) then holds between it
# and a pin's end: the pins stand that far inside the notch edges, where a
# pin flush with the edge gave a short and an end-of-line marker each.
set edge_y $notch_y
place_edge [port_bits rc_scale*] north [expr {$notch_x + $corner_gap}] [expr {$notch_x + $pins_notch_reach}] \
    $pins_notch_setback
set edge_x $notch_x
set statistics {}
foreach pattern {rc_frame_start rc_stat_valid rc_stat_tag* rc_stat_skips* rc_stat_checks* rc_stat_misses* rc_stat_threshold*} {
    lappend statistics {*}[port_bits $pattern]
}
place_edge $statistics east [expr {$notch_y + $corner_gap}] [expr {$notch_y + $pins_notch_reach}] \
    $pins_notch_setback

# ---------------------------------------------------------------------------
# Every port placed
# ---------------------------------------------------------------------------

set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "[llength $unplaced] ports have no pin, such as [lindex $unplaced 0]"
}
