# ----------------------------------------------------------------------------
# finish.tcl
# Fill, final database, DEF, netlist and reports
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] backend.tcl]

set final_dir  $build_dir/final
set report_dir $build_dir/reports
set rules_file $kit_dir/rcx_patterns.rules
file mkdir $final_dir

open_repair_stage 8_route
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------

# Every gap in the rows is filled, so that wells and implants run on from
# cell to cell; the taps stay where the floorplan put them.
filler_placement $fill_cells
connect_supply
check_placement -verbose

# The rows are full when the cells in them cover their whole area.
set row_area 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_SPACER CORE_WELLTAP CORE_TIEHIGH CORE_TIELOW}} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set empty [expr {($row_area - $cell_area) / 1e6}]
puts [format "fill: rows %.1f um2, cells %.1f um2, %.3f um2 empty" [expr {$row_area / 1e6}] \
          [expr {$cell_area / 1e6}] $empty]
if {$empty > 1e-6} {
    error "the rows are not filled: $empty um2 stay empty"
}

# ---------------------------------------------------------------------------
# Checks of the final wiring
# ---------------------------------------------------------------------------

puts "wiring: [count_wiring_faults] faults"
drt::check_drc -output_file $report_dir/9_final_drc.rpt

# ---------------------------------------------------------------------------
# Final database, DEF and netlist
# ---------------------------------------------------------------------------

# The DEF is written before extraction, which drops the router's patches.
save_stage 9_final
write_def $final_dir/$level.def
write_verilog -remove_cells [concat $tap_master $fill_cells] $final_dir/$level.v

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

extract_for_timing $rules_file
report_corners 9_final
report_design_area
report_clock_skew -clock clk
