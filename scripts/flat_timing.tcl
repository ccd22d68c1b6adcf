# ----------------------------------------------------------------------------
# flat_timing.tcl
# Flat timing of the top, and its tiles' loops and interfaces
# ----------------------------------------------------------------------------

set corner       $::env(CORNER)
set kit_dir      $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $kit_dir/lib/NLDM
set report_file  $::env(REPORT_FILE)
set tile_pattern u_tile_*

foreach name {TOP_NETLIST TILE_NETLIST TOP_SPEF TILE_SPEF SDC_FILE} {
    if {![file exists $::env($name)]} {
        error "$name: $::env($name) does not exist"
    }
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

# The kit's cells and the SRAMs' views; each tile is read as its routed
# netlist, not as its model.
foreach vt {L R SL} {
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_*.lib]
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_211120.lib.gz \
                          $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_220122.lib.gz]
    }
}
foreach lib $::env(SRAM_LIBS) {
    read_liberty $lib
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design skip_predictor

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

read_spef $::env(TOP_SPEF)
set tiles [get_cells $tile_pattern]
if {[llength $tiles] != 12} {
    error "[llength $tiles] tile instances, not 12"
}
foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
}

set channel [open $report_file w]
proc line {text} {
    global channel
    puts $text
    puts $channel $text
}

# A net without parasitics would be timed as ideal, so the run stops on one.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> missing] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    puts $annotation
    error "the annotation report has no count of unannotated drivers"
}
# An output that drives nothing, such as a full adder's unused carry or an
# SRAM's unread data bit, has no wire to annotate.
set loaded {}
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        error "the annotation report names $name, which is no pin"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend loaded $name
    }
}
if {[llength $loaded] || $partial > 0} {
    puts $annotation
    error "[expr {[llength $loaded] + $partial}] drivers of loaded nets have no parasitics, such as [lindex $loaded 0]"
}
line [format "annotation: %d drivers without parasitics, none of them loaded" $missing]

# ---------------------------------------------------------------------------
# Whole design
# ---------------------------------------------------------------------------

set flat_setup [worst_slack -max]
set flat_hold  [worst_slack -min]
set misses     {}
line [format "flat %s: setup %.1f ps, hold %.1f ps, tns %.1f ps" $corner $flat_setup $flat_hold \
          [total_negative_slack -max]]

# The worst path of each kind is named, so that its cause can be read: its
# start and end points and the tile instance that each lies in, if any.
proc tile_of {name} {
    if {[regexp {^(u_tile_\d+)/} $name -> tile]} {
        return $tile
    }
    return top
}
foreach {kind delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        error "no $kind path in the design"
    }
    set path  [lindex $paths 0]
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    line [format "worst %s path %s: %.1f ps, %s (%s) -> %s (%s)" $kind $corner [get_property $path slack] \
              $start [tile_of $start] $end [tile_of $end]]
}

# ---------------------------------------------------------------------------
# Interfaces of each tile
# ---------------------------------------------------------------------------

# The valid, the operand bus and the result return are timed through each
# tile's own pins, because the top's wires to them differ by instance. This
# table stands before the loop table, because an older reader of the report
# takes every line from the loop header to the verdict as a loop row.
proc worst_through {pins {end_pins {}}} {
    set options [list -through $pins -path_delay max -group_path_count 1 -sort_by_slack]
    if {[llength $end_pins]} {
        lappend options -to $end_pins
    }
    set paths [find_timing_paths {*}$options]
    if {![llength $paths]} {
        return ""
    }
    set path [lindex $paths 0]
    list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]
}

# A tile's pins of one direction by port pattern, less the ports named
proc tile_pins {tile direction patterns {except {}}} {
    set found {}
    foreach pin [get_pins -quiet [lmap pattern $patterns { string cat $tile/ $pattern }] \
                     -filter "direction == $direction"] {
        if {[file tail [get_full_name $pin]] ni $except} {
            lappend found $pin
        }
    }
    return $found
}

# There is no stall into the tiles (Skip Predictor Specification, section
# 10.2). The valid is registered at the leg entry and again in the tile's
# input stage, and the accumulators' gates take the valid of their own stage
# further down. A path from any tile input to the accumulators' data pins or
# to their gates' enables would be a one-cycle stall, so one fails the run.
set accumulators      {*u_quads.upper_acc* *u_quads.lower_acc*}
set accumulator_gates {u_upper_gate.u_icg u_lower_gate.u_icg}

set stalls {}
line [format "%-10s %-12s %12s %6s  %s" tile interface "setup (ps)" pins "setup path"]
foreach tile [lsort -dictionary [lmap cell $tiles { get_full_name $cell }]] {
    set inputs   [tile_pins $tile input * clk]
    set valid    [tile_pins $tile input op_valid]
    set operands [tile_pins $tile input {op_* pred_*} op_valid]
    set results  [tile_pins $tile output res_*]
    foreach {name pins} [list input $inputs valid $valid operand $operands result $results] {
        if {![llength $pins]} {
            error "$tile has no $name pins"
        }
    }

    foreach {interface pins} [list valid $valid operand $operands result $results] {
        set path [worst_through $pins]
        if {$path eq ""} {
            error "no setup path through the $interface pins of $tile"
        }
        lassign $path setup start end
        line [format "%-10s %-12s %12.1f %6d  %s -> %s" $tile $interface $setup [llength $pins] $start $end]
        if {$setup < 0} {
            lappend misses "$tile $interface"
        }
    }

    set registers {}
    foreach pattern $accumulators {
        lappend registers {*}[get_cells -quiet $tile/$pattern -filter "is_sequential"]
    }
    set data_pins [get_pins -quiet [lmap cell $registers { string cat [get_full_name $cell] /D }]]
    set enables   [get_pins -quiet [lmap gate $accumulator_gates { string cat $tile/ $gate /ENA }]]
    if {![llength $registers] || [llength $data_pins] != [llength $registers] ||
        [llength $enables] != [llength $accumulator_gates]} {
        error "$tile: [llength $data_pins] data pins of [llength $registers] accumulator registers and\
               [llength $enables] of [llength $accumulator_gates] gate enables found"
    }
    set stall [worst_through $inputs [concat $data_pins $enables]]
    if {$stall eq ""} {
        line [format "%-10s %-12s %12s %6d  no path to %d accumulator data pins or %d gate enables" \
                  $tile stall none [llength $inputs] [llength $data_pins] [llength $enables]]
    } else {
        lassign $stall setup start end
        line [format "%-10s %-12s %12.1f %6d  %s -> %s" $tile stall $setup [llength $inputs] $start $end]
        lappend stalls $tile
    }
}

# ---------------------------------------------------------------------------
# Loops of each tile
# ---------------------------------------------------------------------------

# The accumulator's add-and-clear loop runs from its registers back to their
# data pins. The best-select loop runs from the best registers through the
# compare to the enable of their own clock gate, which is where it closes.
# Paths end at named pins, because a scan flop's SI pin is timed as well and
# a chain hop between two of a loop's registers is no loop.
set loops {
    accumulator {*u_quads.upper_acc* *u_quads.lower_acc*}   D   {}
    best_select {*u_quad_best.best_* *u_whole_best.best_*}  ENA {*u_quad_best.u_best_gate.u_icg *u_whole_best.u_best_gate.u_icg}
}

# Worst path of a loop as {slack startpoint endpoint}
proc loop_path {registers end_pins delay} {
    set paths [find_timing_paths -from $registers -to $end_pins -path_delay $delay -group_path_count 1]
    if {![llength $paths]} {
        return ""
    }
    set path [lindex $paths 0]
    list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]
}

line [format "%-10s %-12s %12s %12s %6s  %s" tile loop "setup (ps)" "hold (ps)" flops "setup path"]
foreach tile [lsort -dictionary [lmap cell $tiles { get_full_name $cell }]] {
    foreach {loop patterns end_pin end_patterns} $loops {
        set registers {}
        foreach pattern $patterns {
            lappend registers {*}[get_cells $tile/$pattern -filter "is_sequential"]
        }
        if {![llength $registers]} {
            error "$tile has no register of the $loop loop"
        }
        set end_cells $registers
        if {[llength $end_patterns]} {
            set end_cells [get_cells [lmap pattern $end_patterns { string cat $tile/ $pattern }]]
        }
        set end_pins [get_pins -quiet [lmap cell $end_cells { string cat [get_full_name $cell] / $end_pin }]]
        if {[llength $end_pins] != [llength $end_cells]} {
            error "[expr {[llength $end_cells] - [llength $end_pins]}] cells of the $loop loop in $tile have no $end_pin pin"
        }
        set setup_path [loop_path $registers $end_pins max]
        set hold_path  [loop_path $registers $end_pins min]
        if {$setup_path eq "" || $hold_path eq ""} {
            error "no path closes the $loop loop in $tile"
        }
        lassign $setup_path setup start end
        set hold [lindex $hold_path 0]
        line [format "%-10s %-12s %12.1f %12.1f %6d  %s -> %s" $tile $loop $setup $hold [llength $registers] \
                  $start $end]
        if {$setup < 0 || $hold < 0} {
            lappend misses "$tile $loop"
        }
    }
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

if {$flat_setup < 0 || $flat_hold < 0} {
    lappend misses "the whole design"
}
set failures {}
if {[llength $misses]} {
    lappend failures "negative slack in [join $misses {, }]"
}
if {[llength $stalls]} {
    lappend failures "a stall path into [join $stalls {, }]"
}
if {[llength $failures]} {
    line "flat $corner: FAIL, [join $failures {; }]"
} else {
    line "flat $corner: PASS"
}
close $channel
if {[llength $failures]} {
    error "flat timing at $corner: [join $failures {; }]"
}
