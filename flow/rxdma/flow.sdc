# rxdma constraints for the implementation flow

source $::env(PROJECT_DIR)/constraints/rxdma_func.sdc

# Test controls
# The flow leaves scan_en free so that the shift paths between scan flops get
# hold repair along with the functional paths. scan_mode stays low: with it
# free, the reset pins would reach functional logic through the reset bypass.
unset_case_analysis [get_ports scan_en]

# Slew limit of the implementation
# The kit's cells allow 2.5 ns, and at that limit trial 59's placement kept
# 1,085 outputs over 1.0 ns, among them a nand4_1 driving 490 um of wire to
# the coalescer's descriptor register (1.59 ns of the worst coalescer path).
# Nets that grew in the detailed route broke the kit's limit in run 45 (146
# slew misses), so the flow repairs to 1.0 ns. The SRAM pins keep their own,
# lower limits.
set_max_transition 1.0 [current_design]
