# Slew and capacitance again after the global route's timing repair

# The flow repairs slew and capacitance before its timing repair, and the
# timing repair can leave a long net on a small driver. In run 48 an
# o21ai_1 in the spine drove 0.348 pF of wire to a fetch_line register of
# the SGL cache, with 5.15 ns of slew and 2.9 ns of delay on the worst path
# of the stage (-0.865 ns), and the stage ended with 31 slew and 21
# capacitance misses, which the detailed route then kept.
estimate_parasitics -global_routing
puts "grt_repair: before, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
global_route -start_incremental
repair_design_helper

# The design repair also buffers nets over the fanout limit, with small
# buffers that it does not time (three buf_1 on the fill_beat enables of the
# SGL cache's line buffers took that path from about -0.6 to -1.744 ns in
# trial 52), so setup is repaired once more. With this, trial 52b on trial
# 51's tree ended the stage at -0.491 ns with 8 slew and 7 capacitance
# misses, against -0.620 ns and 20 and 19 before this script.
estimate_parasitics -global_routing
repair_timing_helper -setup
detailed_placement

# The router clears -allow_congestion at each call. In run 57 this route left
# single tracks over at the east end of the SGL line buffers (x 2,290 um, y
# 1,380 to 1,460 um), and the antenna repair's own route then stopped the
# stage with GRT-0232. What is left over goes to the detailed route, and
# make check-channels measures it per channel.
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair.rpt
estimate_parasitics -global_routing
puts "grt_repair: after, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations,\
  worst setup [format %.3f [sta::worst_slack -max]] ns"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 \
  > $::env(REPORTS_DIR)/5_1_grt_repair_setup.rpt

# Antennas
# The stage's own antenna repair runs before this script and may insert
# jumpers as well as diodes. In run 57 it inserted 12 jumpers and 132 diodes
# and left no global route behind it, so the stage stopped at its next
# estimate (EST-0005). The repair runs here instead, after the last timing
# repair, with diodes only. Should the route still be gone, the nets are
# routed again so that the guides written after this script are whole.
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT) -diode_only -allow_congestion
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
if {[catch {estimate_parasitics -global_routing} message]} {
  puts "grt_repair: no global route after the antenna repair ($message), routing again"
  global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_post_antennas.rpt
  estimate_parasitics -global_routing
}
puts "grt_repair: after antennas, worst setup [format %.3f [sta::worst_slack -max]] ns"
