# ----------------------------------------------------------------------------
# spef.tcl
# Parasitics of a level's final database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

# The kit has one set of extraction rules, so one file serves every corner.
open_stage 9_final 1
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
