# Floorplan and scan target check
# Run as: BLOCK=rsi_line_group ODB=placed.odb openroad -exit -no_init scripts/check_floorplan.tcl
# LEGAL=0 marks a database from before legalization.

set block_name $::env(BLOCK)
set root [file normalize [file join [file dirname [info script]] ..]]
read_db $::env(ODB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set legal [expr {![info exists ::env(LEGAL)] || $::env(LEGAL)}]
set failures 0

proc result {ok item detail} {
  global failures
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

proc um {value} {
  global units
  return [expr {$value / $units}]
}

# Read one setting of the block's flow configuration
proc setting {name} {
  global root block_name
  set config [open $root/flow/$block_name/config.mk]
  set text [read $config]
  close $config
  if {![regexp -line "^export $name\\s*\\??=\\s*(.*)$" $text -> value]} {
    error "flow/$block_name/config.mk has no $name"
  }
  return [string trim $value]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_SPACER"} {
    # Filler and decap cells come after placement and are not counted
    continue
  } elseif {[$master isCore] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Utilization of cells, taps and macros over the core
puts "Checking $block_name in $::env(ODB)"
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set detail [format "%.1f%% (cells and taps %.0f um2, macros %.0f um2, core %.0f um2)" \
  $utilization $cell_area $macro_area $core_area]
if {$block_name eq "rsi_line_group"} {
  set tolerance 2.0
  result [expr {abs($utilization - 53.0) <= $tolerance}] utilization "$detail, target 53 +/- $tolerance"
  set ratio [expr {double([$core dx]) / [$core dy]}]
  result [expr {abs($ratio - 1.5) <= 0.05}] aspect [format "core %.3f:1, target 1.5:1" $ratio]
} else {
  puts "NOTE utilization: $detail, no target at the top"
  set ratio [expr {double([$die dx]) / [$die dy]}]
  result [expr {abs($ratio - 2.0) <= 0.05}] aspect [format "die %.3f:1, target 2:1" $ratio]
}

# Macro halos: no row and no cell within the halo of a macro
set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]
foreach inst $macros {
  set box [$inst getBBox]
  set xlo [expr {[$box xMin] - round($halo_x * $units) + 1}]
  set ylo [expr {[$box yMin] - round($halo_y * $units) + 1}]
  set xhi [expr {[$box xMax] + round($halo_x * $units) - 1}]
  set yhi [expr {[$box yMax] + round($halo_y * $units) - 1}]
  set intruders {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $xhi && $xlo < [$row_box xMax] && [$row_box yMin] < $yhi && $ylo < [$row_box yMax]} {
      lappend intruders [$row getName]
    }
  }
  set cells {}
  foreach other [$block getInsts] {
    if {$other eq $inst || ![[$other getMaster] isCore]} continue
    set other_box [$other getBBox]
    if {[$other_box xMin] < $xhi && $xlo < [$other_box xMax] && [$other_box yMin] < $yhi && $ylo < [$other_box yMax]} {
      lappend cells [$other getName]
    }
  }
  # Global placement spreads cells over the halos, and legalization moves
  # them out onto the rows, so cells are judged only once placement is legal.
  if {$legal} {
    set intruders [concat $intruders $cells]
  } elseif {[llength $cells]} {
    puts "NOTE halo [$inst getName]: [llength $cells] cells inside before legalization, not judged"
  }
  result [expr {[llength $intruders] == 0}] "halo [$inst getName]" \
    "[llength $intruders] rows or cells inside ${halo_x} x ${halo_y} um [lrange $intruders 0 2]"
}

# Routing layers of the flow and of the block's own pins
set top_layer [setting MAX_ROUTING_LAYER]
set limits [open $root/signoff/$block_name.limits.toml]
regexp {top_layer\s*=\s*"(\w+)"} [read $limits] -> locked_layer
close $limits
result [expr {$top_layer eq $locked_layer}] "routing layers" "flow up to $top_layer, locked $locked_layer"
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
result [expr {[llength $high_pins] == 0}] "pin layers" "[llength $high_pins] pins above $top_layer"

# Sides of the pins
proc pin_side {name} {
  global block
  set bterm [$block findBTerm $name]
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq "" || [$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    return [list none 0 0]
  }
  set box [$bpin getBBox]
  set die [$block getDieArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box yMin] == [$die yMin]} { return [list south $x $y] }
  if {[$box yMax] == [$die yMax]} { return [list north $x $y] }
  if {[$box xMin] == [$die xMin]} { return [list west $x $y] }
  if {[$box xMax] == [$die xMax]} { return [list east $x $y] }
  return [list inside $x $y]
}

# Check that every port matching a pattern lies on one side, within a span
proc pins_within {label pattern side from to} {
  global block
  set dx [[$block getDieArea] dx]
  set dy [[$block getDieArea] dy]
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name]} continue
    incr count
    lassign [pin_side $name] where x y
    set along [expr {$side in {south north} ? double($x) / $dx : double($y) / $dy}]
    if {$where ne $side || $along < $from || $along > $to} {
      lappend wrong "$name ($where [format %.2f $along])"
    }
  }
  set detail "$count on $side from [format %.2f $from] to [format %.2f $to] of the edge"
  if {[llength $wrong]} {
    append detail ", misplaced [llength $wrong]: [lrange $wrong 0 2]"
  }
  result [expr {$count > 0 && [llength $wrong] == 0}] "pins $label" $detail
}

# Check the orientation of each macro whose name matches a pattern
proc macros_oriented {label pattern orient} {
  global macros
  set wrong {}
  set count 0
  foreach inst $macros {
    if {![string match $pattern [$inst getName]]} continue
    incr count
    if {[$inst getOrient] ne $orient} {
      lappend wrong "[$inst getName] [$inst getOrient]"
    }
  }
  set detail "$count macros $orient"
  if {[llength $wrong]} {
    append detail ", wrong [llength $wrong]: [lrange $wrong 0 2]"
  }
  result [expr {$count > 0 && [llength $wrong] == 0}] "orientation $label" $detail
}

if {$block_name eq "rsi_line_group"} {
  pins_within queue_bus qb_* south 0.0 0.5
  pins_within credit cr_valid south 0.0 0.5
  pins_within mapper map_* south 0.5 1.0
  pins_within clock clk_core south 0.49 0.51
  foreach pattern {clk_ring align_in rst_* test_mode scan_en scan_* ring_*} {
    pins_within middle_$pattern $pattern south 0.25 0.75
  }
  macros_oriented srams * R0

  # SRAMs along the north edge, each with its channel on the west
  set previous_edge [$core xMin]
  foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros] {
    set box [$inst getBBox]
    set channel [um [expr {[$box xMin] - $previous_edge}]]
    set gap_north [um [expr {[$core yMax] - [$box yMax]}]]
    result [expr {$channel >= 13.9 && $gap_north < 0.6}] "sram [$inst getName]" \
      [format "channel %.2f um on the pin side, %.2f um below the core's north edge" $channel $gap_north]
    set previous_edge [$box xMax]
  }
} else {
  set middle_y 0.5
  pins_within framer fr_* west 0.0 0.5
  pins_within rrc rrc_* west 0.5 1.0
  pins_within mapper map* east 0.25 0.75
  pins_within clock clk_core south 0.49 0.51
  foreach pattern {clk_ring scan_clk align rst_* test_mode scan_en scan_* ring_*} {
    pins_within south_$pattern $pattern south 0.0 1.0
  }
  macros_oriented upper_partitions u_group0 R0
  macros_oriented upper_partitions u_group1 R0
  macros_oriented lower_partitions u_group2 MX
  macros_oriented lower_partitions u_group3 MX
  foreach bank {0 2 4 6} {
    macros_oriented bank_pairs u_bank$bank.* MY
    macros_oriented bank_pairs u_bank[expr {$bank + 1}].* R0
  }

  # Partitions 12 um apart, and no farther
  set boxes {}
  foreach name {u_group0 u_group1 u_group2 u_group3} {
    dict set boxes $name [[$block findInst $name] getBBox]
  }
  foreach {first second axis} {u_group0 u_group1 x u_group3 u_group2 x u_group3 u_group0 y u_group2 u_group1 y} {
    set a [dict get $boxes $first]
    set b [dict get $boxes $second]
    set gap [expr {$axis eq "x" ? [um [expr {[$b xMin] - [$a xMax]}]] : [um [expr {[$b yMin] - [$a yMax]}]]}]
    result [expr {$gap >= 11.5 && $gap <= 12.0}] "gap $first $second" [format "%.2f um, target 12 at most" $gap]
  }
}

# Scan chains: trace each chain from its scan_in port through SI and QN
set scan_flops 0
set other_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|ASYNC|DHL|DLL)} $master]} {
    lappend other_flops [$inst getName]
  }
}
# Find the QN net of the scan flop whose SI a net reaches, through repair
# buffers and inverter pairs, searching breadth first
proc next_on_chain {start} {
  set frontier [list $start]
  for {set depth 0} {$depth < 24 && [llength $frontier]} {incr depth} {
    set next_frontier {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
          return [[$inst findITerm QN] getNet]
        }
        if {[regexp {^(BUF|INV|HB)} $master] && $pin eq "A"} {
          lappend next_frontier [[$inst findITerm Y] getNet]
        }
      }
    }
    set frontier $next_frontier
  }
  return "NULL"
}

set chains 0
set on_chains 0
set stitched 1
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  set net [$bterm getNet]
  set length 0
  while {$net ne "NULL" && $length <= $scan_flops} {
    set net [next_on_chain $net]
    if {$net ne "NULL"} {
      incr length
    }
  }
  if {$length > 0} {
    incr chains
    incr on_chains $length
  }
}
if {$chains == 0} {
  result 0 "scan chains" "chains are not stitched yet ($scan_flops scan flops)"
} else {
  set expected 4
  result [expr {$chains == $expected && $on_chains == $scan_flops}] "scan chains" \
    "$chains chains of $expected hold $on_chains of $scan_flops scan flops"
}
result [expr {[llength $other_flops] == 0 || $block_name eq "rsi_top"}] "non-scan flops" \
  "[llength $other_flops] flops off the chains [lrange $other_flops 0 2]"

if {$failures} {
  puts "Floorplan check: $failures failed"
  exit 1
}
puts "Floorplan check: all passed"
