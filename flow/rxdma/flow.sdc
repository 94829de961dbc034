# rxdma constraints for the implementation flow

source $::env(PROJECT_DIR)/constraints/rxdma_func.sdc

# Test controls
# The flow leaves scan_en free so that the shift paths between scan flops get
# hold repair along with the functional paths. scan_mode stays low: with it
# free, the reset pins would reach functional logic through the reset bypass.
unset_case_analysis [get_ports scan_en]
