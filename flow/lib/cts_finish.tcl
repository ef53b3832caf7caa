# Clock tree completion and timing repair

# Lift the functional hold exceptions between clk_ring and the core clocks
proc rsi_time_ring_crossings_for_hold {} {
  set core_clocks [get_clocks {clk_core clk_div2 clk_div4}]
  unset_path_exceptions -hold -from [get_clocks clk_ring] -to $core_clocks
  unset_path_exceptions -hold -from $core_clocks -to [get_clocks clk_ring]
}

# Take out the tree builder's delay chains
# The tree builder takes the division gates and the partitions for macros
# and balanced them against the register tree by a chain of 28 delay
# buffers ahead of them, which put the partitions' clock pins and the
# divided trees 600 ps late at the top.
set delay_buffers [lmap inst [[ord::get_db_block] getInsts] {
  expr {[string match delaybuf_* [$inst getName]] ? [$inst getName] : [continue]}
}]
if {[llength $delay_buffers] > 0} {
  remove_buffers {*}$delay_buffers
}
utl::info FLW 928 "Took out [llength $delay_buffers] delay buffers of the tree builder."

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

# Time the ring crossings for hold as shift mode does
# In shift mode clk_ring and the core clocks are all scan_clk, so a path
# between them is a hold path there, while the functional constraints
# exclude it. Both clocks rise at 0 here, as scan_clk does on both trees.
rsi_time_ring_crossings_for_hold

# Time the scan inputs against clk_core as shift mode times them against
# scan_clk, so that the paths from scan_in to the first SI get hold repair
set scan_inputs [get_ports {scan_in[*]}]
unset_case_analysis $scan_inputs
set_input_delay {*}[at_mean_arrival clk_core] -min 0 $scan_inputs
set_input_delay {*}[at_mean_arrival clk_core] -max 0 $scan_inputs

estimate_parasitics -placement

# Mean late arrival at the register clock pins of a clock, at the slow
# corner, which dominates the late arrival. Registers of the clocks in
# exclude are left out, because all_registers counts generated clocks' with
# their master. The signoff proc mean_clock_arrival gives the same
# difference between clocks within 10 ps but takes minutes at the top.
proc rsi_mean_latency {clock {exclude {}}} {
  sta::worst_slack_cmd max
  set skip {}
  foreach other $exclude {
    foreach pin [all_registers -clock $other -clock_pins] {
      dict set skip [get_full_name $pin] 1
    }
  }
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[dict exists $skip [get_full_name $pin]]} continue
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} continue
    set total [expr {$total + [$path arrival]}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 927 "No register of $clock has a clock arrival"
  }
  return [sta::time_sta_ui [expr {$total / $count}]]
}

# Delay a tree at its root buffer until its registers' mean late arrival
# is within 15 ps of a target. A BUFx4 adds about 22 ps, so most buffers go
# in at once and a few more follow where the estimate fell short.
proc rsi_delay_tree {root clock exclude target} {
  set block [ord::get_db_block]
  set root_inst [$block findInst $root]
  if {$root_inst eq "NULL"} {
    utl::error FLW 925 "No root buffer $root of the $clock tree"
  }
  set root_pin [$root_inst findITerm A]
  lassign [$root_pin getAvgXY] found x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set mean [rsi_mean_latency $clock $exclude]
  set added 0
  set count [expr {int(ceil(($target - 15.0 - $mean) / 22.0))}]
  while {$count > 0 && $added < 48} {
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[$root_pin getNet] getName] \
        -load_pins [list $root/A] -location $location \
        -buffer_name ${clock}_delay_$added -net_name ${clock}_delay_net_$added
      incr added
    }
    estimate_parasitics -placement
    set mean [rsi_mean_latency $clock $exclude]
    set count [expr {$mean < $target - 15.0 ? 1 : 0}]
  }
  utl::info FLW 926 [format "%s tree: %d delay buffers, mean late arrival %.1f ps against %.1f ps" \
    $clock $added $mean $target]
}

# Delay the partition's ring tree to its core tree
# In shift mode the ring and core trees both carry scan_clk, and the small,
# early ring tree made ring flops miss hold against core flops. The top's
# trees are left as built. Delaying its clk_core and clk_div4 trees to its
# clk_div2 tree made the partitions' mapper outputs miss output hold at the
# top's ports by 355 ps instead.
if {$::env(DESIGN_NAME) eq "rsi_line_group"} {
  set core_latency [rsi_mean_latency clk_core {clk_div2 clk_div4}]
  rsi_delay_tree clkbuf_0_clk_ring clk_ring {} $core_latency

  # Delay the divided trees to the core tree
  # Their gates hang near the root of clk_core, and their small trees put
  # the divided registers 45 and 73 ps ahead of the clk_core registers at
  # SS. Those early sinks spread clk_div2 and clk_div4 over both levels
  # past the 100 ps skew limit, since the top's divided sinks are balanced
  # to clk_core. The buffers go behind each gate, at its tree's root.
  rsi_delay_tree clkbuf_0_clk_div2 clk_div2 clk_div4 $core_latency
  rsi_delay_tree clkbuf_0_clk_div4 clk_div4 clk_div2 $core_latency
}

report_worst_slack -max
report_worst_slack -min
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
