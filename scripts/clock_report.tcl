# Flat clock report of rsi_top
# Run by scripts/clock_report.sh, once for each mode and corner

source [file join [file dirname [info script]] flat_load.tcl]
set session "$mode $corner"
if {$ideal_clocks} {
  error "the clock report needs propagated clocks"
}

proc limit {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set insertion_limit(clk_core) [limit CLOCK_CORE_INSERTION_PS 600]
set insertion_limit(clk_div2) [limit CLOCK_DIVIDED_INSERTION_PS 700]
set insertion_limit(clk_div4) $insertion_limit(clk_div2)
set skew_limit [limit CLOCK_SKEW_PS 100]
set crossing_limit [limit CLOCK_CROSSING_SKEW_PS 100]
lassign [limit CLOCK_WINDOW_PS {450 500}] window_low window_high
set clocks [expr {$mode eq "func" ? {clk_core clk_div2 clk_div4} : {scan_clk}}]
set clock_port [expr {$mode eq "func" ? "clk_core" : "scan_clk"}]

set summary [open $out/summary.txt w]
proc show {text} {
  puts $text
  puts $::summary $text
}
show "rsi_top flat clock report, $mode mode, $corner corner"
show "Netlists: $::env(FLAT_TOP_NETLIST), $::env(FLAT_PARTITION_NETLIST)"
show "Parasitics: $parasitics"

# The edge that clocks a register: rise or fall
proc active_edge {pin} {
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  set active ""
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $active
}

# Measure the early and late clock arrival at every register clock pin
# Clock gates are part of the trees, not sinks, and are left out.
proc measure_sinks {} {
  # Update the timing first: a pin's arrival read before it crashes sta.
  sta::worst_slack_cmd max
  array unset ::sink
  set ::sinks_of {}
  set ::unreached {}
  set skipped 0
  foreach pin [all_registers -clock_pins] {
    set instance [$pin instance]
    if {[string match ICG* [get_name [$instance cell]]]} {
      continue
    }
    set names [lmap clock [get_property $pin clocks] {get_name $clock}]
    set names [lmap name $names {expr {$name in $::clocks ? $name : [continue]}}]
    if {![llength $names]} {
      continue
    }
    set pin_name [get_full_name $pin]
    if {[llength $names] > 1} {
      error "$pin_name is clocked by [join $names { and }]"
    }
    set edge [active_edge $pin]
    if {$edge eq ""} {
      incr skipped
      continue
    }
    set clock [lindex $names 0]
    set origin [expr {[[sta::find_clock $clock] time $edge] * 1e12}]
    set early [expr {[get_property $pin arrival_min_$edge] - $origin}]
    set late [expr {[get_property $pin arrival_max_$edge] - $origin}]
    set slew [get_property $pin slew_max_$edge]
    if {abs($early) > 1e6 || abs($late) > 1e6} {
      dict lappend ::unreached $clock $pin_name
      continue
    }
    set ::sink([get_full_name $instance]) [list $pin_name $clock [level_of $pin_name] $early $late $slew $origin]
    dict lappend ::sinks_of $clock [get_full_name $instance]
  }
  if {$skipped} {
    error "$skipped registers of [join $::clocks {, }] have no clock-to-output arc, so their active edge is unknown"
  }
}

# Print min of early, mean of mid and max of late arrivals, by clock and level
proc report_insertion {title} {
  show ""
  show "$title"
  show "Min is the earliest early arrival, Mean the mean of early and late, Max the latest late arrival (ps)."
  show [format "%-9s %-9s %6s %8s %8s %8s %8s %9s" Clock Level Sinks Min Mean Max Spread "Max slew"]
  foreach clock $::clocks {
    if {![dict exists $::sinks_of $clock]} {
      show [format "%-9s %-9s %6d" $clock all 0]
      continue
    }
    array unset group
    foreach instance [dict get $::sinks_of $clock] {
      lassign $::sink($instance) - - level early late slew
      lappend group($level) [list $early $late $slew]
      lappend group(all) [list $early $late $slew]
    }
    foreach level [list top {*}$::partitions all] {
      if {![info exists group($level)]} {
        show [format "%-9s %-9s %6d" $clock $level 0]
        continue
      }
      set early [lmap row $group($level) {lindex $row 0}]
      set late [lmap row $group($level) {lindex $row 1}]
      set slews [lmap row $group($level) {lindex $row 2}]
      set low [tcl::mathfunc::min {*}$early]
      set high [tcl::mathfunc::max {*}$late]
      set mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $early])}]
      show [format "%-9s %-9s %6d %8.1f %8.1f %8.1f %8.1f %9.1f" $clock $level [llength $early] \
        $low $mean $high [expr {$high - $low}] [tcl::mathfunc::max {*}$slews]]
      set ::extent($clock,$level) [list $low $high [tcl::mathfunc::max {*}$slews]]
    }
  }
}

measure_sinks
report_insertion "Clock arrival at register clock pins from the $clock_port pin, $session, derated"
puts "[elapsed] measured [array size sink] sinks"

# Check every level has sinks of each clock and every sink an arrival
foreach clock $clocks {
  set missing [lmap level [list top {*}$partitions] {expr {[info exists extent($clock,$level)] ? [continue] : $level}}]
  set detail [expr {[llength $missing] ? "none in [join $missing {, }]" : "at the top and in every partition copy"}]
  set lost [expr {[dict exists $unreached $clock] ? [dict get $unreached $clock] : {}}]
  if {[llength $lost]} {
    append detail ", [llength $lost] registers with no arrival ([lindex $lost 0] ...)"
  }
  flat_result [expr {![llength $missing] && ![llength $lost]}] "$session $clock sinks" $detail
}

# Skew within a clock, pair by pair, less the common-path credit
# Two sinks share their tree up to the last pin that both clock paths pass.
# The derate and the early-to-late slew difference on that shared part act
# on both sinks alike, so a pair's skew is the late arrival at one sink less
# the early arrival at the other, plus the early arrival less the late
# arrival at the shared pin, as OpenSTA takes the credit on a timing path.
# The tree is walked along each sink's late clock path.
# Pins of a clock path from the clock pin on, through division gates
# A divided clock's path starts at its gate's output, so the gate's clock
# input path is put ahead of it.
proc clock_chain {path edge} {
  set chain [lreverse [lmap step [$path pins] {get_full_name $step}]]
  set first [sta::find_pin [lindex $chain 0]]
  if {[$first is_top_level_port]} {
    return $chain
  }
  set gate [$first instance]
  if {![string match ICG* [get_name [$gate cell]]]} {
    error "the clock path to [lindex $chain end] starts at [lindex $chain 0], which is neither a port nor a clock gate's output"
  }
  set input [sta::find_pin [get_full_name $gate]/CLK]
  set feed [sta::vertex_worst_arrival_path_rf [lindex [$input vertices] 0] $edge max]
  if {$input eq "NULL" || $feed eq "NULL"} {
    error "no clock path to the gate [get_full_name $gate]"
  }
  return [concat [clock_chain $feed $edge] $chain]
}

# Clock path of every sink of a clock, and the arrivals along it
proc trace_sinks {clock} {
  foreach instance [dict get $::sinks_of $clock] {
    lassign $::sink($instance) pin_name - - early late - origin
    set pin [sta::find_pin $pin_name]
    set edge [active_edge $pin]
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge max]
    if {$path eq "NULL"} {
      error "no clock path to $pin_name"
    }
    set chain [clock_chain $path $edge]
    if {[lindex $chain end] ne $pin_name} {
      error "the clock path to $pin_name ends at [lindex $chain end]"
    }
    foreach step [lrange $chain 0 end-1] {
      if {[info exists ::node_late($step)]} {
        continue
      }
      set object [sta::find_pin $step]
      set ::node_late($step) [expr {[get_property $object arrival_max_$edge] - $origin}]
      set ::node_early($step) [expr {[get_property $object arrival_min_$edge] - $origin}]
      if {abs($::node_early($step)) > 1e6 || abs($::node_late($step)) > 1e6} {
        error "no clock arrival at $step on the path to $pin_name"
      }
    }
    set ::chain($instance) $chain
  }
}

# Worst pair among the sinks of instances: {skew spread credit pin late_sink early_sink}
proc credited_skew {instances} {
  array unset ::children
  array unset ::below
  set root ""
  foreach instance $instances {
    lassign $::sink($instance) pin_name - - early late
    set chain $::chain($instance)
    if {$root eq ""} {
      set root [lindex $chain 0]
    } elseif {[lindex $chain 0] ne $root} {
      error "the sinks have two clock roots, $root and [lindex $chain 0]"
    }
    set parent ""
    foreach step [lrange $chain 0 end-1] {
      if {$parent ne ""} {
        dict set ::children($parent) $step 1
      }
      set parent $step
    }
    dict set ::children($parent) $pin_name 1
    set ::below($pin_name) [list $early $late $pin_name $pin_name]
  }

  # Latest late and earliest early sink below every pin, deepest pins first
  set order [list $root]
  for {set i 0} {$i < [llength $order]} {incr i} {
    set node [lindex $order $i]
    if {[info exists ::children($node)]} {
      lappend order {*}[dict keys $::children($node)]
    }
  }
  set worst ""
  foreach node [lreverse $order] {
    if {![info exists ::children($node)]} {
      continue
    }
    set branches [lmap child [dict keys $::children($node)] {list $child {*}$::below($child)}]
    set by_early [lsort -real -index 1 $branches]
    set by_late [lsort -real -decreasing -index 2 $branches]
    set ::below($node) [list [lindex $by_early 0 1] [lindex $by_late 0 2] \
      [lindex $by_early 0 3] [lindex $by_late 0 4]]
    if {[llength $branches] < 2} {
      continue
    }

    # Latest late against earliest early in another branch
    lassign [lindex $by_late 0] late_child - late - late_sink
    lassign [lindex $by_early 0] early_child early - early_sink
    if {$late_child eq $early_child} {
      set option_a [expr {$late - [lindex $by_early 1 1]}]
      set option_b [expr {[lindex $by_late 1 2] - $early}]
      if {$option_a >= $option_b} {
        set early [lindex $by_early 1 1]
        set early_sink [lindex $by_early 1 3]
      } else {
        set late [lindex $by_late 1 2]
        set late_sink [lindex $by_late 1 4]
      }
    }
    set credit [expr {$::node_late($node) - $::node_early($node)}]
    set skew [expr {$late - $early - $credit}]
    if {$worst eq "" || $skew > [lindex $worst 0]} {
      set worst [list $skew [expr {$late - $early}] $credit $node $late_sink $early_sink]
    }
  }
  if {$worst eq ""} {
    error "no two sinks share a clock tree"
  }
  return $worst
}

# Check insertion and skew within each clock
if {$mode eq "func"} {
  show ""
  show "Skew within each clock, worst pair of sinks, less the common-path credit (ps)"
  show [format "%-9s %-9s %8s %8s %8s  %s" Clock Level Skew Spread Credit "Shared pin, late sink, early sink"]
  foreach clock $clocks {
    if {![info exists extent($clock,all)]} {
      continue
    }
    lassign $extent($clock,all) low high
    flat_result [expr {$high <= $insertion_limit($clock)}] "$session $clock insertion" \
      [format "latest %.1f ps, limit %.0f ps" $high $insertion_limit($clock)]
    trace_sinks $clock
    foreach level [list top {*}$partitions all] {
      set members [lmap instance [dict get $sinks_of $clock] {
        expr {$level eq "all" || [lindex $sink($instance) 2] eq $level ? $instance : [continue]}
      }]
      if {[llength $members] < 2} {
        continue
      }
      lassign [credited_skew $members] skew spread credit node late_sink early_sink
      show [format "%-9s %-9s %8.1f %8.1f %8.1f  %s, %s, %s" $clock $level $skew $spread $credit $node $late_sink $early_sink]
    }
    flat_result [expr {$skew <= $skew_limit}] "$session $clock skew" \
      [format "%.1f ps with %.1f ps of common-path credit at %s, limit %.0f ps; all sinks from %.1f to %.1f ps (%.1f ps)" \
        $skew $credit $node $skew_limit $low $high [expr {$high - $low}]]
  }
  puts "[elapsed] measured the skew within each clock"
}

# Report the skew on real paths as OpenSTA sees it
report_clock_skew -setup > $out/clock_skew.rpt
report_clock_skew -hold >> $out/clock_skew.rpt
set channel [open $out/clock_skew.rpt]
set clock ""
set path_skew {}
foreach line [split [read $channel] "\n"] {
  regexp {^Clock (\S+)} $line -> clock
  if {[regexp {^\s*(-?[\d.]+) (setup|hold) skew} $line -> value check]} {
    dict set path_skew $clock $check $value
  }
}
close $channel
show ""
show "Skew on real paths, report_clock_skew (ps)"
show [format "%-9s %8s %8s" Clock Setup Hold]
foreach clock $clocks {
  if {![dict exists $path_skew $clock setup] || ![dict exists $path_skew $clock hold]} {
    flat_result 0 "$session $clock report_clock_skew" "no skew of $clock in $out/clock_skew.rpt"
    continue
  }
  show [format "%-9s %8.1f %8.1f" $clock [dict get $path_skew $clock setup] [dict get $path_skew $clock hold]]
}

# Skew of every path between clk_core, clk_div2 and clk_div4
# A path's skew is its capture clock arrival less its launch clock arrival,
# early against late as the check takes them. Where that exceeds the limit,
# the common-path credit is added, read from one report of those paths. The
# credit is never more than the early-to-late spread at either clock pin, so
# a path that even that spread leaves over the limit is judged without it.
proc common_path_credits {ends} {
  sta::set_report_path_format json
  sta::redirect_file_begin $::out/credit.json
  sta::report_path_ends $ends
  sta::redirect_file_end
  set channel [open $::out/credit.json]
  set credits [dict create]
  set section ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*"endpoint": "(.*)",$} $line -> endpoint]} {
      array unset last
    }
    regexp {"(source_clock_path|source_path|target_clock_path)": \[} $line -> section
    if {[regexp {"arrival": ([-0-9.e+]+)} $line -> value]} {
      set last($section) [expr {$value * 1e12}]
    }
    if {[regexp {"crpr": ([-0-9.e+]+)} $line -> credit]} {
      if {![info exists last(source_clock_path)] || ![info exists last(target_clock_path)]} {
        error "no clock path for $endpoint in $::out/credit.json"
      }
      dict set credits $endpoint [list [expr {$credit * 1e12}] $last(source_clock_path) $last(target_clock_path)]
    }
  }
  close $channel
  return $credits
}

if {$mode eq "func"} {
  set credited 0
  set crossing_rows {}
  foreach launch $clocks {
    # Take the launch registers from the measured sinks, because
    # all_registers -clock clk_core also returns those of the divided clocks.
    set launch_pins [lmap instance [dict get $sinks_of $launch] {sta::find_pin [lindex $sink($instance) 0]}]
    foreach capture $clocks {
      if {$launch eq $capture} {
        continue
      }
      foreach {side check} {max setup min hold} {
        set paths {}
        set outputs 0
        foreach end [find_timing_paths -path_delay $side -from $launch_pins -to [get_clocks $capture] \
            -group_path_count 1000000 -endpoint_path_count 1] {
          set start [get_property $end startpoint]
          if {[get_name [get_property $end startpoint_clock]] ne $launch} {
            error "a path to [get_full_name [get_property $end endpoint]] from the $launch registers is launched by [get_name [get_property $end startpoint_clock]]"
          }
          set endpoint [get_property $end endpoint]
          set capture_pin [get_property $end endpoint_clock_pin]
          # An output port's clock pin is the register its budget counts from.
          if {[$endpoint is_top_level_port] || $capture_pin eq ""} {
            incr outputs
            continue
          }
          set launch_instance [get_full_name [$start instance]]
          set capture_instance [get_full_name [$capture_pin instance]]
          foreach instance [list $launch_instance $capture_instance] {
            if {![info exists sink($instance)]} {
              error "no clock arrival measured at $instance, on a path from $launch to $capture"
            }
          }
          lassign $sink($launch_instance) - - - launch_early launch_late - launch_origin
          lassign $sink($capture_instance) - - - capture_early capture_late - capture_origin
          if {$side eq "max"} {
            set launch_arrival $launch_late
            set capture_arrival $capture_early
          } else {
            set launch_arrival $launch_early
            set capture_arrival $capture_late
          }
          set skew [expr {$capture_arrival - $launch_arrival}]
          set spread [expr {min($launch_late - $launch_early, $capture_late - $capture_early)}]
          if {$side eq "max"} {
            set rescuable [expr {$skew < -$crossing_limit && $skew + $spread >= -$crossing_limit}]
          } else {
            set rescuable [expr {$skew > $crossing_limit && $skew - $spread <= $crossing_limit}]
          }
          lappend paths [list $end [get_full_name $endpoint] $skew $rescuable \
            [expr {$launch_arrival + $launch_origin}] [expr {$capture_arrival + $capture_origin}]]
        }

        # Add the credit where it can bring the skew within the limit
        set over_ends [lmap path $paths {expr {[lindex $path 3] ? [lindex $path 0] : [continue]}}]
        set credits [expr {[llength $over_ends] ? [common_path_credits $over_ends] : {}}]
        set count 0
        set over 0
        set low ""
        set high ""
        foreach path $paths {
          lassign $path end name skew rescuable launch_arrival capture_arrival
          if {$rescuable} {
            if {![dict exists $credits $name]} {
              error "no report of the path to $name in $out/credit.json"
            }
            lassign [dict get $credits $name] credit reported_launch reported_capture
            # Check the report takes the arrivals measured at the clock pins
            foreach {measured reported} [list $launch_arrival $reported_launch $capture_arrival $reported_capture] {
              if {abs($measured - $reported) > max(0.5, 1e-3 * abs($measured))} {
                error [format "the path to %s takes a clock arrival of %.1f ps where %.1f ps was measured" $name $reported $measured]
              }
            }
            if {($side eq "max" && $credit < 0) || ($side eq "min" && $credit > 0)} {
              error "the common-path credit of the path to $name has the wrong sign"
            }
            set skew [expr {$skew + $credit}]
            incr credited
          }
          incr count
          if {abs($skew) > $crossing_limit} {
            incr over
          }
          if {$low eq "" || $skew < $low} {
            set low $skew
            set low_end $name
          }
          if {$high eq "" || $skew > $high} {
            set high $skew
            set high_end $name
          }
        }
        lappend crossing_rows [list $launch $capture $check $count $outputs $low $high $over]
        if {$count} {
          set worst_end [expr {abs($low) > abs($high) ? $low_end : $high_end}]
          set detail [format "%d paths, %.1f to %.1f ps, %d over %.0f ps, worst at %s" $count $low $high $over $crossing_limit $worst_end]
        } else {
          set detail "no register-to-register path"
        }
        flat_result [expr {$over == 0}] "$session $launch->$capture $check skew" $detail
      }
    }
  }
  show ""
  show "Launch-to-capture skew of paths between the core clocks (ps)"
  show [format "%-9s %-9s %-6s %6s %7s %8s %8s %6s" Launch Capture Check Paths Outputs Min Max Over]
  foreach row $crossing_rows {
    lassign $row launch capture check count outputs low high over
    if {$count} {
      show [format "%-9s %-9s %-6s %6d %7d %8.1f %8.1f %6d" $launch $capture $check $count $outputs $low $high $over]
    } else {
      show [format "%-9s %-9s %-6s %6d %7d %8s %8s %6d" $launch $capture $check $count $outputs - - $over]
    }
  }
  show "Common-path credit added to $credited paths that it could bring within the limit."
  puts "[elapsed] measured the crossing paths"
}

# Measure the tree at SS without derates against the target window
if {$mode eq "func" && $corner eq "SS"} {
  unset_timing_derate
  measure_sinks
  report_insertion "Clock arrival at register clock pins from the $clock_port pin, $session, without derate"
  set arrivals {}
  set outside 0
  foreach instance [array names sink] {
    lassign $sink($instance) - - - early late
    lappend arrivals $early $late
    if {$early < $window_low || $late > $window_high} {
      incr outside
    }
  }
  show [format "Every core sink without derate: %.1f to %.1f ps, %d of %d outside the %s to %s ps window" \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $outside [array size sink] $window_low $window_high]
}

close $summary
puts $results "DONE"
close $results
puts "[elapsed] done"
