# ----------------------------------------------------------------------------
# eco_boundary_flags.tcl
# Decision record boundary flags on the routed compact top
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] backend.tcl]

set report_dir $build_dir/reports
set final_dir  $build_dir/final
set rules_file $kit_dir/rcx_patterns.rules
file mkdir $report_dir $final_dir

# ---------------------------------------------------------------------------
# Release database
# ---------------------------------------------------------------------------

read_db $::env(ECO_START)
read_repair_liberty $repair_corners
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_kit_rc
set_kit_dont_use
set_routing_layers -signal $routing_signal_layers -clock $routing_clock_layers
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Registers and nets of the change
# ---------------------------------------------------------------------------

# The port register of each flag is there already, its enable built as a
# hold term (the register's own output while no entry is read) whose read
# term was dropped with the mask. One AO21 per flag adds the read term: the
# entry's bit from the buffer SRAM, gated by the read enable that the
# neighbouring bit's read term takes.
set scheduler   u_skip_control.u_wavefront_scheduler
set flag_bits   {frame_start 15 row_end 22}
set flag_master AO21x1_ASAP7_75t_R
set ram         [$block findInst $scheduler.u_decision_ram.u_macro]
if {$ram eq "NULL"} {
    error "no decision buffer SRAM at $scheduler.u_decision_ram.u_macro"
}

# The database keeps the escapes of a bus bit in a flat name.
proc port_register {bit} {
    global block scheduler
    set found {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[string match "$scheduler.dec_data\\\[$bit\\\]*" $name] && [[$inst getMaster] isSequential]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] registers of decision port bit $bit, not one"
    }
    return [lindex $found 0]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "net [$net getName] has no driving cell"
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "[$inst getName]/$pin is on no net"
    }
    return [$iterm getNet]
}

set changes {}
foreach {flag bit} $flag_bits {
    set register  [port_register $bit]
    set hold_net  [pin_net $register D]
    set hold_gate [driver_of $hold_net]
    if {![string match AND2* [[$hold_gate getMaster] getName]] || [$hold_net getITermCount] != 2} {
        error "bit $bit: [$hold_gate getName] is not a lone AND2 hold term"
    }
    set neighbour [driver_of [pin_net [port_register [expr {$bit - 1}]] D]]
    set enable    [pin_net $neighbour A2]
    if {![string match AO32* [[$neighbour getMaster] getName]] || $enable ne [pin_net $neighbour A3]} {
        error "bit $bit: the neighbouring bit's read term [$neighbour getName] is not an AO32 with its enable on A2 and A3"
    }
    set entry [pin_net $ram "rd_out\[$bit\]"]
    lappend changes [dict create flag $flag bit $bit register $register hold $hold_net enable $enable entry $entry]
    puts [format "eco: %s, bit %d: register %s, hold term %s (%s), read enable %s, entry bit %s" $flag $bit \
              [$register getName] [$hold_gate getName] [$hold_net getName] [$enable getName] [$entry getName]]
}

# ---------------------------------------------------------------------------
# Free sites near each register
# ---------------------------------------------------------------------------

# A new cell takes the nearest span of rows that holds fillers alone; the
# fillers there are removed and the gaps filled again after routing.
set flag_width [[[ord::get_db] findMaster $flag_master] getWidth]
set search_x   [expr {30 * $dbu}]
set search_y   [expr {8 * $dbu}]

proc nearest_free_span {target_x target_y width} {
    global block search_x search_y
    set fixed   {}
    set fillers {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMax] < $target_x - $search_x || [$box xMin] > $target_x + $search_x
            || [$box yMax] < $target_y - $search_y || [$box yMin] > $target_y + $search_y} continue
        set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $inst]
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            lappend fillers $entry
        } else {
            lappend fixed $entry
        }
    }
    set best {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] < $target_y - $search_y || [$box yMin] > $target_y + $search_y} continue
        set site_width [[$row getSite] getWidth]
        set row_y [$box yMin]
        set first [expr {max([$box xMin], $target_x - $search_x)}]
        set first [expr {[$box xMin] + (($first - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
        set last  [expr {min([$box xMax] - $width, $target_x + $search_x)}]
        for {set x $first} {$x <= $last} {incr x $site_width} {
            set distance [expr {abs($x + $width / 2 - $target_x) + abs($row_y + [$box dy] / 2 - $target_y)}]
            if {[llength $best] && $distance >= [lindex $best 0]} continue
            set clear 1
            foreach entry $fixed {
                lassign $entry x0 y0 x1 y1
                if {$x0 < $x + $width && $x1 > $x && $y0 < [$box yMax] && $y1 > $row_y} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                set best [list $distance $x $row_y [$row getOrient] [$box yMax]]
            }
        }
    }
    if {![llength $best]} {
        error "no free span of [expr {$width}] units within the search box of ($target_x, $target_y)"
    }
    lassign $best distance x y orient y_top
    set removed {}
    foreach entry $fillers {
        lassign $entry x0 y0 x1 y1 inst
        if {$x0 < $x + $width && $x1 > $x && $y0 < $y_top && $y1 > $y} {
            lappend removed [$inst getName]
            odb::dbInst_destroy $inst
        }
    }
    return [list $x $y $orient $removed]
}

# ---------------------------------------------------------------------------
# Edit
# ---------------------------------------------------------------------------

global_route -start_incremental

set touched {}
set removed_fillers {}
foreach change $changes {
    dict with change {
        set cell  eco_boundary_flags_${flag}
        set net   eco_boundary_flags_${flag}_d
        set d_pin [$register findITerm D]
        lassign [$d_pin getAvgXY] found target_x target_y
        lassign [nearest_free_span $target_x $target_y $flag_width] x y orient gone
        lappend removed_fillers {*}$gone

        make_instance $cell $flag_master
        make_net $net
        $d_pin disconnect
        connect_pin [$entry getName]  $cell/A1
        connect_pin [$enable getName] $cell/A2
        connect_pin [$hold getName]   $cell/B
        connect_pin $net              $cell/Y
        $d_pin connect [$block findNet $net]
        place_inst -name $cell -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -orientation $orient -status PLACED
        lappend touched [$entry getName] [$enable getName] [$hold getName] $net
        puts [format "eco: %s placed at (%.3f, %.3f) %s, %.1f um from %s/D, in place of %d fillers" $cell \
                  [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient \
                  [expr {(abs($x - $target_x) + abs($y - $target_y)) / double($dbu)}] [$register getName] [llength $gone]]
    }
}
connect_supply

global_route -end_incremental
puts "eco: nets touched: [join $touched {, }]"

# ---------------------------------------------------------------------------
# Route, fill and check
# ---------------------------------------------------------------------------

# The detailed route is the router's own step, sourced from the hook that
# ECO_ROUTE_TCL names; without one the stage stops.
if {![info exists ::env(ECO_ROUTE_TCL)]} {
    error "ECO_ROUTE_TCL names no hook for the detailed route"
}
source $::env(ECO_ROUTE_TCL)

filler_placement -prefix ECO_FILLER_ $fill_cells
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
if {$empty > 1e-6} {
    error "the rows are not filled: $empty um2 stay empty"
}
puts "eco: [llength $removed_fillers] fillers removed, [llength [lsearch -all -glob \
    [lmap inst [$block getInsts] {$inst getName}] ECO_FILLER_*]] placed"
puts "wiring: [count_wiring_faults] faults"
drt::check_drc -output_file $report_dir/10_eco_final_drc.rpt

# ---------------------------------------------------------------------------
# Final database, DEF and netlist
# ---------------------------------------------------------------------------

save_stage 9_final
write_def $final_dir/$level.def
write_verilog -remove_cells [concat $tap_master $fill_cells] $final_dir/$level.v

extract_for_timing $rules_file
report_corners 10_eco
file delete $report_dir/10_eco_flags.txt
foreach change $changes {
    dict with change {
        set cell eco_boundary_flags_${flag}
        set net  eco_boundary_flags_${flag}_d
        report_checks -path_delay max -through [get_nets $net] -format full_clock_expanded -digits 1 \
            >> $report_dir/10_eco_flags.txt
        report_checks -path_delay min -through [get_nets $net] -format full_clock_expanded -digits 1 \
            >> $report_dir/10_eco_flags.txt
        report_checks -path_delay max -through [get_pins $cell/A1] -format full_clock_expanded -digits 1 \
            >> $report_dir/10_eco_flags.txt
        report_checks -path_delay min -through [get_pins $cell/A1] -format full_clock_expanded -digits 1 \
            >> $report_dir/10_eco_flags.txt
        report_checks -path_delay min -through [get_pins $cell/A2] -format full_clock_expanded -digits 1 \
            >> $report_dir/10_eco_flags.txt
        report_checks -path_delay max -to [get_ports "dec_data\[$bit\]"] -format full_clock_expanded -digits 1 \
            >> $report_dir/10_eco_flags.txt
    }
}
