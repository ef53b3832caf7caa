# rsi_top final ECO step, run by flow/rsi_top/eco_final.sh
# Every session reads 5_5_eco.odb and the parasitics that the extract step
# wrote from it, then the sign-off constraints of its mode as they stand,
# in that order, as sign-off does: the port budgets are timed against the
# mean clock arrival that the constraints measure when they are read.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(RSI_ROOT)/flow/lib/clock_gate_arcs.tcl
set step $::env(RSI_ECO_STEP)
set shift [expr {$step in {repair report_shift}}]

# Shift mode holds test_mode, and so each division gate's SE, at 1, where
# this OpenSTA passes no rising edge through the ICG: the registers behind
# the gates lost scan_clk, and the shift session read +10.7 ps of hold where
# sign-off, which times them, read -17.0 ps at the RRC's port registers
# (clocked by clk_div4's gate). Shift sessions therefore read the fast
# corner's SEQ libraries with the ICG's arcs opened, as flat timing does.
if {$shift} {
  set libraries {}
  set gates 0
  foreach file $::env(FAST_LIB_FILES) {
    if {[string match *_SEQ_* [file tail $file]]} {
      lassign [open_clock_gate_arcs $file $::env(RESULTS_DIR)/5_5_eco_liberty] file count
      incr gates $count
    }
    lappend libraries $file
  }
  if {$gates == 0} {
    utl::error FLW 995 "No ICG cell was found in the fast corner's SEQ libraries."
  }
  set ::env(FAST_LIB_FILES) $libraries
}
load_design 5_5_eco.odb 5_5_unconstrained.sdc
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/5_5_eco.spef
set long_nets $::env(RESULTS_DIR)/5_5_eco_long_nets.txt

if {$step eq "extract"} {
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  exit
}

if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 996 "A final ECO step needs one corner, not $::env(CORNERS)"
}
set corner $::env(CORNERS)
set label [expr {$shift ? "shift" : $corner}]
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(RSI_ROOT)/constraints/rsi_top.[expr {$shift ? "shift" : "func"}].sdc

# Pins whose slew is over a limit, from the timer's report
proc rsi_slew_over {limit file} {
  set_max_transition $limit [current_design]
  report_check_types -max_slew -violators -no_line_splits > $file
  set stream [open $file]
  set text [read $stream]
  close $stream
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+/\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> pin slew]} {
      dict set pins $pin $slew
    }
  }
  return $pins
}

if {[string match report_* $step]} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "ECO %s setup: %.1f ps" $label $setup]
  puts [format "ECO %s hold: %.1f ps" $label $hold]
  puts [format "ECO %s hold endpoints under 0: %d" $label [sta::endpoint_violation_count min]]
  if {$corner eq "slow"} {
    # 320 ps is the sign-off slew limit at every corner
    set over [rsi_slew_over 320 $::env(RESULTS_DIR)/5_5_eco_slew_$step.rpt]
    set cells 0
    set blocks 0
    dict for {pin slew} $over {
      if {[[[sta::sta_to_db_inst [[get_pins $pin] instance]] getMaster] isBlock]} {
        incr blocks
      } else {
        incr cells
      }
    }
    puts [format "ECO %s slew: %d cell pins over 320 ps (and %d partition or SRAM pins)" $label $cells $blocks]
  }
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
  exit
}

# Nets that need a repeater, from the slow corner's extracted slews
# A net whose pins lie above and below a partition is routed around it,
# through the nearest channel, so its repeater goes in that channel,
# halfway up, as is a repeater whose halfway point falls on a partition;
# any other net gets it halfway between its driver and its farthest load.
# Each line of the file: net x y (um), the net's name as the database holds
# it, escapes included.
proc rsi_channels {} {
  set core [$::block getCoreArea]
  set macros {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set channels {}
  foreach inst [$::block getInsts] {
    if {![string match rsi_line_group [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    # The gap on each side, up to the nearest macro in the partition's rows
    set left [$core xMin]
    set right [$core xMax]
    foreach other $macros {
      if {[$other yMax] <= [$box yMin] || [$other yMin] >= [$box yMax]} continue
      if {[$other xMax] <= [$box xMin]} {
        set left [expr {max($left, [$other xMax])}]
      }
      if {[$other xMin] >= [$box xMax]} {
        set right [expr {min($right, [$other xMin])}]
      }
    }
    dict set channels [$inst getName] [list $box \
      [expr {($left + [$box xMin]) / 2}] [expr {([$box xMax] + $right) / 2}]]
  }
  return $channels
}

if {$step eq "find_long"} {
  # A 15% margin under the 320 ps limit, for the new wires
  set over [rsi_slew_over 272 $::env(RESULTS_DIR)/5_5_eco_slew_find.rpt]
  set channels [rsi_channels]
  set nets {}
  # Pins of the partitions and SRAMs are left out: sign-off judges the
  # standard cells' pins against the limit
  dict for {pin slew} $over {
    set sta_pin [get_pins $pin]
    set inst [sta::sta_to_db_inst [$sta_pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    set net [sta::sta_to_db_net [$sta_pin net]]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    dict set nets [$net getName] $net
  }
  set stream [open $long_nets w]
  dict for {name net} $nets {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lassign [$driver getAvgXY] - dx dy
    } else {
      utl::warn FLW 994 "$name has no driving cell and gets no repeater."
      continue
    }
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
    if {$far < 0} continue
    set x [expr {($dx + $lx) / 2}]
    set y [expr {($dy + $ly) / 2}]
    dict for {partition channel} $channels {
      lassign $channel box west east
      set low [expr {min($dy, $ly)}]
      set high [expr {max($dy, $ly)}]
      set across [expr {$low < [$box yMin] && $high > [$box yMax]}]
      set inside [expr {$y > [$box yMin] && $y < [$box yMax]}]
      if {($across || $inside) && $x > [$box xMin] && $x < [$box xMax]} {
        set x [expr {abs($x - $west) <= abs($x - $east) ? $west : $east}]
      }
    }
    puts $stream [format "%s %.3f %.3f" $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    utl::info FLW 987 [format "Repeater for %s at %.1f %.1f um" \
      $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  close $stream
  utl::info FLW 988 "[dict size $over] pins over 272 ps at $corner, on [dict size $nets] nets."
  exit
}

# The repair step: repeaters, then shift-mode hold at the fast corner
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental

set stream [open $long_nets]
set index 0
foreach line [split [read $stream] "\n"] {
  # split, not list parsing, keeps the escapes of a bus bit's name
  set fields [split $line " "]
  if {[llength $fields] != 3} continue
  lassign $fields name x y
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 997 "Net $name of $long_nets is not in the database."
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {[llength $pin] != 1} {
        utl::error FLW 998 "No single timer pin for a load of $name."
      }
      lappend loads $pin
    }
  }
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net $name -load_pins $loads \
    -location [list $x $y] -buffer_name rsi_long_$index -net_name rsi_long_${index}_net
  incr index
}
close $stream
utl::info FLW 989 "$index repeaters inserted."

# Hold in shift mode, with padding for what the repair leaves
set hold_margin $::env(RSI_ECO_HOLD_MARGIN)
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10 -verbose
  for {set pass 0} {$pass < 4} {incr pass} {
    set file $::env(RESULTS_DIR)/5_5_eco_hold_pad.rpt
    report_checks -path_delay min -format end -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $hold_margin > $file
    set stream [open $file]
    set pins {}
    foreach line [split [read $stream] "\n"] {
      if {[regexp {^(\S+/\S+) \(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+)} $line -> pin slack]} {
        dict set pins $pin $slack
      }
    }
    close $stream
    utl::info FLW 990 "Final hold pad pass $pass: [dict size $pins] endpoints under $hold_margin ps."
    if {[dict size $pins] == 0} break
    set pad 0
    dict for {pin slack} $pins {
      set slash [string last / $pin]
      set iterm [[$block findInst [string range $pin 0 [expr {$slash - 1}]]] findITerm \
        [string range $pin [expr {$slash + 1}] end]]
      lassign [$iterm getAvgXY] - x y
      set name rsi_final_pad_${pass}_$pad
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [[$iterm getNet] getName] -load_pins [list $pin] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name $name -net_name ${name}_net
      incr pad
    }
  }
}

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

# Take the wires off every net of a new, resized or moved cell
set touched [dict create]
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
utl::info FLW 991 "Final ECO changed [dict size $touched] nets."
global_route -end_incremental

# Route, retrying past DRT-1231 as the ECO stage does
for {set attempt 0} {$attempt < 4} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_drc.rpt -verbose 1} message]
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
    utl::warn FLW 992 "Final ECO routing found no access point at $pin; its net's wires are taken off."
  }
}
if {$failed} {
  utl::error FLW 993 "Final ECO routing stopped four times on DRT-1231."
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_5_eco.odb
