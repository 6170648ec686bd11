# Database to DEF

# Write a stage's database as DEF, which sign-off and other tools read
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TILE_DEF_IN) [file rootname $::env(TILE_DEF_IN)].sdc
write_def $::env(TILE_DEF_OUT)
