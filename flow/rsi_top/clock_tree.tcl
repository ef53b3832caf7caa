# rsi_top clock tree, as the architecture plans it
#
# rsi_build_trunks, before the tree builder: each test mux at the south
# edge drives one trunk buffer, which drives a spine buffer at mid-height
# over the partitions' pins on M7. From the spine buffer a branch buffer
# serves each column of partition pins, and for clk_core the two division
# gates and a root buffer of the top's own clk_core registers sit at the
# west end of the spine. The tree builder then builds only the local trees
# named in CTS_ARGS (-clk_nets).
#
# rsi_balance_trees, after the tree builder: every branch is delayed at its
# root until the mean late arrival at its sinks, at the slow corner, is
# within one delay buffer of the latest branch's. A partition's sinks are
# its clock pin plus the mean clock latency inside the partition, which the
# partition's views give.

# Locations in um
set ::rsi_spine_y 124.74
set ::rsi_west_root_x 176.5

proc rsi_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 950 "No instance $name in the clock tree"
  }
  return $inst
}

proc rsi_net_of {pin_name} {
  set pin [get_pins $pin_name]
  if {[llength $pin] != 1} {
    utl::error FLW 951 "No pin $pin_name in the clock tree"
  }
  return [get_full_name [get_nets -of_objects $pin]]
}

# Loads of a net as pin names, split by a predicate on the odb ITerm
proc rsi_loads {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 952 "No net $net_name in the clock tree"
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend loads [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $iterm]
  }
  return $loads
}

proc rsi_buffer {net loads x y name {cell BUFx12f_ASAP7_75t_L}} {
  insert_buffer -buffer_cell $cell -net $net -load_pins $loads -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net
  # insert_buffer numbers the new instance and net: give them the exact
  # names, which the balancing and CTS_ARGS use. The new buffer drives
  # the first load.
  lassign [split [lindex $loads 0] /] load_inst load_pin
  set new_net [[[rsi_inst $load_inst] findITerm $load_pin] getNet]
  set driver [$new_net getFirstOutput]
  if {$driver eq "NULL" || ![string match ${name}* [[$driver getInst] getName]]} {
    utl::error FLW 959 "Buffer $name did not go in ahead of [lindex $loads 0]"
  }
  [$driver getInst] rename $name
  $new_net rename ${name}_net
  return ${name}_net
}

proc rsi_partition_pins {pin} {
  set west {}
  set east {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "rsi_line_group"} continue
    set iterm [$inst findITerm $pin]
    lassign [$iterm getAvgXY] found x y
    set entry [list [$inst getName]/$pin [ord::dbu_to_microns $x]]
    if {[ord::dbu_to_microns $x] < 335.0} {
      lappend west $entry
    } else {
      lappend east $entry
    }
  }
  if {[llength $west] != 2 || [llength $east] != 2} {
    utl::error FLW 953 "Expected two partition $pin pins in each column"
  }
  return [list $west $east]
}

# One clock: mux output -> trunk -> spine -> branches
# local_root gives the name and location of the root buffer of the top's
# own registers on this clock.
proc rsi_build_trunk {clock mux x_spine local_x local_y} {
  set root_net [rsi_net_of $mux/Y]
  set mux_inst [rsi_inst $mux]
  lassign [[$mux_inst findITerm Y] getAvgXY] found mx my
  set mx [ord::dbu_to_microns $mx]
  set my [ord::dbu_to_microns $my]

  set all [lmap entry [rsi_loads $root_net] {lindex $entry 0}]
  set trunk [rsi_buffer $root_net $all $mx [expr {$my + 4.0}] rsi_${clock}_trunk]
  set spine [rsi_buffer $trunk $all $x_spine $::rsi_spine_y rsi_${clock}_spine]

  lassign [rsi_partition_pins $clock] west east
  set partition_pins [concat [lmap e $west {lindex $e 0}] [lmap e $east {lindex $e 0}]]
  set own {}
  set gates {}
  foreach entry [rsi_loads $spine] {
    lassign $entry name iterm
    if {[lsearch -exact $partition_pins $name] >= 0} continue
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend gates [$iterm getInst]
    } else {
      lappend own $name
    }
  }
  set west_x [lindex $west 0 1]
  set east_x [lindex $east 0 1]
  rsi_buffer $spine [lmap e $west {lindex $e 0}] $west_x $::rsi_spine_y rsi_${clock}_part_w
  set east_net [rsi_buffer $spine [lmap e $east {lindex $e 0}] $east_x $::rsi_spine_y \
    rsi_${clock}_part_e]
  rsi_buffer $spine [list rsi_${clock}_part_e/A] [expr {($x_spine + $east_x) / 2.0}] \
    $::rsi_spine_y rsi_${clock}_part_e_repeater
  rsi_buffer $spine $own $local_x $local_y rsi_${clock}_local
  # Division gates at the root of their local trees, beside the spine
  set offset 0.0
  foreach gate $gates {
    $gate setLocation [ord::microns_to_dbu $::rsi_west_root_x] \
      [ord::microns_to_dbu [expr {$::rsi_spine_y - 3.0 - $offset}]]
    $gate setPlacementStatus PLACED
    set offset [expr {$offset + 2.0}]
  }
  utl::info FLW 954 "$clock trunk: [llength $own] own sinks on rsi_${clock}_local_net,\
    [llength $gates] division gates, [llength $partition_pins] partition pins."
}

proc rsi_build_trunks {} {
  rsi_build_trunk clk_core u_clocks.g_top.u_core_mux.u_mux 250.0 $::rsi_west_root_x \
    [expr {$::rsi_spine_y + 3.0}]
  rsi_build_trunk clk_ring u_clocks.g_top.u_ring_mux.u_mux 246.0 192.0 15.0
}

# Mean late arrival at the sinks of one branch, at the slow corner
# A branch is given by its sink pins; a partition pin counts with the
# partition's own latency added.
proc rsi_branch_arrival {pins latency} {
  sta::worst_slack_cmd max
  set total 0.0
  set count 0
  foreach pin $pins {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} continue
    set total [expr {$total + [sta::time_sta_ui [$path arrival]] + $latency}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 955 "A clock branch has no sink with an arrival"
  }
  return [expr {$total / $count}]
}

# Register clock pins of the top's own registers below a net
proc rsi_sinks_below {net_name} {
  set pins {}
  set pending [list [[ord::get_db_block] findNet $net_name]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} continue
      if {[string match BUF* [$master getName]] || [string match INV* [$master getName]] \
            || [string match ICG* [$master getName]]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      } elseif {[$master isSequential]} {
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}

proc rsi_partition_latency {} {
  set file $::env(RSI_PARTITION_VIEWS)/rsi_line_group_WC.latency
  if {![file exists $file]} {
    utl::error FLW 956 "No partition latency in $file"
  }
  set stream [open $file]
  set value ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*([0-9.]+)\s*$} $line -> value]} break
  }
  close $stream
  if {$value eq ""} {
    utl::error FLW 957 "No latency figure in $file"
  }
  return $value
}

# Branches as {name root_instance root_pin sinks latency}
proc rsi_branches {} {
  set latency [rsi_partition_latency]
  set branches {}
  foreach clock {clk_core clk_ring} {
    foreach side {w e} {
      set pins [get_pins -of_objects [get_nets rsi_${clock}_part_${side}_net] -filter "direction == input"]
      lappend branches [list ${clock}_part_$side rsi_${clock}_part_${side} A $pins $latency]
    }
    lappend branches [list ${clock}_local rsi_${clock}_local A [rsi_sinks_below rsi_${clock}_local_net] 0.0]
  }
  foreach gate {u_clocks.u_div2_gate.u_icg u_clocks.u_div4_gate.u_icg} {
    set out [[rsi_inst $gate] findITerm GCLK]
    lappend branches [list $gate $gate GCLK [rsi_sinks_below [[$out getNet] getName]] 0.0]
  }
  return $branches
}

# Delay one branch at its root pin by a chain of buffers
# A division gate's branch is delayed after the gate, at its output: ahead
# of it, the buffers would lie on the divided clock's source path, which
# OpenSTA times with the slow corner's delays at the fast corner too when
# both corners are loaded, as in the flow.
proc rsi_pad_branch {name root pin count} {
  set inst [rsi_inst $root]
  set iterm [$inst findITerm $pin]
  lassign [$iterm getAvgXY] found x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  if {$pin eq "GCLK"} {
    for {set i 0} {$i < $count} {incr i} {
      set index [incr ::rsi_pad_count($name)]
      set buffer rsi_pad_${name}_$index
      set net [$iterm getNet]
      set loads [lmap load [$net getITerms] {
        expr {[$load isOutputSignal] ? [continue] : "[[$load getInst] getName]/[[$load getMTerm] getName]"}
      }]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] -load_pins $loads \
        -location $location -buffer_name $buffer -net_name ${buffer}_net
      # The gate's output now drives only the new buffer
      set new_loads [lmap load [[$iterm getNet] getITerms] {
        expr {[$load isOutputSignal] ? [continue] : $load}
      }]
      if {[llength $new_loads] != 1} {
        utl::error FLW 963 "Delay buffer $buffer did not go in behind $root"
      }
      [[lindex $new_loads 0] getInst] rename $buffer
      lappend ::rsi_pads($name) $buffer
    }
    return
  }
  for {set i 0} {$i < $count} {incr i} {
    set index [incr ::rsi_pad_count($name)]
    set buffer rsi_pad_${name}_$index
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[$iterm getNet] getName] \
      -load_pins [list $root/$pin] -location $location \
      -buffer_name $buffer -net_name ${buffer}_net
    [[[$iterm getNet] getFirstOutput] getInst] rename $buffer
    lappend ::rsi_pads($name) $buffer
  }
}

# Take the last delay buffers of a branch out again
proc rsi_unpad_branch {name count} {
  set pads $::rsi_pads($name)
  set removed [lrange $pads end-[expr {$count - 1}] end]
  set ::rsi_pads($name) [lrange $pads 0 end-$count]
  remove_buffers {*}$removed
}

# Clock arrival at named pins of the tree, for the record
proc rsi_report_tree_points {} {
  sta::worst_slack_cmd max
  foreach pin_name {u_clocks.g_top.u_core_mux.u_mux/Y rsi_clk_core_trunk/Y rsi_clk_core_spine/Y
    rsi_clk_core_part_w/Y rsi_clk_core_part_e/Y rsi_clk_core_local/Y
    u_clocks.u_div2_gate.u_icg/CLK u_clocks.u_div2_gate.u_icg/GCLK
    u_clocks.u_div4_gate.u_icg/CLK u_clocks.u_div4_gate.u_icg/GCLK
    u_clocks.g_top.u_ring_mux.u_mux/Y rsi_clk_ring_spine/Y rsi_clk_ring_local/Y} {
    set pin [get_pins $pin_name]
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
      utl::info FLW 960 "Tree point $pin_name: no arrival"
    } else {
      utl::info FLW 960 [format "Tree point %s: late arrival %.1f ps" $pin_name \
        [sta::time_sta_ui [$path arrival]]]
    }
  }
}

# Leaf nets of a local tree: nets that a tree buffer drives and that reach
# register clock pins, each with its driver and its register clock pins
proc rsi_leaves {root_net_name} {
  set leaves {}
  set pending [list [[ord::get_db_block] findNet $root_net_name]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} continue
      if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
        set out [[$iterm getInst] findITerm Y]
        if {[$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      } elseif {[$master isSequential]} {
        lappend sinks [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {[llength $sinks] > 0 && $driver ne "NULL"
        && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      lappend leaves [list [[$driver getInst] getName] $sinks]
    }
  }
  return $leaves
}

# Bring the early leaves of each local tree up to within a window of its
# latest leaf, by delay buffers ahead of their leaf buffers
# The tree builder left the top's large clk_div2 tree with about 130 ps
# between its earliest and latest registers at the slow corner, more than
# the 100 ps skew limit.
proc rsi_balance_leaves {root_nets window} {
  set step 27.0
  estimate_parasitics -placement
  foreach root $root_nets {
    set leaves [rsi_leaves $root]
    set means {}
    foreach leaf $leaves {
      lassign $leaf driver sinks
      lappend means [rsi_branch_arrival $sinks 0.0]
    }
    set latest [tcl::mathfunc::max {*}$means]
    set earliest [tcl::mathfunc::min {*}$means]
    set added 0
    foreach leaf $leaves mean $means {
      lassign $leaf driver sinks
      set count [expr {int(round(($latest - $window - $mean) / $step))}]
      if {$count > 0} {
        rsi_pad_branch leaf_$driver $driver A $count
        incr added $count
      }
    }
    utl::info FLW 962 [format "%s: %d leaves from %.1f to %.1f ps, %d delay buffers ahead of the early ones" \
      $root [llength $leaves] $earliest $latest $added]
  }
}

# Balance every branch to the latest branch as built
# The target is fixed after the first measurement, so that an overshoot is
# taken back rather than chased. A BUFx4 with its short wire adds about
# 27 ps at the slow corner with the late derate.
proc rsi_balance_trees {} {
  set step 27.0
  set branches [rsi_branches]
  set target ""
  estimate_parasitics -placement
  rsi_report_tree_points
  for {set round 0} {$round < 6} {incr round} {
    if {$round > 0} {
      estimate_parasitics -placement
    }
    set arrivals {}
    foreach branch $branches {
      lassign $branch name root pin sinks latency
      dict set arrivals $name [rsi_branch_arrival $sinks $latency]
    }
    if {$target eq ""} {
      set target [tcl::mathfunc::max {*}[dict values $arrivals]]
    }
    set changed 0
    foreach branch $branches {
      lassign $branch name root pin sinks latency
      set key [regsub -all {\.} $name _]
      set gap [expr {$target - [dict get $arrivals $name]}]
      utl::info FLW 958 [format "Round %d: %s mean late arrival %.1f ps, %.1f ps before the target %.1f ps" \
        $round $name [dict get $arrivals $name] $gap $target]
      set count [expr {int(round($gap / $step))}]
      if {$count > 0} {
        rsi_pad_branch $key $root $pin $count
        incr changed
      } elseif {$count < 0 && [info exists ::rsi_pads($key)] && [llength $::rsi_pads($key)] > 0} {
        rsi_unpad_branch $key [expr {min(-$count, [llength $::rsi_pads($key)])}]
        incr changed
      }
    }
    if {$changed == 0} break
  }
  estimate_parasitics -placement
  rsi_report_tree_points
  foreach key [lsort [array names ::rsi_pads]] {
    if {[string match leaf_* $key]} continue
    utl::info FLW 961 "Branch $key: [llength $::rsi_pads($key)] delay buffers."
  }
  return $arrivals
}
