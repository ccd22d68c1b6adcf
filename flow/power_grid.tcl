# ----------------------------------------------------------------------------
# power_grid.tcl
# Supply rails and straps of the tile on M1 to M5
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

open_stage 2_scan

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
connect_supply
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Grid
# ---------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width $grid_rail_width -pitch $grid_rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $grid_rail_width -pitch $grid_rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer $grid_strap_layer -width $grid_strap_width -spacing $grid_strap_spacing \
    -pitch $grid_strap_pitch -offset $grid_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $grid_strap_layer]
pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_grid
