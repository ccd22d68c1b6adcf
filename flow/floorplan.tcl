# ----------------------------------------------------------------------------
# floorplan.tcl
# Die, rows, tracks, pins and taps of the tile
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

read_kit_lef
read_kit_liberty $corner
read_verilog $::env(NETLIST)
link_design $level
read_constraints
set_kit_rc
set_kit_dont_use

# ---------------------------------------------------------------------------
# Core size
# ---------------------------------------------------------------------------

# Each plain flop is counted at the area of the scan flop that replaces it
# after the floorplan, so that the utilization holds for the scan netlist.
set block     [ord::get_db_block]
set db        [ord::get_db]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[regsub {^DFFHQN(x[0-9])} $name {SDFH\1} twin]} {
        set master [$db findMaster $twin]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}

foreach lib [$db getLibs] {
    set site [$lib findSite $floorplan_site]
    if {$site ne "NULL"} break
}
set site_width  [expr {[$site getWidth]  / 1000.0}]
set row_height  [expr {[$site getHeight] / 1000.0}]
set core_area   [expr {$cell_area * 100.0 / $floorplan_utilization}]
set sites       [expr {int(floor(($floorplan_pin_edge - 2 * $floorplan_core_space) / $site_width + 1e-6))}]
set rows        [expr {2 * int(ceil($core_area / ($sites * $site_width) / $row_height / 2))}]

# A level whose outline is fixed names its rows, and the area then only
# reports the utilization.
if {[info exists floorplan_rows]} {
    set rows $floorplan_rows
}

initialize_rows $rows $sites $floorplan_core_space $floorplan_site
source $kit_dir/openRoad/make_tracks.tcl
align_tracks_to_rows

set core [$block getCoreArea]
set core_um2 [expr {[$core dx] * [$core dy] / 1e6}]
puts [format "floorplan: cell area %.1f um2 (scan flops counted), core %.2f x %.2f um, %d rows, utilization %.1f %%" \
          $cell_area [expr {[$core dx] / 1000.0}] [expr {[$core dy] / 1000.0}] $rows [expr {100.0 * $cell_area / $core_um2}]]

# ---------------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] $level.pins.tcl]

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------

set_routing_layers -signal $routing_signal_layers -clock $routing_clock_layers

save_stage 1_floorplan
