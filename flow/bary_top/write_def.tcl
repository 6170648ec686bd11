# Database to DEF

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TOP_DEF_IN) [file rootname $::env(TOP_DEF_IN)].sdc
write_def $::env(TOP_DEF_OUT)
