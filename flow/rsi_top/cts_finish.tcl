# rsi_top clock tree completion
# The branches are balanced with the tree's clocks propagated, and then the
# common completion hangs the SRAMs on the tree, reads the constraints again
# so that the port budgets count from the balanced tree, and repairs timing.
set ::clock_tree_built 1
read_sdc $::env(RSI_FLOW_SDC)
rsi_balance_leaves {rsi_clk_core_local_net clk_div2 clk_div4 rsi_clk_ring_local_net} 40.0
rsi_balance_trees

# Bound the timing repair of the common completion (flow/rsi_top/config.mk)
rename ::repair_timing_helper ::rsi_stock_repair_timing_helper
proc ::repair_timing_helper {args} {
  ::rsi_stock_repair_timing_helper -max_iterations $::env(RSI_REPAIR_MAX_ITERATIONS) {*}$args
}
source $::env(RSI_ROOT)/flow/lib/cts_finish.tcl
