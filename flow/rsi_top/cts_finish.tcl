# rsi_top clock tree completion
# The branches are balanced with the tree's clocks propagated, and then the
# common completion hangs the SRAMs on the tree, reads the constraints again
# so that the port budgets count from the balanced tree, and repairs timing.
set ::clock_tree_built 1
read_sdc $::env(RSI_FLOW_SDC)
rsi_lower_inner_sinks [rsi_local_nets]
rsi_balance_leaves [rsi_local_nets] 40.0
rsi_balance_trees

# Repair setup only in this session
# With both corners loaded, OpenSTA gives a divided clock the slow corner's
# latency up to its gate at the fast corner too, so hold misses at FF that
# sign-off does not see. Hold is repaired after this stage in a session
# with the fast corner alone (flow/rsi_top/cts_hold.tcl).
rename ::repair_timing_helper ::rsi_stock_repair_timing_helper
proc ::repair_timing_helper {args} {
  ::rsi_stock_repair_timing_helper -setup -max_iterations $::env(RSI_REPAIR_MAX_ITERATIONS) {*}$args
}
source $::env(RSI_ROOT)/flow/lib/cts_finish.tcl

# Give each SRAM a clock driver of its own
# Hung on the nearest leaf net, two SRAMs shared a leaf with the RRC's
# registers 38 um away from its driver, and the clock slew at those
# registers reached 129.3 ps at TT against the limit of 60 ps (sign-off 03).
# A buffer at each SRAM's clock pin, fed from the same net as the leaf
# buffer that drove it, clocks the SRAM at about the leaf's arrival and
# leaves the leaf to its registers.
set block [ord::get_db_block]
set sram_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set index 0
foreach entry $::rsi_sram_clocks {
  lassign $entry inst_name
  set clock_pin [[$block findInst $inst_name] findITerm clk]
  set leaf [$clock_pin getNet]
  set driver ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
    utl::error FLW 982 "The clock leaf [$leaf getName] of SRAM $inst_name has no buffer driving it."
  }
  set parent [[$driver findITerm A] getNet]
  lassign [$clock_pin getAvgXY] found x y
  set name rsi_sram_clock_$index
  set buffer [odb::dbInst_create $block $sram_master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $clock_pin disconnect
  $clock_pin connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 983 "SRAM $inst_name clocked by $name from [$parent getName], beside [$driver getName]."
  incr index
}
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
