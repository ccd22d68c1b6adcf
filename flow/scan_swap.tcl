# ----------------------------------------------------------------------------
# scan_swap.tcl
# Plain flops replaced by the kit's scan flops
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

open_stage 1_floorplan

set block   [ord::get_db_block]
set db      [ord::get_db]
set enable  [[$block findBTerm scan_en] getNet]

# ---------------------------------------------------------------------------
# Swap
# ---------------------------------------------------------------------------

# The scan twin has two pins more, so the instance is built anew under the
# same name. Both cells drive QN only and store D in functional mode, so the
# functional polarity stays as synthesized. SI is joined by the stitching
# after the first global placement.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {^DFFHQN(x[0-9])} $name {SDFH\1} twin]} continue

    set instance_name [$inst getName]
    set scan_flop [odb::dbInst_create $block [$db findMaster $twin] "${instance_name}__scan"]
    foreach pin {CLK D QN} {
        [$scan_flop findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$scan_flop findITerm SE] connect $enable
    if {[$inst getGroup] ne "NULL"} {
        [$inst getGroup] addInst $scan_flop
    }
    odb::dbInst_destroy $inst
    $scan_flop rename $instance_name
    incr swapped
}

set left {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && [regexp {^(DFF|DHL|DLL)} [$master getName]]} {
        lappend left "[$inst getName] ([$master getName])"
    }
}
if {[llength $left]} {
    error "registers without a scan twin: [join [lrange $left 0 9] {, }]"
}
puts "scan swap: $swapped flops replaced by scan flops"

save_stage 2_scan
