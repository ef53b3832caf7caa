# Clock tree completion and timing repair

# Hang each SRAM clock pin on the nearest leaf net of its own clock's tree
# A leaf net is one that a tree buffer drives and that reaches register
# clock pins. The search is limited to the tree below the SRAM's old net.
proc rsi_leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set has_register 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {[$master isSequential]} {
        set has_register 1
      }
    }
    if {$has_register} {
      lappend leaves $net
    }
  }
  return $leaves
}

set block [ord::get_db_block]
foreach entry $::rsi_sram_clocks {
  lassign $entry inst_name net_name
  set inst [$block findInst $inst_name]
  set clock_pin [$inst findITerm clk]
  set root [$block findNet $net_name]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach net [rsi_leaf_nets $root] {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] found driver_x driver_y
      set distance [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 922 "No leaf of the $net_name tree for SRAM $inst_name"
  }
  $clock_pin connect $best
  utl::info FLW 923 "SRAM $inst_name clock on [$best getName],\
    [format %.1f [expr {$best_distance / 1000.0}]] um from its driver."
}

# Read the constraints again with the tree built
# The port budgets then count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(RSI_FLOW_SDC)

# Free scan_en so that the shift paths into SI get hold repair too
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement

# Delay the clk_ring tree to the mean arrival of the clk_core registers
# In shift mode both trees carry scan_clk. The ring tree is small and
# early, so its flops shift and drive ring_out_* ahead of the core flops
# and miss hold against them. Buffers go in at the ring tree's root until
# its mean arrival at the slow corner is within 15 ps of clk_core's.
set ring_root [lindex [lsearch -all -inline [lmap inst [$block getInsts] {$inst getName}] clkbuf_0_clk_ring*] 0]
if {$ring_root eq ""} {
  utl::error FLW 925 "No root buffer of the clk_ring tree"
}
set root_pin [[$block findInst $ring_root] findITerm A]
lassign [$root_pin getAvgXY] found root_x root_y
set core_mean [mean_clock_arrival clk_core slow]
for {set added 0} {$added < 24} {incr added} {
  set ring_mean [mean_clock_arrival clk_ring slow]
  if {$ring_mean >= $core_mean - 15.0} break
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[$root_pin getNet] getName] \
    -load_pins [list $ring_root/A] -location [list [ord::dbu_to_microns $root_x] [ord::dbu_to_microns $root_y]] \
    -buffer_name ring_delay_$added -net_name ring_delay_net_$added
  estimate_parasitics -placement
}
utl::info FLW 926 [format "clk_ring tree: %d delay buffers, mean arrival %.1f ps against clk_core %.1f ps at SS" \
  $added [mean_clock_arrival clk_ring slow] $core_mean]

report_worst_slack -max
report_worst_slack -min
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
