# ----------------------------------------------------------------------------
# common.tcl
# Kit, settings and stage databases shared by the stages
# ----------------------------------------------------------------------------

set level      $::env(LEVEL)
set build_dir  $::env(BUILD_DIR)
set sdc_file   $::env(SDC_FILE)
set corner     [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set kit_dir    $::env(FLOW_HOME)/platforms/asap7

# A level's settings, or those of a derivative outline where SETTINGS names
# its file
if {[info exists ::env(SETTINGS)]} {
    source $::env(SETTINGS)
} else {
    source [file join [file dirname [info script]] $level.tcl]
}

# The router's own commands stand in procedures from the file that
# LAYOUT_PROCS_TCL names, kept with the tools.
if {![info exists ::env(LAYOUT_PROCS_TCL)]} {
    error "LAYOUT_PROCS_TCL names no file of layout procedures"
}
source $::env(LAYOUT_PROCS_TCL)

# ---------------------------------------------------------------------------
# Kit
# ---------------------------------------------------------------------------

set vt_tags    {L R SL}
set lib_dir    $kit_dir/lib/NLDM

proc read_kit_lef {} {
    global kit_dir vt_tags
    read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
    foreach vt $vt_tags {
        read_lef $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach lef [macro_views MACRO_LEFS] {
        read_lef $lef
    }
}

# One corner per session, so that a view or a report never mixes corners.
proc read_kit_liberty {corner} {
    global lib_dir vt_tags
    foreach vt $vt_tags {
        read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_*.lib]
        foreach group {INVBUF SIMPLE AO OA} {
            read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_211120.lib.gz \
                              $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_220122.lib.gz]
        }
    }
    foreach lib [macro_views MACRO_LIBS] {
        read_liberty [string map [list {{CORNER}} $corner] $lib]
    }
}

# Views of the level's macros, which make passes in the environment; a
# Liberty path holds {CORNER} where the file differs by corner.
proc macro_views {name} {
    if {![info exists ::env($name)]} {
        return {}
    }
    return $::env($name)
}

# Same exclusions as synthesis: no DFFHQx4 (no scan twin) and no fractional
# drives; scan flops enter by the swap alone.
proc set_kit_dont_use {} {
    set_dont_use {DFFHQx4_ASAP7_75t_* SDF*_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}
}

proc set_kit_rc {} {
    global kit_dir
    source $kit_dir/setRC.tcl
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# A constraint that names nothing stops the stage, as the timer only warns.
proc read_constraints {} {
    global sdc_file
    with_output_to_variable findings { read_sdc $sdc_file }
    puts -nonewline $findings
    if {[regexp {not found|does nothing} $findings]} {
        error "$sdc_file names objects that the design lacks"
    }
}

# The functional constraints hold the scan enable at 0 and the shift mode's
# at 1, so under either the timer checks no slew, capacitance or fanout on
# the nets that it drives, and repair leaves them as they are. On the top's
# fourth layout sign-off found 38 of its pins over their slew limit. Each
# repair of limits before routing therefore runs with the enable free; the
# port has no input delay, so freeing it times no new path.
set scan_enable_ports {scan_en}

proc repair_design_scan_free {args} {
    global scan_enable_ports
    foreach port $scan_enable_ports {
        unset_case_analysis [get_ports $port]
    }
    repair_design {*}$args
    foreach port $scan_enable_ports {
        set_case_analysis 0 [get_ports $port]
    }
}

# ---------------------------------------------------------------------------
# Supply
# ---------------------------------------------------------------------------

# Every supply pin joins its net, or the stage stops.
proc connect_supply {} {
    global_connect
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins on no net, such as [lindex $open 0]"
    }
}

# ---------------------------------------------------------------------------
# Stage databases
# ---------------------------------------------------------------------------

# Behind a built tree the clocks are propagated and the port budgets count
# from the registers' mean arrival.
proc open_stage {name {tree_built 0}} {
    global build_dir corner
    read_db $build_dir/$name.odb
    read_kit_liberty $corner
    set ::clock_tree_built $tree_built
    read_constraints
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    }
    set_kit_rc
    set_kit_dont_use
}

proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
}
