# Clock trunks alone on M6 and M7, ahead of detailed routing

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design 5_1_grt.odb 5_1_grt.sdc
source [file join [file dirname [info script]] trunks.tcl]

route_trunks_first
orfs_write_db $::env(RESULTS_DIR)/5_2_trunks.odb
