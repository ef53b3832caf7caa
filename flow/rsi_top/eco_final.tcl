# rsi_top final ECO step, run by flow/rsi_top/eco_final.sh
# Every session reads 5_5_eco.odb and the parasitics that the extract step
# wrote from it, then the sign-off constraints of its mode as they stand,
# in that order, as sign-off does: the port budgets are timed against the
# mean clock arrival that the constraints measure when they are read.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(RSI_ROOT)/flow/lib/clock_gate_arcs.tcl
set step $::env(RSI_ECO_STEP)
set round [expr {[info exists ::env(RSI_ECO_ROUND)] ? $::env(RSI_ECO_ROUND) : 1}]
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
set port_pads $::env(RESULTS_DIR)/5_5_eco_port_pads.txt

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

# Clock arrival at a pin, late (max) or early (min), in ps
proc rsi_arrival {name minmax} {
  sta::worst_slack_cmd $minmax
  set pin [get_pins $name]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $minmax]
  if {$path eq "NULL"} {
    utl::error FLW 985 "$name has no $minmax clock arrival."
  }
  return [sta::time_sta_ui [$path arrival]]
}

# How late each partition's clk_ring pin is against its clk_core pin, in
# shift mode at FF: the late ring arrival less the early core arrival, worst
# partition of each side. The partition's own sign-off gives both pins one
# arrival, and its ring tree is longer than its core tree (by 54.2 ps from
# the pin to u_ring.u_status_sync in route 05, FF), so its clk_core to
# clk_ring synchronizers hold only where the top delivers clk_ring no later
# than clk_core. In route 05 the top delivered it 29.1 ps later (u_group1),
# and flat timing read -16.8 ps of hold there at FF, which the partition's
# timing model hides from the top's sign-off.
proc rsi_ring_gaps {} {
  set gaps {}
  foreach side {w e} {
    set net [$::block findNet rsi_clk_ring_part_${side}_net]
    if {$net eq "NULL"} {
      utl::error FLW 984 "No net rsi_clk_ring_part_${side}_net."
    }
    set gap ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![string match rsi_line_group [[$inst getMaster] getName]]} continue
      set name [$inst getName]
      set g [expr {[rsi_arrival $name/clk_ring max] - [rsi_arrival $name/clk_core min]}]
      utl::info FLW 983 [format "%s: clk_ring pin late %.1f ps, clk_core pin early %.1f ps, gap %.1f ps" \
        $name [rsi_arrival $name/clk_ring max] [rsi_arrival $name/clk_core min] $g]
      if {$gap eq "" || $g > $gap} {
        set gap $g
      }
    }
    if {$gap eq ""} {
      utl::error FLW 982 "No partition on rsi_clk_ring_part_${side}_net."
    }
    dict set gaps $side $gap
  }
  return $gaps
}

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
    set partitions 0
    set srams 0
    dict for {pin slew} $over {
      set master [[sta::sta_to_db_inst [[get_pins $pin] instance]] getMaster]
      if {[$master getName] eq "rsi_line_group"} {
        incr partitions
      } elseif {[$master isBlock]} {
        incr srams
      } else {
        incr cells
      }
    }
    puts [format "ECO %s slew: %d cell pins over 320 ps" $label $cells]
    puts [format "ECO %s partition slew: %d partition pins over 320 ps" $label $partitions]
    puts [format "ECO %s SRAM slew: %d SRAM pins over 320 ps" $label $srams]
  }
  if {$shift} {
    dict for {side gap} [rsi_ring_gaps] {
      puts [format "ECO %s ring gap %s: %.1f ps" $label $side $gap]
    }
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

# Output ports that a partition drives, with less functional hold at FF
# than the port margin
# The partition's timing model reads its clock-to-output arcs later than
# flat timing does: in route 06 before this step, map1_valid had +8.2 ps of
# hold at FF with the model and -1.1 ps flat (the arc from the clk_core pin
# to map_valid 144.6 ps against about 138 ps). Sign-off times the model,
# and the project's flat timing must pass too, so these ports get a delay
# buffer ahead of their output buffer wherever the model gives them less
# than the ECO's hold margin plus 10 ps. Each line of the file: the output
# buffer's input pin and the port's slack (ps).
if {$step eq "find_ports"} {
  set margin $::env(RSI_ECO_PORT_HOLD_MARGIN)
  set paths [find_timing_paths -path_delay min -to [all_outputs] -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $margin]
  set stream [open $port_pads w]
  set count 0
  foreach path $paths {
    set start [get_property $path startpoint]
    set inst [sta::sta_to_db_inst [$start instance]]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "rsi_line_group"} continue
    set port [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      utl::error FLW 902 "Output $port has no net."
    }
    set driver [[$bterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      utl::warn FLW 903 "Output $port is not driven by a buffer and gets no delay buffer."
      continue
    }
    puts $stream [format "%s/A %.1f" [[$driver getInst] getName] $slack]
    utl::info FLW 904 [format "Output %s: hold %.1f ps from %s, delay buffer ahead of %s" \
      $port $slack [get_full_name $start] [[$driver getInst] getName]]
    incr count
  }
  close $stream
  utl::info FLW 905 "$count partition-driven outputs under $margin ps of hold at $corner."
  exit
}

if {$step eq "find_long"} {
  # A 15% margin under the 320 ps limit, for the new wires
  set over [rsi_slew_over 272 $::env(RESULTS_DIR)/5_5_eco_slew_find.rpt]
  set channels [rsi_channels]
  set nets {}
  # The SRAMs' pins are left out. A partition's pins count as its first and
  # last cells' pins do: the partition was signed off with a BUFx2 driving
  # each input, and its first cells see the slew that the top delivers
  # there (up to 688 ps at SS in route 05, at ring_in_data and scan_in
  # from the south band), which neither level's sign-off judges.
  dict for {pin slew} $over {
    set sta_pin [get_pins $pin]
    set inst [sta::sta_to_db_inst [$sta_pin instance]]
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ne "rsi_line_group"} continue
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

# Partition ring pins no later than the partition core pins
# The clock tree stage balanced each partition's clk_ring pin as if the
# partition's ring tree were as long as its core tree, and padded the ring
# branches with BUFx4 delay buffers (rsi_pad_clk_ring_part_<side>_<n>). The
# last of them are taken out again, each by its own cell delay at this
# corner, until the gap of rsi_ring_gaps is at most zero. The paths from
# the partitions' ring registers to the top then have less hold; the hold
# repair below sees them through the partition's timing model.
set ring_nets {}
dict for {side gap} [rsi_ring_gaps] {
  set pads {}
  foreach inst [$block getInsts] {
    if {[regexp "^rsi_pad_clk_ring_part_${side}_(\\d+)\$" [$inst getName] -> index]} {
      lappend pads [list $index $inst]
    }
  }
  set pads [lmap pad [lsort -integer -index 0 $pads] {lindex $pad 1}]
  set removed 0
  set left $gap
  while {$left > 0 && [llength $pads] > 0} {
    set inst [lindex $pads end]
    set pads [lrange $pads 0 end-1]
    set name [$inst getName]
    set delay [expr {[rsi_arrival $name/Y max] - [rsi_arrival $name/A max]}]
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$out_net getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend loads $iterm
      }
    }
    odb::dbInst_destroy $inst
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $in_net
    }
    odb::dbNet_destroy $out_net
    dict set ring_nets [$in_net getName] $in_net
    set left [expr {$left - $delay}]
    incr removed
    utl::info FLW 981 [format "Removed %s (%.1f ps), gap now about %.1f ps" $name $delay $left]
  }
  if {$left > 0} {
    utl::warn FLW 980 [format "The %s ring branch has no delay buffer left, %.1f ps of gap remain." $side $left]
  }
  utl::info FLW 979 [format "Ring branch %s: gap %.1f ps, %d delay buffers removed" $side $gap $removed]
}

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
        utl::error FLW 998 "No single timer pin for a load of $name."
      }
      lappend loads $pin
    }
  }
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net $name -load_pins $loads \
    -location [list $x $y] -buffer_name rsi_long_r${round}_$index -net_name rsi_long_r${round}_${index}_net
  incr index
}
close $stream
utl::info FLW 989 "$index repeaters inserted."

# Delay buffers ahead of the partition-driven outputs of find_ports
set stream [open $port_pads]
set index 0
foreach line [split [read $stream] "\n"] {
  set fields [split $line " "]
  if {[llength $fields] != 2} continue
  set pin_name [lindex $fields 0]
  set slash [string last / $pin_name]
  set iterm [[$block findInst [string range $pin_name 0 [expr {$slash - 1}]]] findITerm \
    [string range $pin_name [expr {$slash + 1}] end]]
  lassign [$iterm getAvgXY] - x y
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [[$iterm getNet] getName] -load_pins [list $pin_name] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name rsi_port_pad_r${round}_$index -net_name rsi_port_pad_r${round}_${index}_net
  incr index
}
close $stream
utl::info FLW 906 "$index delay buffers ahead of partition-driven outputs."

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
      set name rsi_final_pad_r${round}_${pass}_$pad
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
set touched $ring_nets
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
