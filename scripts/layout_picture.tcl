# ----------------------------------------------------------------------------
# layout_picture.tcl
# Placed level drawn with its placement density
# ----------------------------------------------------------------------------

set kit_dir $::env(FLOW_HOME)/platforms/asap7

read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : {}}] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells are far smaller than a pixel at this size, so the density map shows
# where they stand; wiring is left out.
set options [list -display_option [list {Heat Maps/Placement Density} 1]]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer 0]
}
save_image {*}$options -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
