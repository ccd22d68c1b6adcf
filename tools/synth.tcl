# ----------------------------------------------------------------------------
# synth.tcl
# Synthesis of one level at the slow corner
# ----------------------------------------------------------------------------
#
# Run as: gatesyn tools/synth.tcl, with the settings in the environment that
# tools.mk passes (SYNTH_*).

set top        $::env(SYNTH_TOP)
set out_dir    $::env(SYNTH_OUT)
set rtl_list   $::env(SYNTH_RTL)
set sdc_file   $::env(SYNTH_SDC)
set vt_list    $::env(SYNTH_VT)
set threads    $::env(SYNTH_THREADS)
set blackboxes [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : {}}]
set macro_libs [expr {[info exists ::env(SYNTH_MACRO_LIBS)] ? $::env(SYNTH_MACRO_LIBS) : {}}]
set lib_dir    $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

file mkdir $out_dir
set_thread_count $threads

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# Slow corner of each threshold flavour; macros last, since the first file
# sets the units.
foreach vt $vt_list {
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_*.lib]
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz]
    }
}
foreach lib $macro_libs {
    read_liberty $lib
}

# DFFHQx4 has no scan twin, scan flops come in after the floorplan, and the
# fractional drives have poor pin access on this kit.
set_dont_use {DFFHQx4_ASAP7_75t_* SDF*_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

set sources {}
foreach line [split [string trim [read [set channel [open $rtl_list]]]] \n] {
    if {[string trim $line] ne ""} { lappend sources [string trim $line] }
}
close $channel

set read_options [list -top $top -ignore_assertions]
foreach box $blackboxes {
    lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$sources

# Registers pair by name with the RTL, hold its polarity and stay when equal
# or constant, so that the layout and the RTL can be proved register by
# register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Modules stay as groups of cells, named by their path, for the count per
# module; logic is still optimised across their borders.
set_keep_hierarchy -all -across

read_sdc -read_dir /opt/signoff $sdc_file

# Port budgets count from the mean clock arrival at the registers, which an
# ideal clock stands for here; an estimated tree would charge its depth to
# every output path and give it to every input path.
set_clock_latency 0 [all_clocks]

# Layout loses some of what the estimate promises, so synthesis builds
# under a late derate 5 % above the sign-off one.
set_timing_derate -late 1.10 -cell_delay

# Instantiated clock gates stay even where their enable is constant.
set gates {}
foreach cell [get_cells -hierarchical *] {
    if {[string match {*$_*} [get_name $cell]]} continue
    if {[string match ICG* [get_property $cell ref_name]]} { lappend gates $cell }
}
if {[llength $gates]} {
    set_dont_touch $gates
}

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------

synthesize -effort medium -stages $out_dir/stages

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

write_netlist -flat -paths $out_dir/$top.v
write_register_record -flat $out_dir/registers.tsv
report_results                    > $out_dir/results.txt
report_estimate -path_count 4     > $out_dir/estimate.txt
report_cell_usage                 > $out_dir/cells_by_module.txt
report_cell_usage -flat           > $out_dir/cells.txt
report_checks -path_count 20 -group_path_count 20 > $out_dir/paths.txt

# Count per module, copies of a module summed
set counts [dict create]
set channel [open $out_dir/cells_by_module.txt]
foreach line [split [read $channel] \n] {
    if {[regexp {^=== (.+) ===} $line -> module]} {
        regsub {(__[0-9a-f]+)?(\$[0-9]+)?$} $module {} module
    } elseif {[info exists module] && [regexp {^\s+([0-9]+)\s+([0-9.]+) cells$} $line -> cells area]} {
        if {$module eq "design hierarchy"} continue
        set entry [expr {[dict exists $counts $module] ? [dict get $counts $module] : {0 0 0.0}}]
        lassign $entry copies sum total
        dict set counts $module [list [incr copies] [expr {$sum + $cells}] [expr {$total + $area}]]
    }
}
close $channel
set channel [open $out_dir/cells_per_module.txt w]
puts $channel [format "%-28s %6s %8s %10s" module copies cells "area um2"]
dict for {module entry} $counts {
    lassign $entry copies cells area
    puts $channel [format "%-28s %6d %8d %10.1f" $module $copies $cells $area]
}
close $channel
