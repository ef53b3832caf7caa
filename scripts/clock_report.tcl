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

# Skew of every ratio-crossing pair of registers
# A pair's skew is its capture clock arrival less its launch clock arrival,
# late launch against early capture for setup and early launch against late
# capture for hold, with the common-path credit at the last pin that both
# clock paths pass, as for the skew within a clock. Every register of the
# launch clock in the fan-in of a crossing endpoint is judged, because a
# path's skew depends only on its two clock pins, and the worst-slack path
# into an endpoint need not start at the latest or earliest register.

# Common-path credit of a pair, from the traced clock paths
proc pair_credit {launch_instance capture_instance} {
  set shared ""
  foreach launch_step $::chain($launch_instance) capture_step $::chain($capture_instance) {
    if {$launch_step ne $capture_step} {
      break
    }
    set shared $launch_step
  }
  if {$shared eq ""} {
    error "the clock paths of $launch_instance and $capture_instance share no pin"
  }
  return [list [expr {$::node_late($shared) - $::node_early($shared)}] $shared]
}

# Credit that OpenSTA takes on reported paths: {endpoint {credit launch_arrival capture_arrival}}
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

# Instances of the launch clock's registers in the fan-in of an endpoint
proc fanin_registers {endpoint launch} {
  set key "$launch,[get_full_name $endpoint]"
  if {[info exists ::fanin($key)]} {
    return $::fanin($key)
  }
  set found [dict create]
  foreach start [get_fanin -to $endpoint -flat -startpoints_only] {
    set instance [get_full_name [$start instance]]
    if {[info exists ::sink($instance)] && [lindex $::sink($instance) 1] eq $launch} {
      dict set found $instance 1
    }
  }
  set ::fanin($key) [dict keys $found]
  return $::fanin($key)
}

if {$mode eq "func"} {
  set crossing_rows {}
  set checked_credits 0
  set untimed_pairs 0
  set over_file [open $out/crossing_pairs_over.txt w]
  puts $over_file "# launch capture check skew_ps credit_ps shared_pin"
  foreach launch $clocks {
    # Take the launch registers from the measured sinks, because
    # all_registers -clock clk_core also returns those of the divided clocks.
    set launch_pins [lmap instance [dict get $sinks_of $launch] {sta::find_pin [lindex $sink($instance) 0]}]
    foreach capture $clocks {
      if {$launch eq $capture} {
        continue
      }
      foreach {side check} {max setup min hold} {
        # Find the endpoints that a path from the launch clock reaches
        set ends {}
        set outputs 0
        foreach end [find_timing_paths -path_delay $side -from $launch_pins -to [get_clocks $capture] \
            -group_path_count 1000000 -endpoint_path_count 1] {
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
          set capture_instance [get_full_name [$capture_pin instance]]
          set launch_instance [get_full_name [[get_property $end startpoint] instance]]
          foreach instance [list $launch_instance $capture_instance] {
            if {![info exists sink($instance)]} {
              error "no clock arrival measured at $instance, on a path from $launch to $capture"
            }
          }
          lappend ends [list $end $endpoint $launch_instance $capture_instance]
        }

        # Check the credit against OpenSTA's on the worst-slack paths nearest the limit
        # This comes first, because a later path search frees these path ends.
        set sample [lrange [lsort -real -decreasing -index 1 [lmap item $ends {
          lassign $item end - launch_instance capture_instance
          lassign $sink($launch_instance) - - - launch_early launch_late
          lassign $sink($capture_instance) - - - capture_early capture_late
          list $item [expr {$side eq "max" ? $launch_late - $capture_early : $capture_late - $launch_early}]
        }]] 0 49]
        if {[llength $sample]} {
          set credits [common_path_credits [lmap row $sample {lindex $row 0 0}]]
          foreach row $sample {
            lassign [lindex $row 0] end endpoint launch_instance capture_instance
            set name [get_full_name $endpoint]
            if {![dict exists $credits $name]} {
              error "no report of the path to $name in $out/credit.json"
            }
            lassign [dict get $credits $name] reported - -
            set credit [lindex [pair_credit $launch_instance $capture_instance] 0]
            if {$side eq "min"} {
              set credit [expr {-$credit}]
            }
            if {abs($credit - $reported) > max(0.5, 0.01 * abs($reported))} {
              error [format "the common-path credit of %s to %s is %.1f ps from the clock paths but %.1f ps in OpenSTA's report" \
                $launch_instance $capture_instance $credit $reported]
            }
            incr checked_credits
          }
        }

        # Judge every launch register in each endpoint's fan-in
        set pairs 0
        set over {}
        set low ""
        set high ""
        foreach item $ends {
          lassign $item end endpoint path_launch capture_instance
          set starts [fanin_registers $endpoint $launch]
          if {$path_launch ni $starts} {
            error "the fan-in of [get_full_name $endpoint] misses $path_launch, where its worst path starts"
          }
          lassign $sink($capture_instance) - - - capture_early capture_late
          foreach launch_instance $starts {
            lassign $sink($launch_instance) - - - launch_early launch_late
            lassign [pair_credit $launch_instance $capture_instance] credit shared
            if {$side eq "max"} {
              set skew [expr {$capture_early - $launch_late + $credit}]
            } else {
              set skew [expr {$capture_late - $launch_early - $credit}]
            }
            incr pairs
            if {abs($skew) > $crossing_limit} {
              lappend over [list $launch_instance $capture_instance $endpoint $skew $credit $shared]
            }
            if {$low eq "" || $skew < $low} {
              set low $skew
              set low_pair "$launch_instance to $capture_instance"
            }
            if {$high eq "" || $skew > $high} {
              set high $skew
              set high_pair "$launch_instance to $capture_instance"
            }
          }
        }

        # Hold each pair over the limit to a timed path between its registers
        # A search per pair is slow, so past the first 200 a pair counts as
        # over without one.
        set over_count 0
        set searched 0
        foreach item [lsort -real -decreasing -index 3 [lmap item $over {linsert $item 3 [expr {abs([lindex $item 3])}]}]] {
          lassign $item launch_instance capture_instance endpoint - skew credit shared
          if {[incr searched] > 200} {
            incr over_count
            puts $over_file [format "%s %s %s %.1f %.1f %s not searched" $launch_instance $capture_instance $check $skew $credit $shared]
            continue
          }
          set timed [find_timing_paths -path_delay $side -from [sta::find_pin [lindex $sink($launch_instance) 0]] \
            -to $endpoint -endpoint_path_count 1]
          if {![llength $timed]} {
            incr untimed_pairs
            puts $over_file [format "%s %s %s %.1f %.1f %s untimed" $launch_instance $capture_instance $check $skew $credit $shared]
            continue
          }
          incr over_count
          puts $over_file [format "%s %s %s %.1f %.1f %s" $launch_instance $capture_instance $check $skew $credit $shared]
        }

        lappend crossing_rows [list $launch $capture $check $pairs [llength $ends] $outputs $low $high $over_count]
        if {$pairs} {
          set worst_pair [expr {abs($low) > abs($high) ? $low_pair : $high_pair}]
          set detail [format "%d register pairs into %d endpoints, %.1f to %.1f ps, %d over %.0f ps, worst %s" \
            $pairs [llength $ends] $low $high $over_count $crossing_limit $worst_pair]
        } else {
          set detail "no register-to-register path"
        }
        flat_result [expr {$over_count == 0}] "$session $launch->$capture $check skew" $detail
      }
    }
  }
  close $over_file
  show ""
  show "Launch-to-capture skew of register pairs between the core clocks (ps)"
  show [format "%-9s %-9s %-6s %7s %9s %7s %8s %8s %6s" Launch Capture Check Pairs Endpoints Outputs Min Max Over]
  foreach row $crossing_rows {
    lassign $row launch capture check pairs endpoints outputs low high over
    if {$pairs} {
      show [format "%-9s %-9s %-6s %7d %9d %7d %8.1f %8.1f %6d" $launch $capture $check $pairs $endpoints $outputs $low $high $over]
    } else {
      show [format "%-9s %-9s %-6s %7d %9d %7d %8s %8s %6d" $launch $capture $check $pairs $endpoints $outputs - - $over]
    }
  }
  show "Common-path credit taken from the clock paths on every pair, and found equal to OpenSTA's on $checked_credits worst-slack paths."
  show "Pairs over the limit with no timed path between their registers, not judged: $untimed_pairs."
  puts "[elapsed] measured the crossing pairs"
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
