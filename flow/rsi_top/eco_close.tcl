# rsi_top closing ECO step, run by flow/rsi_top/eco_close.sh
# The extract_in, find and repair steps read the final ECO stage's result
# (5_5_eco.odb), the repair step writes 5_6_eco.odb, and the extract and
# report steps read that. Every timing session reads the extracted
# parasitics first and then the sign-off constraints of its mode, as
# sign-off does.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(RSI_ROOT)/flow/lib/clock_gate_arcs.tcl
set step $::env(RSI_ECO_STEP)
set shift [expr {$step in {repair report_shift}}]
set results $::env(RESULTS_DIR)
set sinks_file $results/5_6_eco_clock_sinks.txt
set long_file $results/5_6_eco_long_nets.txt
set ring_file $results/5_6_eco_ring_in.txt

# Register clock pins with more slew than this at the slow corner get a
# leaf buffer of their own. Sign-off holds clock pins to 60 ps at the
# typical corner; the slow corner's slew is the larger, so the margin lies
# there.
set clock_slew_limit 60.0
# Far sinks of one leaf net within this span (um, half-perimeter) share
# one new buffer
set group_span 40.0
# Signal pins over this slew at the slow corner get a repeater on their
# net: the final ECO stage's margin of 15% under the 320 ps limit
set signal_slew_margin 272.0
# Each side's synchronizers between clk_core and clk_ring inside the
# partitions are brought to at least this hold in flat shift timing at FF
set ring_hold_margin 3.0

# Shift mode holds test_mode, and so each division gate's SE, at 1, where
# this OpenSTA passes no rising edge through the ICG; shift sessions read
# the fast corner's SEQ libraries with the ICG's arcs opened, as the final
# ECO stage and flat timing do.
if {$shift} {
  set libraries {}
  set gates 0
  foreach file $::env(FAST_LIB_FILES) {
    if {[string match *_SEQ_* [file tail $file]]} {
      lassign [open_clock_gate_arcs $file $results/5_6_eco_liberty] file count
      incr gates $count
    }
    lappend libraries $file
  }
  if {$gates == 0} {
    utl::error FLW 920 "No ICG cell was found in the fast corner's SEQ libraries."
  }
  set ::env(FAST_LIB_FILES) $libraries
}

set database [expr {$step in {find extract_in repair} ? "5_5_eco.odb" : "5_6_eco.odb"}]
load_design $database 5_6_unconstrained.sdc
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

if {$step in {extract_in extract}} {
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set stem [expr {$step eq "extract_in" ? "5_6_eco_in" : "5_6_eco"}]
  write_spef $results/$stem.spef
  # The netlist of the flat sessions, written as the final report writes it
  write_verilog $results/$stem.v -remove_cells [find_physical_only_masters]
  exit
}

if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 921 "A closing ECO step needs one corner, not $::env(CORNERS)"
}
set corner $::env(CORNERS)
set label [expr {$shift ? "shift" : $corner}]
read_spef $results/[expr {$step in {find repair} ? "5_6_eco_in.spef" : "5_6_eco.spef"}]
set ::clock_tree_built 1
read_sdc $::env(RSI_ROOT)/constraints/rsi_top.[expr {$shift ? "shift" : "func"}].sdc
sta::worst_slack_cmd max

# Slew at a pin, the larger of rise and fall at the late corner, in ps
proc rsi_pin_slew {pin} {
  set worst 0.0
  foreach edge {rise fall} {
    # The property is in the user's time unit, ps
    set worst [expr {max($worst, [get_property $pin slew_max_$edge])}]
  }
  return $worst
}

# Clock pins of the top's own registers
proc rsi_register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    lappend pins $pin
  }
  return $pins
}

# Database name of a timer pin, escapes included
proc rsi_db_pin_name {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Clock arrival at a pin, late (max) or early (min), in ps
proc rsi_arrival {name minmax} {
  sta::worst_slack_cmd $minmax
  set pin [get_pins $name]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $minmax]
  if {$path eq "NULL"} {
    utl::error FLW 936 "$name has no $minmax clock arrival."
  }
  return [sta::time_sta_ui [$path arrival]]
}

# Where a repeater goes on a net from driver (dx, dy) to its farthest load
# (lx, ly), in um: halfway along the path that the router takes. A net
# whose two ends lie beside one partition, west and east of it, runs
# around it through the channel between the partition rows (route 10:
# net11126 from (179.8, 157.9) to (335.0, 155.0) took 27 um down, 150 um
# along the channel on M2 and 25 um up), so the repeater goes halfway
# along that path. A net whose ends lie above and below a partition runs
# through the channel beside it, and its repeater goes halfway up there,
# as in the final ECO stage. Any other net gets it halfway between its
# ends.
proc rsi_repeater_point {dx dy lx ly} {
  set spine_y 124.74
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "rsi_line_group"} continue
    set box [$inst getBBox]
    set x0 [ord::dbu_to_microns [$box xMin]]
    set y0 [ord::dbu_to_microns [$box yMin]]
    set x1 [ord::dbu_to_microns [$box xMax]]
    set y1 [ord::dbu_to_microns [$box yMax]]
    set beside [expr {$dy > $y0 && $dy < $y1 && $ly > $y0 && $ly < $y1}]
    set across [expr {min($dx, $lx) < $x0 && max($dx, $lx) > $x1}]
    if {$beside && $across} {
      # Down (or up) to the channel, along it, and back
      set legs [list [list $dx $dy $dx $spine_y] [list $dx $spine_y $lx $spine_y] [list $lx $spine_y $lx $ly]]
      set total [expr {abs($dy - $spine_y) + abs($lx - $dx) + abs($ly - $spine_y)}]
      set left [expr {$total / 2.0}]
      foreach leg $legs {
        lassign $leg ax ay bx by
        set length [expr {abs($bx - $ax) + abs($by - $ay)}]
        if {$left <= $length} {
          set t [expr {$length > 0 ? $left / $length : 0.0}]
          return [list [expr {$ax + $t * ($bx - $ax)}] [expr {$ay + $t * ($by - $ay)}]]
        }
        set left [expr {$left - $length}]
      }
    }
    set over [expr {min($dy, $ly) < $y0 && max($dy, $ly) > $y1}]
    set mx [expr {($dx + $lx) / 2.0}]
    set my [expr {($dy + $ly) / 2.0}]
    if {$over && $mx > $x0 && $mx < $x1} {
      set west [expr {$x0 - 1.0}]
      set east [expr {$x1 + 1.0}]
      return [list [expr {abs($mx - $west) <= abs($mx - $east) ? $west : $east}] $my]
    }
  }
  return [list [expr {($dx + $lx) / 2.0}] [expr {($dy + $ly) / 2.0}]]
}

# The find step, at SS: register clock pins over the clock slew limit,
# with the leaf net that reaches them and the net that feeds its driver,
# and signal nets with a pin over the slew margin, with their repeater's
# place. Names are the database's, escapes included.
if {$step eq "find"} {
  if {$corner ne "slow"} {
    utl::error FLW 922 "The find step reads the slow corner."
  }
  set stream [open $sinks_file w]
  set count 0
  set worst 0.0
  foreach pin [rsi_register_clock_pins] {
    set slew [rsi_pin_slew $pin]
    set worst [expr {max($worst, $slew)}]
    if {$slew <= $clock_slew_limit} continue
    set iterm [sta::sta_to_db_pin $pin]
    set leaf [$iterm getNet]
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
      utl::error FLW 923 "[get_full_name $pin]: its clock net [$leaf getName] has no buffer driving it."
    }
    set parent [[[$driver getInst] findITerm A] getNet]
    lassign [$iterm getAvgXY] - x y
    puts $stream [format "%s %s %s %.3f %.3f %.1f" [rsi_db_pin_name $pin] [$leaf getName] \
      [$parent getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $slew]
    utl::info FLW 924 [format "%s: %.1f ps of clock slew at SS, leaf %s from %s" \
      [get_full_name $pin] $slew [$leaf getName] [[$driver getInst] getName]]
    incr count
  }
  close $stream
  utl::info FLW 925 [format "%d register clock pins over %.0f ps at SS, worst %.1f ps." \
    $count $clock_slew_limit $worst]

  # Signal nets: every pin of a standard cell or partition over the margin;
  # the SRAMs' pins are left out, as in the final ECO stage
  set_max_transition $signal_slew_margin [current_design]
  report_check_types -max_slew -violators -no_line_splits > $results/5_6_eco_slew_find.rpt
  set stream [open $results/5_6_eco_slew_find.rpt]
  set text [read $stream]
  close $stream
  set nets [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+/\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name slew]} continue
    # A partition's bus pin would read as a pattern
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL"} {
      set pin [get_pins $pin_name]
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ne "rsi_line_group"} continue
    set net [sta::sta_to_db_net [$pin net]]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    dict set nets [$net getName] $net
    utl::info FLW 937 [format "%s: %.1f ps of slew at SS on %s" $pin_name $slew [$net getName]]
  }
  set stream [open $long_file w]
  dict for {name net} $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      utl::error FLW 938 "$name has no driving cell."
    }
    lassign [$driver getAvgXY] - dx dy
    set far -1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] - x y
      set distance [expr {abs($x - $dx) + abs($y - $dy)}]
      if {$distance > $far} {
        set far $distance
        set lx $x
        set ly $y
      }
    }
    lassign [rsi_repeater_point [ord::dbu_to_microns $dx] [ord::dbu_to_microns $dy] \
      [ord::dbu_to_microns $lx] [ord::dbu_to_microns $ly]] x y
    puts $stream [format "%s %.3f %.3f" $name $x $y]
    utl::info FLW 939 [format "Repeater for %s at (%.1f, %.1f)" $name $x $y]
  }
  close $stream
  utl::info FLW 940 "[dict size $nets] signal nets over [format %.0f $signal_slew_margin] ps at SS."
  exit
}

if {$step eq "repair"} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  remove_fillers
  source $::env(RSI_ROOT)/flow/rsi_top/route.tcl
  global_route -start_incremental
  set touched [dict create]

  # 1. The partitions' clk_ring pins against their clk_core pins
  # A flat session (flow/rsi_top/eco_close_flat.tcl) read the worst hold
  # of each side's synchronizers: ring to core, which gains what the ring
  # pin is delayed by, and core to ring, which loses it. The side's ring
  # branch is delayed by half their difference, with the branch buffer's
  # size and delay buffer ahead of it (none, or a BUFx2 to BUFx4) whose
  # delay at FF in shift mode, measured here by trying each pair, comes
  # nearest.
  set stream [open $ring_file]
  set ring_lines [split [string trim [read $stream]] "\n"]
  close $stream
  foreach line $ring_lines {
    lassign [split $line " "] side ring_to_core core_to_ring
    set want [expr {($core_to_ring - $ring_to_core) / 2.0}]
    if {min($ring_to_core, $core_to_ring) >= $ring_hold_margin} {
      utl::info FLW 941 [format "Ring branch %s: hold %.1f ps ring to core, %.1f ps core to ring; kept" \
        $side $ring_to_core $core_to_ring]
      continue
    }
    if {$want <= 0} {
      utl::warn FLW 942 [format "Ring branch %s: hold %.1f ps ring to core, %.1f ps core to ring; the ring pin would have to come earlier, which this step does not do" \
        $side $ring_to_core $core_to_ring]
      continue
    }
    set branch rsi_clk_ring_part_$side
    set inst [$block findInst $branch]
    if {$inst eq "NULL"} {
      utl::error FLW 943 "No ring branch buffer $branch."
    }
    set pins [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {
      expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}
    }]
    set probe [lindex $pins 0]
    set base [rsi_arrival $probe min]
    set feed [[[$inst findITerm A] getNet] getFirstOutput]
    lassign [[$inst findITerm A] getAvgXY] - x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set best ""
    set best_error 1e9
    foreach size {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L} {
      replace_cell $branch $size
      foreach pad {none BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L} {
        if {$pad ne "none"} {
          insert_buffer -buffer_cell $pad -net [[[$inst findITerm A] getNet] getName] \
            -load_pins [list $branch/A] -location $location \
            -buffer_name rsi_ring_trim_$side -net_name rsi_ring_trim_${side}_net
        }
        set delta [expr {[rsi_arrival $probe min] - $base}]
        utl::info FLW 944 [format "Ring branch %s as %s behind %s: %+.1f ps" $side $size $pad $delta]
        if {abs($delta - $want) < $best_error} {
          set best [list $size $pad]
          set best_error [expr {abs($delta - $want)}]
        }
        if {$pad ne "none"} {
          set trial [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
          remove_buffers [$trial getName]
          if {[[[$inst findITerm A] getNet] getFirstOutput] ne $feed} {
            utl::error FLW 950 "Ring branch $side: the trial delay buffer did not come out again."
          }
        }
      }
    }
    lassign $best size pad
    replace_cell $branch $size
    if {$pad ne "none"} {
      insert_buffer -buffer_cell $pad -net [[[$inst findITerm A] getNet] getName] \
        -load_pins [list $branch/A] -location $location \
        -buffer_name rsi_ring_trim_$side -net_name rsi_ring_trim_${side}_net
      set trim [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
      foreach iterm [$trim getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set touched [$net getName] $net
        }
      }
    }
    set delta [expr {[rsi_arrival $probe min] - $base}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
    utl::info FLW 945 [format "Ring branch %s: hold %.1f ps ring to core, %.1f ps core to ring; wanted %+.1f ps, %s behind %s gives %+.1f ps" \
      $side $ring_to_core $core_to_ring $want $size $pad $delta]
  }

  # 2. Repeaters on the signal nets of the find step
  set stream [open $long_file]
  set index 0
  foreach line [split [read $stream] "\n"] {
    # split, not list parsing, keeps the escapes of a bus bit's name
    set fields [split [string trim $line] " "]
    if {[llength $fields] != 3} continue
    lassign $fields name x y
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 946 "Net $name of $long_file is not in the database."
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        set pin [get_pins -quiet $pin_name]
        if {[llength $pin] != 1} {
          # A partition's bus pin, which the pattern would read as a range
          set pin [sta::find_pin $pin_name]
          if {$pin eq "NULL"} {
            set pin {}
          }
        }
        if {[llength $pin] != 1} {
          utl::error FLW 947 "No single timer pin for a load of $name."
        }
        lappend loads $pin
      }
    }
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net $name -load_pins $loads \
      -location [list $x $y] -buffer_name rsi_long_c_$index -net_name rsi_long_c_${index}_net
    incr index
  }
  close $stream
  utl::info FLW 948 "$index repeaters inserted."

  # 3. Leaf buffers for the clock sinks of the find step
  # A new buffer at the centre of each group of a leaf's listed sinks, fed
  # from the net that feeds the leaf buffer, so that it stands at the leaf
  # buffer's level of the tree, as the SRAMs' clock buffers of the tree
  # stage do. The leaf buffer keeps its other loads, dummy loads included,
  # so that the rest of the tree's loads and arrivals stay as routed.
  set leaves [dict create]
  set stream [open $sinks_file]
  foreach line [split [read $stream] "\n"] {
    set fields [split [string trim $line] " "]
    if {[llength $fields] != 6} continue
    lassign $fields pin leaf parent x y slew
    dict lappend leaves [list $leaf $parent] [list $pin $x $y]
  }
  close $stream
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set index 0
  dict for {key sinks} $leaves {
    lassign $key leaf_name parent_name
    set groups {}
    foreach sink [lsort -real -index 2 $sinks] {
      lassign $sink pin x y
      set placed 0
      for {set g 0} {$g < [llength $groups]} {incr g} {
        set group [lindex $groups $g]
        set xs [concat [lmap s $group {lindex $s 1}] $x]
        set ys [concat [lmap s $group {lindex $s 2}] $y]
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
          + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$span <= $group_span} {
          lset groups $g [concat $group [list $sink]]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend groups [list $sink]
      }
    }
    set parent [$block findNet $parent_name]
    set leaf [$block findNet $leaf_name]
    if {$parent eq "NULL" || $leaf eq "NULL"} {
      utl::error FLW 927 "Clock net $parent_name or $leaf_name is not in the database."
    }
    dict set touched $parent_name $parent
    dict set touched $leaf_name $leaf
    foreach group $groups {
      set xs [lmap s $group {lindex $s 1}]
      set ys [lmap s $group {lindex $s 2}]
      set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      set name rsi_clock_leaf_$index
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $parent
      [$buffer findITerm Y] connect $net
      foreach sink $group {
        set pin [lindex $sink 0]
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
          utl::error FLW 928 "No instance for $pin."
        }
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        $iterm disconnect
        $iterm connect $net
      }
      $buffer setLocation [ord::microns_to_dbu $cx] [ord::microns_to_dbu $cy]
      $buffer setPlacementStatus PLACED
      dict set touched ${name}_net $net
      utl::info FLW 929 [format "%s at (%.1f, %.1f) from %s: %d sinks taken from %s" \
        $name $cx $cy $parent_name [llength $group] $leaf_name]
      incr index
    }
  }
  utl::info FLW 949 "$index clock leaf buffers inserted."
  global_connect

  # Legalize only the new and resized cells
  set unchanged {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend unchanged $inst
    }
  }
  detailed_placement
  foreach inst $unchanged {
    $inst setPlacementStatus PLACED
  }

  # Take the wires off every net of a new, resized or moved cell, and off
  # every net that gained or lost a pin
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 931 "Closing ECO: [dict size $touched] nets rerouted."
  global_route -end_incremental

  # Route, retrying past DRT-1231 as the other ECO stages do
  for {set attempt 0} {$attempt < 4} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_6_eco_drc.rpt -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {$message ne "DRT-1231" || [llength $pins] == 0} {
      error $message
    }
    foreach {match pin} $pins {
      set slash [string last / $pin]
      set name [string range $pin 0 [expr {$slash - 1}]]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $name]]
      }
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      utl::warn FLW 932 "Closing ECO routing found no access point at $pin; its net's wires are taken off."
    }
  }
  if {$failed} {
    utl::error FLW 933 "Closing ECO routing stopped four times on DRT-1231."
  }
  set violations [detailed_route_num_drvs]
  if {$violations != 0} {
    utl::error FLW 934 "Closing ECO routing ended with $violations violations."
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  orfs_write_db $results/5_6_eco.odb
  exit
}

# Report steps: slack, and at SS the clock slew at the top's register clock
# pins and the signal slew against the 320 ps limit
if {[string match report_* $step]} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "ECO %s setup: %.1f ps" $label $setup]
  puts [format "ECO %s hold: %.1f ps" $label $hold]
  puts [format "ECO %s hold endpoints under 0: %d" $label [sta::endpoint_violation_count min]]
  if {$corner eq "slow"} {
    set over 0
    set worst 0.0
    foreach pin [rsi_register_clock_pins] {
      set slew [rsi_pin_slew $pin]
      set worst [expr {max($worst, $slew)}]
      if {$slew > $clock_slew_limit} {
        incr over
      }
    }
    puts [format "ECO %s clock slew: %d register clock pins over %.0f ps, worst %.1f ps" \
      $label $over $clock_slew_limit $worst]
    set_max_transition 320 [current_design]
    report_check_types -max_slew -violators -no_line_splits > $results/5_6_eco_slew_$step.rpt
    set stream [open $results/5_6_eco_slew_$step.rpt]
    set text [read $stream]
    close $stream
    puts [format "ECO %s slew: %d pins over 320 ps" $label [regexp -all -line {\(VIOLATED\)} $text]]
  }
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
  exit
}

utl::error FLW 935 "Unknown closing ECO step $step"
