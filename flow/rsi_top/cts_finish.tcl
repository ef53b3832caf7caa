# rsi_top clock tree completion
# The branches are balanced with the tree's clocks propagated, and then the
# common completion hangs the SRAMs on the tree, reads the constraints again
# so that the port budgets count from the balanced tree, and repairs timing.
set ::clock_tree_built 1
read_sdc $::env(RSI_FLOW_SDC)
rsi_balance_leaves {rsi_clk_core_local_net clk_div2 clk_div4 rsi_clk_ring_local_net} 40.0
rsi_balance_trees

# Bound the timing repair of the common completion (flow/rsi_top/config.mk)
# -max_iterations bounds the setup repair; hold repair ran on past it, so
# hold repair is bounded by its buffer count too: at 5% of the instances
# the resizer stops with RSZ-0060, which is caught here, and the hold
# misses left stand for sign-off to report.
rename ::repair_timing_helper ::rsi_stock_repair_timing_helper
proc ::repair_timing_helper {args} {
  if {[catch {::rsi_stock_repair_timing_helper -max_iterations $::env(RSI_REPAIR_MAX_ITERATIONS) \
                -max_buffer_percent 5 {*}$args} message]} {
    utl::warn FLW 964 "Timing repair stopped: $message"
  }
}
source $::env(RSI_ROOT)/flow/lib/cts_finish.tcl
