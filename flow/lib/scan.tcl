# Scan flop swap and chain stitching

# Swap every DFFHQN flop for the SDFH scan flop of the same drive
# SDFH with SE low has the same QN function as DFFHQN. odb cannot swap
# masters with different pins, so each flop is rebuilt under its own name.
# Until the chains are stitched, SI takes the flop's own QN.
proc rsi_swap_scan_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [rsi_port_net $enable_port]
  set swapped 0
  set kept 0

  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match DFFHQx4* $master_name]} {
      utl::error FLW 910 "[$inst getName] is $master_name, which has no scan twin"
    }
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} $master_name -> drive flavor]} {
      if {[string match DFF* $master_name] || [string match ASYNC* $master_name]} {
        incr kept
      }
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    set name [$inst getName]
    set location [$inst getLocation]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach pin {CLK D QN} {
      [$scan_inst findITerm $pin] connect [dict get $nets $pin]
    }
    [$scan_inst findITerm SE] connect $enable_net
    [$scan_inst findITerm SI] connect [dict get $nets QN]
    incr swapped
  }
  utl::info FLW 911 "Swapped $swapped flops for scan flops, kept $kept other flops."
  return $swapped
}

# Return the net of a port, creating one for a port that drives nothing
proc rsi_port_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 912 "No port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

# Find the flop whose D a synchronizer's first stage drives
# Synthesis names the second stage after the module's output, so the pair
# is found by connection: from the first stage's QN, through inverters and
# buffers, to the D pin of a scan flop of the same synchronizer.
proc rsi_second_stage {first} {
  regexp {^(.*)stage1_q} [$first getName] -> prefix
  set frontier [list [[$first findITerm QN] getNet]]
  for {set depth 0} {$depth < 3 && [llength $frontier]} {incr depth} {
    set next_frontier {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "D" && [string first $prefix [$inst getName]] == 0} {
          return $inst
        }
        if {[regexp {^(BUF|INV|HB)} $master] && $pin eq "A"} {
          lappend next_frontier [[$inst findITerm Y] getNet]
        }
      }
    }
    set frontier $next_frontier
  }
  return ""
}

# Order scan flops by location in a serpentine over horizontal bands
# The two stages of a synchronizer travel as one unit, first stage first.
proc rsi_scan_units {band_height} {
  set block [ord::get_db_block]
  set band [expr {int($band_height * [$block getDbUnitsPerMicron])}]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set flops [$inst getName] $inst
    }
  }

  # Pair the synchronizer stages
  set partners {}
  set seconds {}
  dict for {name inst} $flops {
    if {![string match *stage1_q* $name]} continue
    set second [rsi_second_stage $inst]
    if {$second eq ""} {
      utl::error FLW 914 "No second stage found for synchronizer flop $name"
    }
    dict set partners $name $second
    dict set seconds [$second getName] 1
  }
  utl::info FLW 915 "Paired [dict size $partners] synchronizers for the chains."

  set units {}
  dict for {name inst} $flops {
    if {[dict exists $seconds $name]} continue
    set members [list $inst]
    if {[dict exists $partners $name]} {
      lappend members [dict get $partners $name]
    }
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    set ring [string match *clk_ring* [[[$inst findITerm CLK] getNet] getName]]
    lappend units [list $ring $row $key $members]
  }

  # Put the clk_ring flops after all core flops
  # In shift mode both trees carry scan_clk, and the shorter ring tree
  # clocks its flops earlier, so a ring flop must never shift into a core
  # flop. The one crossing per level then runs from core to ring.
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $units]]]
  return [lmap unit $ordered {lrange $unit 1 end}]
}

# Stitch the scan flops into chains of equal length by location
# Chain k runs from port scan_in[k] to port scan_out[k]. The RTL ties the
# scan outputs low, so that tie, or the port buffer behind it, is replaced.
proc rsi_stitch_chains {chain_count band_height} {
  set block [ord::get_db_block]
  set units [rsi_scan_units $band_height]
  set flop_count 0
  foreach unit $units {
    incr flop_count [llength [lindex $unit 2]]
  }
  set per_chain [expr {double($flop_count) / $chain_count}]

  set chain 0
  set in_chain 0
  set previous [rsi_scan_source "scan_in\[0\]"]
  foreach unit $units {
    if {$in_chain >= ($chain + 1) * $per_chain && $chain < $chain_count - 1} {
      rsi_scan_sink "scan_out\[$chain\]" $previous
      incr chain
      set previous [rsi_scan_source "scan_in\[$chain\]"]
    }
    foreach inst [lindex $unit 2] {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      incr in_chain
    }
  }
  rsi_scan_sink "scan_out\[$chain\]" $previous
  utl::info FLW 913 "Stitched $flop_count scan flops into [expr {$chain + 1}] chains."
}

# Return the net that a scan input port drives, past its input buffer
# The functional constraints hold scan_in at 0, so the flow's port
# buffering skips these ports, and a buffer is added here where none stands.
proc rsi_scan_source {port} {
  set net [rsi_port_net $port]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set load_inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$load_inst getMaster] getName]]} {
      return [[$load_inst findITerm Y] getNet]
    }
  }
  foreach load $loads {
    $load disconnect
  }
  set block [ord::get_db_block]
  set buffered [odb::dbNet_create $block "${port}_buffered"]
  set buffer [rsi_port_buffer $port]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  return $buffered
}

# Add a port buffer at the pin of a scan port
proc rsi_port_buffer {port} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  regsub -all {[\[\]]} $port _ name
  set buffer [odb::dbInst_create $block $master "scan_port_buffer_$name"]
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Drive a scan output port from a chain's last QN net
proc rsi_scan_sink {port last_net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]

  # Find the port buffer, if any, and the tie cell behind it
  set driver_pin ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver_pin $iterm }
  }
  if {$driver_pin ne "" && [string match BUF* [[[$driver_pin getInst] getMaster] getName]]} {
    set buffer_input [[$driver_pin getInst] findITerm A]
    set tie_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $last_net
    rsi_remove_idle_ties $tie_net
    return
  }
  $bterm disconnect
  rsi_remove_idle_ties $net
  set buffer [rsi_port_buffer $port]
  set port_net [odb::dbNet_create $block "${port}_buffered"]
  $bterm connect $port_net
  [$buffer findITerm A] connect $last_net
  [$buffer findITerm Y] connect $port_net
}

# Remove tie cells that drive a net with no load left
proc rsi_remove_idle_ties {net} {
  if {$net eq "NULL"} return
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        lappend ties [$iterm getInst]
      }
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}
