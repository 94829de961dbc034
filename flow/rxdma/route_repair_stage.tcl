# Repair of the routed block, a stage of its own after the route

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
source $::env(BLOCK_DIR)/route_repair.tcl
orfs_write_db $::env(RESULTS_DIR)/5_4_route_repair.odb
