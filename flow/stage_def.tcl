# ----------------------------------------------------------------------------
# stage_def.tcl
# DEF of a stage database, for the checks
# ----------------------------------------------------------------------------

read_db $::env(BUILD_DIR)/$::env(STAGE).odb
write_def $::env(BUILD_DIR)/$::env(STAGE).def
