# Antenna repair on the routed block

# The route is saved first, so that it survives a failure below.
orfs_write_db $::env(RESULTS_DIR)/5_2_route_drt.odb

# The diodes need free sites, so the filler comes out around the repair and
# goes back afterwards. With the filler in, legalization placed none of the
# 290 diodes of run 35 and the stage failed.
remove_fillers
set repaired [repair_antennas]
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

if {$repaired} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
}
