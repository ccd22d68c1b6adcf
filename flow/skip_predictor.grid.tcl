# ----------------------------------------------------------------------------
# skip_predictor.grid.tcl
# Rails, straps and the M8-M9 mesh of the top
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

open_stage 2_scan

# Straps by a setting of width, spacing, pitch and offset
proc add_straps {grid layer setting} {
    lassign $setting width spacing pitch offset
    add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
connect_supply
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $grid_rail_width -pitch $grid_rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $grid_rail_width -pitch $grid_rail_pitch -offset 0 -followpins
add_straps core M5 $grid_m5
add_straps core M6 $grid_m6
add_straps core M7 $grid_m7
add_straps core M8 $grid_m8
add_straps core M9 $grid_m9
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $grid_cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $grid_cut_pitch_m8_m9

# ---------------------------------------------------------------------------
# Tiles
# ---------------------------------------------------------------------------

# The tile's supply pins are its M5 straps. Over each tile its own grid's M6
# straps, twice as dense as the core grid's, cross them and are joined where
# they meet, and reach up to the core grid's M7 straps.
define_pdn_grid -name tiles -macro -cells $floorplan_tile_master -voltage_domains CORE \
    -halo $floorplan_macro_halo
add_straps tiles M6 $grid_tile_m6
add_pdn_connect -grid tiles -layers {M5 M6}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch $grid_cut_pitch_m6_m7

# ---------------------------------------------------------------------------
# SRAMs
# ---------------------------------------------------------------------------

# The SRAMs' supply pins run across them on M4. M5 straps over each SRAM
# cross those pins and reach up to the core grid's M6 straps. The straps
# keep 1 um inside the outline, where the pins end, and the grid has no halo,
# so that the core grid's straps still reach the rails beside the SRAM.
define_pdn_grid -name srams -macro -cells {fakeram.*} -voltage_domains CORE
add_straps srams M5 $grid_sram_m5
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

# ---------------------------------------------------------------------------
# Every macro joined
# ---------------------------------------------------------------------------

# The grid check follows the wires; a macro whose supply pins no via reaches
# would still pass it, so each macro's vias are counted here.
proc vias_over {inst net} {
    set box [$inst getBBox]
    set count 0
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} continue
            set via [$wire getTechVia]
            if {$via eq "NULL"} {
                set via [[$wire getBlockVia] getBottomLayer]
            } else {
                set via [$via getBottomLayer]
            }
            if {[$via getName] ni {M4 M5}} continue
            if {[$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax] &&
                [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax]} {
                incr count
            }
        }
    }
    return $count
}

set block [ord::get_db_block]
set open {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name {VDD VSS} {
        set vias [vias_over $inst [$block findNet $name]]
        if {$vias == 0} {
            lappend open "[$inst getName] $name"
        }
        dict lappend via_counts [[$inst getMaster] getName] $vias
    }
}
dict for {master counts} $via_counts {
    puts [format "grid: %s, %d to %d vias a supply net" $master [tcl::mathfunc::min {*}$counts] [tcl::mathfunc::max {*}$counts]]
}
if {[llength $open]} {
    error "[llength $open] macro supplies have no via to the grid, such as [lindex $open 0]"
}

save_stage 3_grid
