# Flat timing of rsi_top
# Run by scripts/flat_timing.sh, once for each mode and corner

source [file join [file dirname [info script]] flat_load.tcl]
set session "$mode $corner"
set slack_limit [expr {[info exists ::env(FLAT_SLACK_LIMIT_PS)] ? $::env(FLAT_SLACK_LIMIT_PS) : 0.0}]

# Check that every division gate drives its clock
if {$mode eq "func"} {
  set gates_passed 1
  puts [format "%-9s %-9s %-44s %s" Level Clock "Gate output" Registers]
  foreach {clock gate} {clk_div2 u_div2_gate clk_div4 u_div4_gate} {
    set sources [lmap pin [get_property [get_clocks $clock] sources] {get_full_name $pin}]
    set registers [dict create]
    foreach pin [all_registers -clock $clock -clock_pins] {
      dict incr registers [level_of [get_full_name $pin]]
    }
    foreach level [list top {*}$partitions] {
      set found [lmap pin $sources {expr {[level_of $pin] eq $level && [string match *$gate*/GCLK $pin] ? $pin : [continue]}}]
      set count [expr {[dict exists $registers $level] ? [dict get $registers $level] : 0}]
      puts [format "%-9s %-9s %-44s %d" $level $clock [expr {[llength $found] ? [join $found] : "(none)"}] $count]
      if {[llength $found] != 1 || $count == 0} {
        set gates_passed 0
      }
    }
  }
  flat_result $gates_passed "$session division gates" "clk_div2 and clk_div4 at the top and in [llength $partitions] partition copies"
}

# Find the register clock pins that a clock gate output reaches
# The walk passes buffers, inverters and the functional clock gates, and stops
# at any pin with a clock-to-output arc (flip-flops and SRAMs).
proc clock_sinks {pin} {
  set sinks {}
  set seen [dict create]
  set queue [list $pin]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach vertex [$current vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] ni {wire combinational}} {
          continue
        }
        set next [$edge to_pin]
        set name [get_full_name $next]
        if {[dict exists $seen $name]} {
          continue
        }
        dict set seen $name 1
        if {[clock_edge_of $next] ne ""} {
          lappend sinks $next
        } else {
          lappend queue $next
        }
      }
      $edges finish
    }
  }
  return $sinks
}

# The edge that clocks a pin, or "" for a pin that clocks no output
proc clock_edge_of {pin} {
  set active ""
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] eq "Reg Clk to Q"} {
        set active [[lindex [$edge timing_arcs] 0] from_edge_name]
        break
      }
    }
    $edges finish
  }
  return $active
}

# Check that the clock of the mode reaches every register behind each division gate
# The arrival printed is the latency of the register's active edge, early and late.
sta::worst_slack_cmd max
set gate_clocks [expr {$mode eq "shift" ? {scan_clk scan_clk} : {clk_div2 clk_div4}}]
set gate_report $out/division_gates.rpt
file delete $gate_report
puts [format "%-9s %-12s %-9s %9s %6s  %-58s %8s %8s" Level Gate Clock Registers Timed "Register, e.g." Early Late]
foreach gate {u_div2_gate u_div4_gate} clock $gate_clocks {
  set origin(rise) [expr {[[sta::find_clock $clock] time rise] * 1e12}]
  set origin(fall) [expr {[[sta::find_clock $clock] time fall] * 1e12}]
  foreach level [list top {*}$partitions] {
    set prefix [expr {$level eq "top" ? "" : "$level/"}]
    set output [sta::find_pin ${prefix}u_clocks.$gate.u_icg/GCLK]
    if {$output eq "NULL"} {
      flat_result 0 "$session $level $gate" "no pin ${prefix}u_clocks.$gate.u_icg/GCLK"
      continue
    }
    set sinks [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [clock_sinks $output]]
    set untimed {}
    set example ""
    foreach sink $sinks {
      set edge [clock_edge_of $sink]
      set names [lmap found [get_property $sink clocks] {get_name $found}]
      set early [expr {[get_property $sink arrival_min_$edge] - $origin($edge)}]
      set late [expr {[get_property $sink arrival_max_$edge] - $origin($edge)}]
      if {$clock ni $names || abs($early) > 1e6 || abs($late) > 1e6} {
        lappend untimed [get_full_name $sink]
      } elseif {$example eq ""} {
        set example [list $sink $early $late]
      }
    }
    set timed [expr {[llength $sinks] - [llength $untimed]}]
    if {$example ne ""} {
      lassign $example sink early late
      puts [format "%-9s %-12s %-9s %9d %6d  %-58s %8.1f %8.1f" $level $gate $clock [llength $sinks] $timed \
        [get_full_name $sink] $early $late]
      set channel [open $gate_report a]
      puts $channel "$level $gate: [get_full_name $sink], $clock arrival [format {%.1f to %.1f ps} $early $late]"
      close $channel
      report_checks -path_delay max -to [$sink instance] -format full_clock_expanded -digits 1 >> $gate_report
    } else {
      puts [format "%-9s %-12s %-9s %9d %6d  %-58s" $level $gate $clock [llength $sinks] $timed (none)]
    }
    set detail "$timed of [llength $sinks] registers have a $clock arrival"
    if {[llength $untimed]} {
      append detail ", not [lindex $untimed 0] and [expr {[llength $untimed] - 1}] more"
    }
    flat_result [expr {[llength $sinks] && ![llength $untimed]}] "$session $level $gate $clock arrival" $detail
  }
}
puts "[elapsed] registers behind the division gates in $gate_report"

# Worst slack and total negative slack by capture clock
proc clock_of {end} {
  set clock [get_property $end endpoint_clock]
  return [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
}

foreach {side check} {max setup min hold} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    error "no $check paths were found"
  }
  foreach end $ends {
    set clock [clock_of $end]
    set slack [get_property $end slack]
    if {![info exists worst($check,$clock)] || $slack < $worst($check,$clock)} {
      set worst($check,$clock) $slack
    }
  }

  # Count each violating endpoint once, at its worst slack
  set violations [dict create]
  foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max -0.001] {
    set pin [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {![dict exists $violations $pin] || $slack < [lindex [dict get $violations $pin] 1]} {
      dict set violations $pin [list [clock_of $end] $slack]
    }
  }
  dict for {pin entry} $violations {
    lassign $entry clock slack
    if {![info exists tns($check,$clock)]} {
      set tns($check,$clock) 0.0
      set failing($check,$clock) 0
    }
    set tns($check,$clock) [expr {$tns($check,$clock) + $slack}]
    incr failing($check,$clock)
    if {![info exists worst($check,$clock)] || $slack < $worst($check,$clock)} {
      set worst($check,$clock) $slack
    }
  }
  puts "[elapsed] $check: [llength $ends] path groups, [dict size $violations] violating endpoints"

  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/${check}_paths.rpt
}

# Paths across the partition pins, sorted by where they start and end
set boundary [get_pins {u_group*/*}]
set kinds {top->partition partition->top partition->partition top->top}
foreach {side check} {max setup min hold} {
  foreach kind $kinds {
    set crossing_count($check,$kind) 0
  }
  set ends [find_timing_paths -path_delay $side -through $boundary -group_path_count 1000000 -endpoint_path_count 1]
  foreach end $ends {
    set from [level_of [get_full_name [get_property $end startpoint]]]
    set to [level_of [get_full_name [get_property $end endpoint]]]
    if {$from eq "top" && $to eq "top"} {
      set kind top->top
    } elseif {$from eq "top"} {
      set kind top->partition
    } elseif {$to eq "top"} {
      set kind partition->top
    } else {
      set kind partition->partition
    }
    set slack [get_property $end slack]
    incr crossing_count($check,$kind)
    if {![info exists crossing_worst($check,$kind)] || $slack < $crossing_worst($check,$kind)} {
      set crossing_worst($check,$kind) $slack
      set crossing_end($check,$kind) [get_property $end endpoint]
    }
  }
  puts "[elapsed] $check: [llength $ends] endpoints behind partition pins"

  # Report the worst path of each kind
  set worst_ends [lmap kind $kinds {expr {[info exists crossing_end($check,$kind)] ? $crossing_end($check,$kind) : [continue]}}]
  if {[llength $worst_ends]} {
    report_checks -path_delay $side -through $boundary -to $worst_ends -group_path_count [llength $worst_ends] \
      -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
      > $out/crossing_${check}_paths.rpt
  }
}

# Check the constraints reach every endpoint
set clean [check_setup -verbose > $out/check_setup.rpt]
set channel [open $out/check_setup.rpt]
set warnings {}
set unconstrained {}
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\S} $line]} {
    lappend warnings $line
  } elseif {[string match "*unconstrained endpoint*" [lindex $warnings end]] && [string trim $line] ne ""} {
    lappend unconstrained [string trim $line]
  }
}
close $channel
if {!$clean && ![llength $warnings]} {
  error "check_setup failed but $out/check_setup.rpt names no cause"
}

# Inputs without a delay are noted only: the resets are bounded by
# set_max_delay alone, and a clock unused in the mode has no delay. In shift
# mode scan_en holds the scan flops' D inputs, so an unconstrained D is noted
# too, but only where the same flop's SI is timed.
set held 0
if {$mode eq "shift"} {
  foreach pin [lsearch -all -inline $unconstrained */D] {
    set scan_input [regsub {/D$} $pin /SI]
    if {[sta::find_pin $scan_input] ne "NULL" && $scan_input ni $unconstrained} {
      incr held
    }
  }
}
set holes {}
foreach line $warnings {
  if {[regexp {input ports? missing set_input_delay} $line]} {
    continue
  }
  if {[regexp {unconstrained endpoints?} $line] && [llength $unconstrained] == $held} {
    continue
  }
  lappend holes $line
}

# Write the summary
set summary [open $out/summary.txt w]
puts $summary "rsi_top flat timing, $mode mode, $corner corner"
puts $summary "Netlists: $::env(FLAT_TOP_NETLIST), $::env(FLAT_PARTITION_NETLIST)"
puts $summary "Parasitics: $parasitics"
puts $summary "Clocks: [expr {$ideal_clocks ? {ideal (NOT SIGN-OFF)} : {propagated}}]"
puts $summary ""
puts $summary [format "%-12s %10s %12s %6s %10s %12s %6s" "Clock" "Setup WNS" "Setup TNS" "Fail" "Hold WNS" "Hold TNS" "Fail"]
set clocks [lsort -unique [lmap key [array names worst] {lindex [split $key ,] 1}]]
foreach clock $clocks {
  set row [list $clock]
  foreach check {setup hold} {
    if {[info exists worst($check,$clock)]} {
      set total [expr {[info exists tns($check,$clock)] ? $tns($check,$clock) : 0.0}]
      set count [expr {[info exists failing($check,$clock)] ? $failing($check,$clock) : 0}]
      lappend row [format %.1f $worst($check,$clock)] [format %.1f $total] $count
    } else {
      lappend row - - -
    }
  }
  puts $summary [format "%-12s %10s %12s %6s %10s %12s %6s" {*}$row]
}
puts $summary ""
puts $summary [format "%-22s %10s %9s %10s %9s" "Crossing" "Setup WNS" "Endpoints" "Hold WNS" "Endpoints"]
foreach kind $kinds {
  set row [list $kind]
  foreach check {setup hold} {
    lappend row [expr {[info exists crossing_worst($check,$kind)] ? [format %.1f $crossing_worst($check,$kind)] : "-"}]
    lappend row $crossing_count($check,$kind)
  }
  puts $summary [format "%-22s %10s %9s %10s %9s" {*}$row]
}
puts $summary ""
puts $summary "check_setup: [llength $unconstrained] unconstrained endpoints[expr {$mode eq "shift" ? ", $held of them D inputs held by scan_en" : ""}]"
foreach line $warnings {
  puts $summary "  $line"
}
close $summary
set channel [open $out/summary.txt]
puts [read $channel]
close $channel

# Judge the session
foreach check {setup hold} {
  set wns [tcl::mathfunc::min {*}[lmap clock $clocks {expr {[info exists worst($check,$clock)] ? $worst($check,$clock) : [continue]}}]]
  set total [tcl::mathop::+ 0.0 {*}[lmap clock $clocks {expr {[info exists tns($check,$clock)] ? $tns($check,$clock) : [continue]}}]]
  flat_result [expr {$wns >= $slack_limit}] "$session $check" [format "WNS %.1f ps, limit %.1f ps, TNS %.1f ps" $wns $slack_limit $total]
}
foreach kind {top->partition partition->top} {
  foreach check {setup hold} {
    if {![info exists crossing_worst($check,$kind)]} {
      flat_result 0 "$session $kind $check" "no path found through the partition pins"
      continue
    }
    flat_result [expr {$crossing_worst($check,$kind) >= $slack_limit}] "$session $kind $check" \
      [format "worst %.1f ps, limit %.1f ps, at %s" $crossing_worst($check,$kind) $slack_limit [get_full_name $crossing_end($check,$kind)]]
  }
}

# Slew over both levels, at SS
# Each level's sign-off judges its own standard cells' pins, but the top's
# model of a partition carries no slew limit at its pins, and the
# partition's own sign-off assumes a BUFx2 driving each input. Flat, the
# partition's first and last cells see the slew that the top's wires give
# them. The SRAMs' pins are left out, as sign-off leaves them.
if {$mode eq "func" && $corner eq "SS"} {
  set slew_limit [expr {[info exists ::env(FLAT_SLEW_LIMIT_PS)] ? $::env(FLAT_SLEW_LIMIT_PS) : 320.0}]
  set_max_transition $slew_limit [current_design]
  report_check_types -max_slew -violators -no_line_splits > $out/slew.rpt
  set channel [open $out/slew.rpt]
  set lines [split [read $channel] "\n"]
  close $channel
  set violated 0
  set over [dict create]
  set worst_pin ""
  set worst_slew 0.0
  foreach line $lines {
    if {[string match *VIOLATED* $line]} {
      incr violated
    }
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> name limit slew]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      set pin [get_pins -quiet $name]
    }
    if {[llength $pin] != 1 || $pin eq "NULL"} {
      continue
    }
    set cell [get_name [[$pin instance] cell]]
    if {[string match fakeram* $cell]} {
      dict incr over "SRAM pins, not judged"
      continue
    }
    dict incr over [level_of $name]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin $name
    }
  }
  set parsed [tcl::mathop::+ 0 {*}[dict values $over]]
  set judged [expr {$parsed - ([dict exists $over "SRAM pins, not judged"] ? [dict get $over "SRAM pins, not judged"] : 0)}]
  if {$parsed != $violated} {
    flat_result 0 "$session slew" "parsed $parsed of $violated violations in $out/slew.rpt"
  } else {
    set detail [format "%d standard-cell pins over %.0f ps" $judged $slew_limit]
    if {$judged} {
      append detail [format ", worst %.1f ps at %s; by level: %s" $worst_slew $worst_pin \
        [join [lmap {level count} $over {expr {"$level $count"}}] ", "]]
    }
    flat_result [expr {$judged == 0}] "$session slew" $detail
  }
}

flat_result [expr {![llength $holes]}] "$session check_setup" \
  "[llength $unconstrained] unconstrained endpoints, $held held by scan_en, [llength $holes] failing and [expr {[llength $warnings] - [llength $holes]}] noted kinds of warning"
puts $results "DONE"
close $results
puts "[elapsed] done"
