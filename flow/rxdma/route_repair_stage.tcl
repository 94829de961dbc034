# Repair of the routed block, a stage of its own after the route

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
source $::env(BLOCK_DIR)/route_repair.tcl

# The database is written before the extraction. The extraction rewrites
# each net's wire as one ordered path, and the router's reader in a later
# session misses a turn on such a path when the point after it carries an
# extension (the truncated end at a port pin). It joins the two legs into one
# diagonal segment and stops with DRT-1010, so the database that the antenna
# repair routes again keeps the router's own wires.
orfs_write_db $::env(RESULTS_DIR)/5_4_route_repair.odb

# Result
define_process_corner -ext_model_index 0 X
extract 5_3_route_repaired
route_slack after
