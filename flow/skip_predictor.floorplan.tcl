# ----------------------------------------------------------------------------
# skip_predictor.floorplan.tcl
# L outline, tile legs, SRAM block, rows, pins and taps
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

read_kit_lef
read_kit_liberty $corner
read_verilog $::env(NETLIST)
link_design $level
read_constraints
set_kit_rc
set_kit_dont_use

set block [ord::get_db_block]
set db    [ord::get_db]

proc um {value} {
    expr {$value / 1000.0}
}

proc size_of {inst} {
    set master [$inst getMaster]
    list [um [$master getWidth]] [um [$master getHeight]]
}

# Down and up to the floorplan grid
proc snap {value grid} {
    expr {round(floor($value / $grid + 1e-6)) * $grid}
}
proc snap_up {value grid} {
    expr {round(ceil($value / $grid - 1e-6)) * $grid}
}

# Instances whose master has one of the names, in index order
proc macros_of {masters} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $masters} {
            lappend found [list [$inst getName] $inst]
        }
    }
    lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }
}

# ---------------------------------------------------------------------------
# Measured sizes
# ---------------------------------------------------------------------------

# Standard cells, each plain flop counted at the area of its scan twin
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[regsub {^DFFHQN(x[0-9])} [$master getName] {SDFH\1} twin]} {
        set master [$db findMaster $twin]
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# Tiles by instance name, in index order
set tiles {}
foreach inst [macros_of $floorplan_tile_master] {
    if {[string match $floorplan_tile_pattern [$inst getName]]} {
        lappend tiles $inst
    }
}
set tiles [lsort -command {apply {{a b} {
    regexp {([0-9]+)$} [$a getName] -> x
    regexp {([0-9]+)$} [$b getName] -> y
    expr {$x - $y}
}}} $tiles]
set leg_tiles [expr {[llength $tiles] / 2}]
if {$leg_tiles != 2 * $floorplan_leg_columns} {
    error "[llength $tiles] tiles do not fill two legs of $floorplan_leg_columns columns"
}
lassign [size_of [lindex $tiles 0]] tile_width tile_height

# SRAMs in the pair slots, in the order of their masters, and those of the
# row between the two slot rows
set banks {}
foreach master $floorplan_slot_masters {
    lappend banks {*}[macros_of $master]
}
set row_macros [macros_of $floorplan_row_masters]
if {![llength $banks]} {
    error "no instance of $floorplan_slot_masters"
}
set bank_width  0.0
set bank_height 0.0
foreach inst $banks {
    lassign [size_of $inst] width height
    set bank_width  [expr {max($bank_width, $width)}]
    set bank_height [expr {max($bank_height, $height)}]
}
set row_height_sram 0.0
foreach inst $row_macros {
    lassign [size_of $inst] width height
    set row_height_sram [expr {max($row_height_sram, $height)}]
}

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

set channel  $floorplan_tile_channel
set margin   $floorplan_leg_margin
set pin_gap  $floorplan_pin_channel
set sram_gap $floorplan_sram_gap
set edge     $floorplan_core_space
set grid_x   $floorplan_grid_x
set grid_y   $floorplan_grid_y

# A leg is three columns of tiles with plain channels between them, and two
# rows of tiles around the middle channel.
set leg_width_min  [expr {$floorplan_leg_columns * $tile_width + ($floorplan_leg_columns - 1) * $channel + 2 * $margin}]
set leg_height_min [expr {2 * $tile_height + $floorplan_middle_min + 2 * $margin}]

# The slot SRAMs stand in two rows of pairs, four to a column, with a pin
# channel west and east of every pair; the other SRAMs stand in a row between
# them.
set pair_columns   [expr {int(ceil([llength $banks] / 4.0))}]
set pair_width     [expr {2 * $bank_width}]
set pair_pitch     [snap_up [expr {$pair_width + $pin_gap}] $grid_x]
set pair_x0        [snap_up [expr {$edge + $floorplan_west_strip + $pin_gap}] $grid_x]
set sram_width_min [expr {$pair_x0 + ($pair_columns - 1) * $pair_pitch + $pair_width + $floorplan_bus_channel}]
set sram_height_min [expr {$edge + $floorplan_south_strip + 2 * $bank_height + $row_height_sram + 3 * $sram_gap}]

# The north leg spans the width left of the notch and the east leg the width
# right of the southwest block; both legs and the block share the height
# below the notch.
set notch_w  $floorplan_notch_width
set notch_h  $floorplan_notch_height
set width_by_legs  [expr {$leg_width_min / (1.0 - $notch_w)}]
set width_by_srams [expr {$sram_width_min / $notch_w}]
set height_by_legs  [expr {max($leg_height_min / $notch_h, $leg_height_min / (1.0 - $notch_h))}]
set height_by_srams [expr {$sram_height_min / (1.0 - $notch_h)}]
set die_width  [snap_up [expr {max($width_by_legs, $width_by_srams)}] $grid_x]
set die_height [snap_up [expr {max($height_by_legs, $height_by_srams)}] $grid_y]
set notch_x    [snap [expr {$die_width * (1.0 - $notch_w)}] $grid_x]
set notch_y    [snap [expr {$die_height * (1.0 - $notch_h)}] $grid_y]
set sram_x     [expr {$die_width - $notch_x}]

puts [format "floorplan: tile %.2f x %.2f um, leg needs %.2f x %.2f, SRAM block needs %.2f x %.2f" \
          $tile_width $tile_height $leg_width_min $leg_height_min $sram_width_min $sram_height_min]
puts [format "floorplan: width %.2f by the legs, %.2f by the SRAM block; height %.2f by the legs, %.2f by the SRAM block" \
          $width_by_legs $width_by_srams $height_by_legs $height_by_srams]

# The L: the die less its northeast corner, from which the rate-control
# partition takes its share.
set die_outline [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
set core_outline [list $edge $edge [expr {$die_width - $edge}] $edge \
                      [expr {$die_width - $edge}] [expr {$notch_y - $edge}] \
                      [expr {$notch_x - $edge}] [expr {$notch_y - $edge}] \
                      [expr {$notch_x - $edge}] [expr {$die_height - $edge}] \
                      $edge [expr {$die_height - $edge}]]
initialize_floorplan -die_area $die_outline -core_area $core_outline -site $floorplan_site
source $kit_dir/openRoad/make_tracks.tcl

set bbox_area  [expr {$die_width * $die_height}]
set die_area   [expr {$bbox_area - ($die_width - $notch_x) * ($die_height - $notch_y)}]
puts [format "floorplan: die %.3f x %.3f um (box %.1f um2), L area %.1f um2, notch %.3f x %.3f um from (%.3f, %.3f)" \
          $die_width $die_height $bbox_area $die_area [expr {$die_width - $notch_x}] \
          [expr {$die_height - $notch_y}] $notch_x $notch_y]

# ---------------------------------------------------------------------------
# Tiles
# ---------------------------------------------------------------------------

# Place a macro with the lower left corner of its outline at x y.
proc place_at {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# Leg boxes: the north leg above the southwest block, the east leg beside it
set tile_row_width [expr {$floorplan_leg_columns * $tile_width + ($floorplan_leg_columns - 1) * $channel}]
set legs [dict create \
    north [list 0 $notch_y $notch_x $die_height] \
    east  [list $sram_x 0 $die_width $notch_y]]

# The operand bus turns north between the north leg's columns 1 and 2, over
# the east edge of the SRAM block, so that channel is centred on that edge
# where the leg's width allows; the east leg starts at its west end, where the
# bus enters its middle channel.
set turn_column [expr {$floorplan_leg_columns - 1}]
set north_first [expr {$sram_x - $turn_column * ($tile_width + $channel) + $channel / 2.0}]
set north_first [expr {min(max($north_first, $margin), $notch_x - $margin - $tile_row_width)}]
set first_x [dict create north [snap $north_first $grid_x] east [snap_up [expr {$sram_x + $margin}] $grid_x]]

set middle_channel {}
for {set index 0} {$index < [llength $tiles]} {incr index} {
    set inst [lindex $tiles $index]
    set leg [expr {$index < $leg_tiles ? "north" : "east"}]
    lassign [dict get $legs $leg] x0 y0 x1 y1
    set in_leg [expr {$index % $leg_tiles}]
    set column [expr {$in_leg / 2}]
    set x [expr {[dict get $first_x $leg] + $column * [snap [expr {$tile_width + $channel}] $grid_x]}]
    if {$in_leg % 2 == 0} {
        place_at $inst $x [snap_up [expr {$y0 + $margin}] $grid_y] R0
    } else {
        place_at $inst $x [snap [expr {$y1 - $margin - $tile_height}] $grid_y] MX
    }
}
foreach leg {north east} {
    lassign [dict get $legs $leg] x0 y0 x1 y1
    set lower [snap_up [expr {$y0 + $margin}] $grid_y]
    set upper [snap [expr {$y1 - $margin - $tile_height}] $grid_y]
    dict set middle_channel $leg [list [expr {$lower + $tile_height}] $upper]
    puts [format "floorplan: %s leg, middle channel %.2f um, from y %.2f to %.2f" \
              $leg [expr {$upper - $lower - $tile_height}] [expr {$lower + $tile_height}] $upper]
}

# ---------------------------------------------------------------------------
# Leg entries
# ---------------------------------------------------------------------------

# Each leg's entry registers stand where the operand bus enters the leg, so
# that the reads and the rotation ahead of them stay in the SRAM block and the
# wires beyond them run on the upper layers. The east leg's stand at the west
# end of its middle channel. The bus turns north through the row channel
# between the north leg's columns 1 and 2, and that leg's registers stand in
# the upper half of the middle channel above the turn: the wires into and out
# of them then cross the channel instead of crowding along the lower row's pin
# band, which held a quarter more wire than detailed routing fills with ease.
proc region_for {name boxes} {
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        lassign [lmap value $box { expr {round($value * 1000)} }] x1 y1 x2 y2
        odb::dbBox_create $region $x1 $y1 $x2 $y2
    }
    return [odb::dbGroup_create $region $name]
}

set north_columns [list [expr {[dict get $first_x north] + ($turn_column - 1) * [snap [expr {$tile_width + $channel}] $grid_x]}] \
                        [expr {[dict get $first_x north] + $turn_column * [snap [expr {$tile_width + $channel}] $grid_x]}]]
lassign $north_columns left_column right_column
lassign [dict get $middle_channel north] north_low north_high
lassign [dict get $middle_channel east] east_low east_high
set entry_boxes [dict create \
    north [list [list [expr {$left_column + $tile_width / 2}] [expr {($north_low + $north_high) / 2}] \
                      [expr {$right_column + $tile_width / 2}] $north_high]] \
    east  [list [list [expr {$sram_x - $floorplan_entry_overlap}] $east_low \
                      [expr {[dict get $first_x east] + $tile_width / 2}] $east_high]]]

foreach {leg pattern} $floorplan_leg_entries {
    set group [region_for ${leg}_entry [dict get $entry_boxes $leg]]
    set members 0
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]] && [regexp {^(DFF|SDF|ICG)} [[$inst getMaster] getName]]} {
            $group addInst $inst
            incr members
        }
    }
    if {!$members} {
        error "no register matches the $leg leg's entry pattern $pattern"
    }
    puts [format "floorplan: %s leg entry, %d registers in %s" $leg $members \
              [join [lmap box [dict get $entry_boxes $leg] { format "(%.1f %.1f %.1f %.1f)" {*}$box }] " and "]]
}

# ---------------------------------------------------------------------------
# SRAMs
# ---------------------------------------------------------------------------

# Pair p of a row holds two banks back to back: the west one stands R0 with
# its pins on its west edge, the east one MY with its pins on its east edge.
set row_a_y    [snap_up [expr {$edge + $floorplan_south_strip}] $grid_y]
set middle_y   [snap_up [expr {$row_a_y + $bank_height + $sram_gap}] $grid_y]
set row_b_y    [snap_up [expr {$middle_y + $row_height_sram + $sram_gap}] $grid_y]
if {$row_b_y + $bank_height > $notch_y} {
    error "the bank rows reach [expr {$row_b_y + $bank_height}] um, over the block's height $notch_y um"
}

# The south row fills first from the west, so that the first SRAM named
# stands at the southwest corner and free slots fall at the northeast.
set slots {}
foreach row_y [list $row_a_y $row_b_y] {
    for {set pair 0} {$pair < $pair_columns} {incr pair} {
        set x [expr {$pair_x0 + $pair * $pair_pitch}]
        lappend slots [list $x $row_y R0] [list [expr {$x + $bank_width}] $row_y MY]
    }
}
foreach inst $banks slot [lrange $slots 0 [expr {[llength $banks] - 1}]] {
    place_at $inst {*}$slot
}

# The middle row takes the other SRAMs from the west, one pair column each at
# most, pins west into the same channels as the banks.
set x $pair_x0
foreach inst $row_macros {
    lassign [size_of $inst] width height
    place_at $inst $x $middle_y R0
    set x [expr {$x + ($width > $bank_width ? $pair_pitch : $bank_width + $pin_gap)}]
}
puts [format "floorplan: %d SRAMs in %d pair columns, %d between them, SRAM rows at y %.2f, %.2f and %.2f um" \
          [llength $banks] $pair_columns [llength $row_macros] $row_a_y $middle_y $row_b_y]

# ---------------------------------------------------------------------------
# Rows, keep-outs and taps
# ---------------------------------------------------------------------------

lassign $floorplan_macro_halo halo_left halo_bottom halo_right halo_top
foreach inst [concat $tiles $banks $row_macros] {
    set box [$inst getBBox]
    set x1 [expr {max([um [$box xMin]] - $halo_left, 0)}]
    set y1 [expr {max([um [$box yMin]] - $halo_bottom, 0)}]
    set x2 [expr {min([um [$box xMax]] + $halo_right, $die_width)}]
    set y2 [expr {min([um [$box yMax]] + $halo_top, $die_height)}]
    create_blockage -region [list $x1 $y1 $x2 $y2]
}
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $halo_left -halo_width_y $halo_bottom

set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
puts [format "floorplan: cell area %.1f um2 (scan flops counted), rows %.1f um2, utilization %.1f %%" \
          $cell_area $row_area [expr {100.0 * $cell_area / $row_area}]]

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] $level.pins.tcl]

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------

set_routing_layers -signal $routing_signal_layers -clock $routing_clock_layers

save_stage 1_floorplan
