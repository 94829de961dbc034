# Antennas after the global route's repairs

# The stage's own antenna repair may insert jumpers as well as diodes. In run
# 57 it inserted 12 jumpers and 132 diodes and left no global route behind
# it, so the stage stopped at its next estimate (EST-0005). The repair runs
# here instead, with diodes only. The router clears -allow_congestion at
# each call, so it is passed again, and what is left over goes to the
# detailed route and to make check-channels.
#
# A second design and setup repair used to run here first. It took trial 52b
# from -0.620 to -0.491 ns, but in run 57 the legalization and incremental
# route after it left tracks over beside the SGL line buffers and read
# -3.851 ns, and in trial 58 the global router stopped inside its setup
# repair with GRT-0229 (an edge usage of 65535). Slew, capacitance and setup
# left by the stage are repaired on the routed block instead.
estimate_parasitics -global_routing
puts "grt_repair: before, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations,\
  worst setup [format %.3f [sta::worst_slack -max]] ns"
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT) -diode_only -allow_congestion
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
if {[catch {estimate_parasitics -global_routing} message]} {
  puts "grt_repair: no global route after the antenna repair ($message), routing again"
  global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_post_antennas.rpt
  estimate_parasitics -global_routing
}
puts "grt_repair: after antennas, worst setup [format %.3f [sta::worst_slack -max]] ns"
