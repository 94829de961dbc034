# rxdma constraints for the implementation flow

source $::env(PROJECT_DIR)/constraints/rxdma_func.sdc

# Test controls
# The flow leaves scan_en free so that the shift paths between scan flops get
# hold repair along with the functional paths. scan_mode stays low: with it
# free, the reset pins would reach functional logic through the reset bypass.
unset_case_analysis [get_ports scan_en]

# Transition limit for repair
# The kit's cells allow 2.5 ns, so repair left single-drive gates on long
# wires with over 1.5 ns of delay (run 11, a nand4_1 into the context RAM's
# address register). A tighter limit in the flow makes repair buffer them.
set_max_transition 0.8 [current_design]
