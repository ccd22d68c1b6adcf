# ----------------------------------------------------------------------------
# skip_predictor.stage.tcl
# A back-end stage of the tile's flow, run on the top
# ----------------------------------------------------------------------------

# The tile's stage scripts serve the top as they are, but the top also times
# its macros, whose views are read beside the kit's at each corner of the
# repair. The stage's own line that sources the shared procedures is dropped,
# so that the extended one below stays in force.
source [file join [file dirname [info script]] backend.tcl]

rename read_repair_liberty read_kit_repair_liberty
proc read_repair_liberty {corners} {
    read_kit_repair_liberty $corners
    foreach corner $corners {
        foreach lib [macro_views MACRO_LIBS] {
            read_liberty -corner $corner [string map [list {{CORNER}} $corner] $lib]
        }
    }
}

# A stage may read the database of another stage than the one that its
# script opens: the top's fill stage reads the ECO's.
if {[info exists ::env(STAGE_INPUT)]} {
    rename open_repair_stage open_named_repair_stage
    proc open_repair_stage {name} {
        open_named_repair_stage $::env(STAGE_INPUT)
    }
}

set stage_script $::env(STAGE_SCRIPT)
set channel [open $stage_script]
set stage_body [read $channel]
close $channel
set shared_line {source [file join [file dirname [info script]] backend.tcl]}
if {[string first $shared_line $stage_body] < 0} {
    error "$stage_script does not source the shared procedures as expected"
}
eval [string map [list $shared_line ""] $stage_body]
