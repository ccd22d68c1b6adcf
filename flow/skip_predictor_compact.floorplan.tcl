# ----------------------------------------------------------------------------
# skip_predictor_compact.floorplan.tcl
# Compact L outline, legs, SRAM block, rows and pins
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
# block buffer's column
set banks {}
foreach master $floorplan_slot_masters {
    lappend banks {*}[macros_of $master]
}
set column_macros [macros_of $floorplan_column_masters]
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
set column_width 0.0
foreach inst $column_macros {
    lassign [size_of $inst] width height
    set column_width [expr {max($column_width, $width)}]
}

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

set pin_gap  $floorplan_pin_channel
set edge     $floorplan_core_space
set grid_x   $floorplan_grid_x
set grid_y   $floorplan_grid_y
lassign $floorplan_macro_halo halo_left halo_bottom halo_right halo_top
set inset    $floorplan_edge_inset

# Tile pitch in each leg, on the grid
set north_pitch [snap [expr {$tile_width + $floorplan_north_channel}] $grid_x]
set east_pitch  [snap_up [expr {$tile_width + $floorplan_east_channel}] $grid_x]
set north_width [expr {($floorplan_leg_columns - 1) * $north_pitch + $tile_width}]
set east_width  [expr {($floorplan_leg_columns - 1) * $east_pitch + $tile_width}]

# A leg's height: two tile rows inset from the edges, around a middle channel
set tile_low    [snap_up $inset $grid_y]
set half_height [snap_up [expr {$tile_low + 2 * $tile_height + $floorplan_middle_min + $inset}] $grid_y]

# Slot SRAMs: pairs of banks in two rows, a pin channel west of each pair and
# between pairs; the column macros follow in a column of their own, pins
# west into the last channel.
set pair_columns [expr {int(ceil([llength $banks] / 4.0))}]
set pair_width   [expr {2 * $bank_width}]
set pair_pitch   [snap_up [expr {$pair_width + $pin_gap}] $grid_x]
set pair_x0      [snap_up [expr {$edge + $pin_gap}] $grid_x]
set column_x     [expr {$pair_x0 + $pair_columns * $pair_pitch}]
set sram_x       [expr {$column_x + $column_width}]
if {2 * $bank_height + 2 * $inset + 2 * $halo_top > $half_height} {
    error "two bank rows do not fit the strip's height of $half_height um"
}

# The east leg stands east of the SRAM block, and the die ends an inset past
# it. The north leg must fit the arm left of the notch.
set east_x     [snap_up [expr {$sram_x + $halo_right + $halo_left}] $grid_x]
set die_width  [snap_up [expr {$east_x + $east_width + $inset}] $grid_x]
set die_height [expr {2 * $half_height}]
set notch_x    [snap [expr {$die_width * (1.0 - $floorplan_notch_width)}] $grid_x]
set notch_y    [snap [expr {$die_height * (1.0 - $floorplan_notch_height)}] $grid_y]
if {$notch_y != $half_height} {
    error "the notch starts at y $notch_y um, not at the strip's top $half_height um"
}
set north_x    [snap_up $inset $grid_x]
if {$north_x + $north_width + $inset > $notch_x} {
    error "the north leg needs [expr {$north_x + $north_width + $inset}] um of the arm's $notch_x um"
}

puts [format "floorplan: tile %.3f x %.3f um, north leg %.3f um wide, east leg %.3f um, SRAM block %.3f um" \
          $tile_width $tile_height $north_width $east_width $sram_x]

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

# Legs by their lower left corner, tile pitch and height
set legs [dict create \
    north [list $north_x $notch_y $north_pitch] \
    east  [list $east_x 0.0 $east_pitch]]

set middle_channel {}
for {set index 0} {$index < [llength $tiles]} {incr index} {
    set inst [lindex $tiles $index]
    set leg [expr {$index < $leg_tiles ? "north" : "east"}]
    lassign [dict get $legs $leg] x0 y0 pitch
    set in_leg [expr {$index % $leg_tiles}]
    set x [expr {$x0 + ($in_leg / 2) * $pitch}]
    if {$in_leg % 2 == 0} {
        place_at $inst $x [expr {$y0 + $tile_low}] R0
    } else {
        place_at $inst $x [snap [expr {$y0 + $half_height - $inset - $tile_height}] $grid_y] MX
    }
}
foreach leg {north east} {
    lassign [dict get $legs $leg] x0 y0 pitch
    set lower [expr {$y0 + $tile_low + $tile_height}]
    set upper [snap [expr {$y0 + $half_height - $inset - $tile_height}] $grid_y]
    dict set middle_channel $leg [list $lower $upper]
    puts [format "floorplan: %s leg, middle channel %.2f um, from y %.2f to %.2f" \
              $leg [expr {$upper - $lower}] $lower $upper]
}

# ---------------------------------------------------------------------------
# Leg entries
# ---------------------------------------------------------------------------

# The east leg's entry registers stand at the west end of its middle channel,
# reaching back into the SRAM block's last column, where the bus leaves the
# block. The north leg's stand in the upper half of its middle channel above
# the plain channel between its columns 1 and 2, through which the bus turns
# north, so that the wires into and out of them cross the channel.
proc region_for {name boxes} {
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        lassign [lmap value $box { expr {round($value * 1000)} }] x1 y1 x2 y2
        odb::dbBox_create $region $x1 $y1 $x2 $y2
    }
    return [odb::dbGroup_create $region $name]
}

set turn_column [expr {$floorplan_leg_columns - 1}]
set left_column  [expr {$north_x + ($turn_column - 1) * $north_pitch}]
set right_column [expr {$north_x + $turn_column * $north_pitch}]
lassign [dict get $middle_channel north] north_low north_high
lassign [dict get $middle_channel east] east_low east_high
set entry_boxes [dict create \
    north [list [list [expr {$left_column + $tile_width / 2}] [expr {($north_low + $north_high) / 2}] \
                      [expr {$right_column + $tile_width / 2}] $north_high]] \
    east  [list [list [expr {$east_x - $floorplan_entry_overlap}] $east_low \
                      [expr {$east_x + $tile_width / 2}] $east_high]]]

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
# The south row fills first from the west, so that the first SRAM named, the
# decision buffer, stands at the southwest corner beside the decision pins.
set row_a_y [snap_up $inset $floorplan_sram_grid_y]
set row_b_y [snap [expr {$half_height - $inset - $bank_height}] $floorplan_sram_grid_y]
set slots {}
foreach row_y [list $row_a_y $row_b_y] {
    for {set pair 0} {$pair < $pair_columns} {incr pair} {
        set x [expr {$pair_x0 + $pair * $pair_pitch}]
        lappend slots [list $x $row_y R0] [list [expr {$x + $bank_width}] $row_y MY]
    }
}
if {[llength $banks] > [llength $slots]} {
    error "[llength $banks] SRAMs for [llength $slots] slots"
}
foreach inst $banks slot [lrange $slots 0 [expr {[llength $banks] - 1}]] {
    place_at $inst {*}$slot
}

# The block buffer's column fills from the south.
set y $row_a_y
foreach inst $column_macros {
    lassign [size_of $inst] width height
    place_at $inst $column_x $y R0
    set y [snap_up [expr {$y + $height + $halo_top + $halo_bottom}] $floorplan_sram_grid_y]
}
puts [format "floorplan: %d SRAMs in %d pair columns, rows at y %.2f and %.2f um, %d in the column at x %.2f um" \
          [llength $banks] $pair_columns $row_a_y $row_b_y [llength $column_macros] $column_x]

# ---------------------------------------------------------------------------
# Rows, keep-outs and taps
# ---------------------------------------------------------------------------

foreach inst [concat $tiles $banks $column_macros] {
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

# The released pin script serves: west and south edges of the SRAM block up
# to notch_y and sram_x, and the notch edges at their inner corner.
source [file join [file dirname [info script]] skip_predictor.pins.tcl]

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------

set_routing_layers -signal $routing_signal_layers -clock $routing_clock_layers

save_stage 1_floorplan
