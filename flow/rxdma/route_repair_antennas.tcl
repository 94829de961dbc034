# Antenna repair after the repair of the routed block

# It runs in a session of its own, because in the repair's session the route
# after the antenna repair stopped with DRT-0352 (trial 46).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_route_repair.odb 5_route.sdc
set ::env(ANTENNA_SAVE_DB) 5_4_route_repair_drt.odb
source $::env(BLOCK_DIR)/route_antennas.tcl
orfs_write_db $::env(RESULTS_DIR)/5_5_route_repaired.odb
