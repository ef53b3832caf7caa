# rsi_top clock tree
#
# rsi_build_trunks, before the tree builder: each test mux at the south
# edge drives a trunk buffer beside it, which rises on M7 over the lower
# west partition to a spine buffer at mid-height. The clk_core spine
# buffer serves a branch buffer at each column of partition pins, the
# clk_div2 gate, and a west root buffer west of the partitions, which feeds
# the clk_div4 gate and the top's own clk_core registers. Behind the
# clk_div2 gate a root buffer feeds four group buffers, each of which feeds
# four branch buffers at the centres of clusters of clk_div2 registers;
# the top's clk_core registers have two groups of four branches. The
# clk_ring trunk feeds the ring registers of the south band directly and
# those near the spine from its spine buffer. The tree builder then builds
# only the local trees below the branch buffers (CTS_ARGS -clk_nets).
#
# rsi_balance_leaves and rsi_balance_trees, after the tree builder: the
# early leaves of each local tree are delayed to within a window of its
# latest leaf, and every branch is delayed at its root until its sinks'
# mean late arrival at the slow corner is within one delay buffer of the
# latest branch's. A partition's sinks are its clock pin plus the mean
# clock latency inside the partition, which the partition's views give.

# Locations in um
set ::rsi_spine_y 124.74
set ::rsi_west_root_x 160.0
set ::rsi_div2_gate_x 176.5
set ::rsi_branch_counts {core {2 4} div2 {4 4}}
set ::rsi_ring_spine_min_y 60.0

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

# Loads of a net as {pin_name iterm x y}
proc rsi_loads {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 952 "No net $net_name in the clock tree"
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend loads [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $iterm \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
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
  $new_net setSigType CLOCK
  return ${name}_net
}

# Areas where no clock buffer may stand, in um: every macro and partition
# with a margin, and the channel between the queue banks and the west
# partitions, which the bank buses and the partition buses fill
proc rsi_keepouts {} {
  set margin 2.5
  set boxes {}
  set bank_east 0.0
  set partition_west 1e9
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [ord::dbu_to_microns [$box xMin]]
    set y0 [ord::dbu_to_microns [$box yMin]]
    set x1 [ord::dbu_to_microns [$box xMax]]
    set y1 [ord::dbu_to_microns [$box yMax]]
    lappend boxes [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
      [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    if {[[$inst getMaster] getName] eq "rsi_line_group"} {
      set partition_west [expr {min($partition_west, $x0)}]
    } else {
      set bank_east [expr {max($bank_east, $x1)}]
    }
  }
  lappend boxes [list $bank_east [expr {$::rsi_spine_y + 6.0}] $partition_west 1e9]
  lappend boxes [list $bank_east -1e9 $partition_west [expr {$::rsi_spine_y - 6.0}]]
  return $boxes
}

# Nearest point to x y outside every keep-out and inside the core
proc rsi_snap {x y} {
  set core [[ord::get_db_block] getCoreArea]
  set cx0 [expr {[ord::dbu_to_microns [$core xMin]] + 1.0}]
  set cy0 [expr {[ord::dbu_to_microns [$core yMin]] + 1.0}]
  set cx1 [expr {[ord::dbu_to_microns [$core xMax]] - 1.0}]
  set cy1 [expr {[ord::dbu_to_microns [$core yMax]] - 1.0}]
  set boxes [rsi_keepouts]
  set candidates [list [list $x $y]]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    foreach candidate [list [list $x0 $y] [list $x1 $y] [list $x $y0] [list $x $y1]] {
      lappend candidates $candidate
    }
  }
  set best ""
  set best_distance 0
  foreach candidate $candidates {
    lassign $candidate px py
    if {$px < $cx0 || $px > $cx1 || $py < $cy0 || $py > $cy1} continue
    set inside 0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$px > $x0 && $px < $x1 && $py > $y0 && $py < $y1} {
        set inside 1
        break
      }
    }
    if {$inside} continue
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 965 "No place for a clock buffer near $x $y"
  }
  return $best
}

# Half-perimeter of the box around a group of loads
proc rsi_span {group} {
  set xs [lmap load $group {lindex $load 2}]
  set ys [lmap load $group {lindex $load 3}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Split loads {name iterm x y} into two halves of equal size, across x or
# across y, whichever leaves the smaller boxes. Registers in the bands
# north and south of a partition are kept apart from those beside it.
proc rsi_halve {group} {
  set half [expr {[llength $group] / 2}]
  set best ""
  foreach index {2 3} {
    set sorted [lsort -real -index $index $group]
    set low [lrange $sorted 0 [expr {$half - 1}]]
    set high [lrange $sorted $half end]
    set cost [expr {[rsi_span $low] + [rsi_span $high]}]
    if {$best eq "" || $cost < $best_cost} {
      set best [list $low $high]
      set best_cost $cost
    }
  }
  return $best
}

# Split loads into count groups, count a power of two
proc rsi_bisect {loads count} {
  set groups [list $loads]
  while {[llength $groups] < $count} {
    set next {}
    foreach group $groups {
      lappend next {*}[rsi_halve $group]
    }
    set groups $next
  }
  return $groups
}

proc rsi_mean {group} {
  set xs [lmap load $group {lindex $load 2}]
  set ys [lmap load $group {lindex $load 3}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Cluster loads around count centres by Lloyd's iteration, starting from
# the centres of an equal split. The equal split alone paired registers in
# a bank channel with registers beside a partition.
proc rsi_cluster {loads count} {
  set centres [lmap group [rsi_bisect $loads $count] {rsi_mean $group}]
  for {set iteration 0} {$iteration < 20} {incr iteration} {
    set members [dict create]
    foreach load $loads {
      lassign $load name iterm x y
      set best 0
      set best_distance 1e9
      set index 0
      foreach centre $centres {
        lassign $centre cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      dict lappend members $best $load
    }
    set groups [lmap index [lsort -integer [dict keys $members]] {dict get $members $index}]
    set moved [lmap group $groups {rsi_mean $group}]
    if {$moved eq $centres} break
    set centres $moved
  }

  # Halve the largest cluster for each one that emptied
  while {[llength $groups] < $count} {
    set sizes [lmap group $groups {llength $group}]
    set largest [lsearch -exact $sizes [tcl::mathfunc::max {*}$sizes]]
    set groups [lreplace $groups $largest $largest {*}[rsi_halve [lindex $groups $largest]]]
  }
  return $groups
}

proc rsi_centre {group} {
  return [rsi_snap {*}[rsi_mean $group]]
}

# Two-level distribution of a net's loads: the loads are clustered around
# first x second branch buffers, and the branch buffers around first group
# buffers. The branch nets are named prefix_INDEX_net.
proc rsi_distribute {net loads first second prefix} {
  set branches [rsi_cluster $loads [expr {$first * $second}]]
  set centres {}
  set index 0
  foreach branch $branches {
    lappend centres [list $index {} {*}[rsi_mean $branch]]
    incr index
  }
  set index 0
  set group_index 0
  foreach group [rsi_cluster $centres $first] {
    set members [concat {*}[lmap centre $group {lindex $branches [lindex $centre 0]}]]
    lassign [rsi_centre $members] gx gy
    set group_net [rsi_buffer $net [lmap load $members {lindex $load 0}] $gx $gy \
      ${prefix}_group_$group_index BUFx16f_ASAP7_75t_L]
    foreach centre $group {
      set part [lindex $branches [lindex $centre 0]]
      lassign [rsi_centre $part] bx by
      rsi_buffer $group_net [lmap load $part {lindex $load 0}] $bx $by ${prefix}_$index
      utl::info FLW 966 [format "Branch %s_%d: %d sinks, group buffer at (%.1f, %.1f), branch buffer at (%.1f, %.1f)" \
        $prefix $index [llength $part] $gx $gy $bx $by]
      incr index
    }
    incr group_index
  }
  if {$index != $first * $second} {
    utl::error FLW 969 "$prefix: $index branches where CTS_ARGS names [expr {$first * $second}]"
  }
}

proc rsi_move {inst x y} {
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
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

# Mux output -> trunk -> spine -> partition branches, for one clock
# Returns the spine net and the trunk net.
proc rsi_build_spine {clock mux x_spine} {
  set root_net [rsi_net_of $mux/Y]
  set mux_inst [rsi_inst $mux]
  lassign [[$mux_inst findITerm Y] getAvgXY] found mx my
  set mx [ord::dbu_to_microns $mx]
  set my [ord::dbu_to_microns $my]

  set all [lmap entry [rsi_loads $root_net] {lindex $entry 0}]
  set trunk [rsi_buffer $root_net $all $mx [expr {$my + 3.0}] rsi_${clock}_trunk BUFx16f_ASAP7_75t_L]
  set spine [rsi_buffer $trunk $all $x_spine $::rsi_spine_y rsi_${clock}_spine BUFx16f_ASAP7_75t_L]

  lassign [rsi_partition_pins $clock] west east
  set west_x [lindex $west 0 1]
  set east_x [lindex $east 0 1]
  rsi_buffer $spine [lmap e $west {lindex $e 0}] $west_x $::rsi_spine_y rsi_${clock}_part_w
  rsi_buffer $spine [lmap e $east {lindex $e 0}] $east_x $::rsi_spine_y rsi_${clock}_part_e
  rsi_buffer $spine [list rsi_${clock}_part_e/A] [expr {($x_spine + $east_x) / 2.0}] \
    $::rsi_spine_y rsi_${clock}_part_e_repeater
  return [list $spine $trunk]
}

proc rsi_build_trunks {} {
  set counts [dict create {*}$::rsi_branch_counts]

  # clk_core: spine, then the west root for the top's own sinks
  lassign [rsi_build_spine clk_core u_clocks.g_top.u_core_mux.u_mux 250.0] spine trunk
  set own {}
  set gates {}
  foreach load [rsi_loads $spine] {
    set iterm [lindex $load 1]
    set master [[$iterm getInst] getMaster]
    if {[string match rsi_clk_core_part_* [[$iterm getInst] getName]]} continue
    if {[string match ICG* [$master getName]]} {
      lappend gates [$iterm getInst]
    } else {
      lappend own $load
    }
  }
  # The clk_div2 gate stays on the spine net, since its tree is the
  # deepest and sets the latency that every other branch is delayed to
  set west_gates [lmap gate $gates {expr {[string match *div2* [$gate getName]] ? [continue] : $gate}}]
  set west [rsi_buffer $spine [concat [lmap load $own {lindex $load 0}] \
    [lmap gate $west_gates {string cat [$gate getName] /CLK}]] $::rsi_west_root_x $::rsi_spine_y \
    rsi_clk_core_west BUFx16f_ASAP7_75t_L]
  rsi_distribute $west $own {*}[dict get $counts core] rsi_core_branch

  # Division gates, each behind a feed buffer of its own so that the nets
  # that feed them stay nets between buffers, which global routing keeps on
  # the clock layers
  foreach gate $gates {
    set gate_name [$gate getName]
    set out_net [[[$gate findITerm GCLK] getNet] getName]
    set sinks [rsi_loads $out_net]
    set xs [lmap load $sinks {lindex $load 2}]
    set ys [lmap load $sinks {lindex $load 3}]
    set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    if {[string match *div2* $gate_name]} {
      set name div2
      # The clk_div2 registers' centre lies in the channel beside the west
      # partitions, so the gate stands where that channel meets the spine.
      lassign [list $::rsi_div2_gate_x [expr {$::rsi_spine_y - 1.0}]] gx gy
      set feed_net $spine
    } else {
      set name div4
      lassign [rsi_snap $cx $cy] gx gy
      set feed_net $west
    }
    rsi_move $gate $gx $gy
    rsi_buffer $feed_net [list $gate_name/CLK] [expr {$gx + 2.0}] $gy rsi_${name}_feed
    utl::info FLW 954 [format "%s gate at (%.1f, %.1f), %d sinks around (%.1f, %.1f)" \
      $name $gx $gy [llength $sinks] $cx $cy]
    if {$name eq "div2"} {
      set root [rsi_buffer $out_net [lmap load $sinks {lindex $load 0}] $gx [expr {$gy + 2.0}] \
        rsi_div2_root BUFx16f_ASAP7_75t_L]
      rsi_distribute $root $sinks {*}[dict get $counts div2] rsi_div2_branch
    }
  }

  # clk_ring: the south band from the trunk, the rest from the spine
  lassign [rsi_build_spine clk_ring u_clocks.g_top.u_ring_mux.u_mux 246.0] spine trunk
  set south {}
  set north {}
  foreach load [rsi_loads $spine] {
    if {[string match rsi_clk_ring_part_* [[[lindex $load 1] getInst] getName]]} continue
    if {[lindex $load 3] < $::rsi_ring_spine_min_y} {
      lappend south $load
    } else {
      lappend north $load
    }
  }
  # With every ring register in the south band, as after the window read
  # was restructured, the band is split into two branches, both on the trunk
  set on_trunk {0}
  if {[llength $north] == 0} {
    lassign [rsi_cluster $south 2] south north
    set on_trunk {0 1}
  }
  foreach {group index} [list $south 0 $north 1] {
    if {[llength $group] == 0} {
      utl::error FLW 967 "No clk_ring registers for ring branch $index"
    }
    set xs [lmap load $group {lindex $load 2}]
    set ys [lmap load $group {lindex $load 3}]
    lassign [rsi_snap [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]] bx by
    rsi_buffer $spine [lmap load $group {lindex $load 0}] $bx $by rsi_ring_branch_$index
    # A south group hangs on the trunk instead, ahead of the spine
    if {$index in $on_trunk} {
      set input [[rsi_inst rsi_ring_branch_$index] findITerm A]
      $input disconnect
      $input connect [[ord::get_db_block] findNet $trunk]
    }
    utl::info FLW 966 [format "Branch rsi_ring_branch_%d: %d sinks, buffer at (%.1f, %.1f)" \
      $index [llength $group] $bx $by]
  }
  rsi_route_trunks
}

# Give the nets between the trunk buffers twice the width and spacing
# Global routing keeps every net between clock buffers on M6 and M7
# (flow/rsi_top/route.tcl), and the wider wire halves their resistance.
proc rsi_route_trunks {} {
  set tech [ord::get_db_tech]
  set widths {}
  set spacings {}
  foreach name {M4 M5 M6 M7} {
    set layer [$tech findLayer $name]
    lappend widths $name [expr {2.0 * [ord::dbu_to_microns [$layer getWidth]]}]
    lappend spacings $name [expr {2.0 * [ord::dbu_to_microns [$layer getSpacing]]}]
  }
  create_ndr -name rsi_clock_trunk -width $widths -spacing $spacings
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[regexp {^rsi_(clk_core|clk_ring)_(trunk|spine|west|part_e_repeater)_net$} $name]
        || [regexp {^rsi_(div2_root|div2_branch_group_\d+|core_branch_group_\d+)_net$} $name]} {
      assign_ndr -ndr rsi_clock_trunk -net $name
      incr count
    }
  }
  utl::info FLW 968 "Non-default rule rsi_clock_trunk on $count trunk nets."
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
  }
  foreach {prefix fanouts} [concat $::rsi_branch_counts {ring {1 2}}] {
    for {set i 0} {$i < [tcl::mathop::* {*}$fanouts]} {incr i} {
      set root rsi_${prefix}_branch_$i
      lappend branches [list $root $root A [rsi_sinks_below ${root}_net] 0.0]
    }
  }
  set gate u_clocks.u_div4_gate.u_icg
  set out [[rsi_inst $gate] findITerm GCLK]
  lappend branches [list $gate $gate GCLK [rsi_sinks_below [[$out getNet] getName]] 0.0]
  return $branches
}

# Local tree nets that the tree builder builds, as CTS_ARGS names them
proc rsi_local_nets {} {
  set nets {}
  foreach {prefix fanouts} [concat $::rsi_branch_counts {ring {1 2}}] {
    for {set i 0} {$i < [tcl::mathop::* {*}$fanouts]} {incr i} {
      lappend nets rsi_${prefix}_branch_${i}_net
    }
  }
  lappend nets clk_div4
  return $nets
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
    rsi_clk_core_part_w/Y rsi_clk_core_part_e/Y rsi_clk_core_west/Y
    u_clocks.u_div2_gate.u_icg/CLK u_clocks.u_div2_gate.u_icg/GCLK rsi_div2_root/Y
    u_clocks.u_div4_gate.u_icg/CLK u_clocks.u_div4_gate.u_icg/GCLK
    u_clocks.g_top.u_ring_mux.u_mux/Y rsi_clk_ring_trunk/Y rsi_clk_ring_spine/Y} {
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

# Move registers that the tree builder hung on a net of inner tree buffers
# down to the nearest leaf buffer on that net
# Such a register is clocked one buffer stage ahead of its neighbours (the
# earliest clk_div2 registers of route 07, 18 ps before the next). Dummy
# loads stay where they are.
proc rsi_lower_inner_sinks {root_nets} {
  set moved 0
  foreach root $root_nets {
    set pending [list [[ord::get_db_block] findNet $root]]
    while {[llength $pending] > 0} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      set buffers {}
      set registers {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[string match BUF* [$master getName]]} {
          set out [$inst findITerm Y]
          if {[$out getNet] ne "NULL"} {
            lappend buffers $inst
            lappend pending [$out getNet]
          }
        } elseif {[$master isSequential]} {
          lappend registers $iterm
        }
      }
      if {[llength $buffers] == 0} continue
      foreach iterm $registers {
        lassign [$iterm getAvgXY] found x y
        set best ""
        foreach buffer $buffers {
          lassign [[$buffer findITerm Y] getAvgXY] found bx by
          set distance [expr {abs($bx - $x) + abs($by - $y)}]
          if {$best eq "" || $distance < $best_distance} {
            set best $buffer
            set best_distance $distance
          }
        }
        set target [[$best findITerm Y] getNet]
        $iterm disconnect
        $iterm connect $target
        utl::info FLW 970 [format "%s/%s moved from %s to %s, %.1f um from its driver" \
          [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName] [$target getName] \
          [ord::dbu_to_microns $best_distance]]
        incr moved
      }
    }
  }
  utl::info FLW 971 "Moved $moved registers from inner tree nets to leaf nets."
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
