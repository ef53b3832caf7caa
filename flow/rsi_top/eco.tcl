# rsi_top timing ECO step
# Each repair step runs with one corner loaded, reads the parasitics that
# the extract step wrote from 5_3_routed.odb, and writes its routed result
# back to 5_3_routed.odb.
source $::env(SCRIPTS_DIR)/load.tcl
set step $::env(RSI_ECO_STEP)

# Shift mode's steps read sign-off's shift constraints alone
# In route 04, shift mode missed hold at FF by 17.5 ps at the RRC's port
# registers from rrc_data: shift mode times the functional inputs against
# scan_clk's mean arrival over all registers, which the func session below
# can only approximate with clk_core's, about 20 ps later. The shift
# constraints read over the func ones crashed the timer, so eco.sh puts a
# copy of them beside the database and the session reads only that.
set shift [expr {$step in {shift_hold shift_hold_again report_shift}}]
if {$shift} {
  set ::clock_tree_built 1
  load_design 5_3_routed.odb 5_3_routed_shift.sdc
} else {
  load_design 5_3_routed.odb 5_3_routed.sdc
}
set_dont_use $::env(DONT_USE_CELLS)
set spef $::env(RESULTS_DIR)/5_3_routed.spef

# Extract with the platform's via resistances, as sign-off does
# Extraction fills only the database, so this session reports no slack.
if {$step eq "extract"} {
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  exit
}

if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 971 "An ECO step needs one corner, not $::env(CORNERS)"
}
set corner $::env(CORNERS)

set label [expr {$shift ? "shift" : $corner}]
set ::clock_tree_built 1
if {!$shift} {
  # Read the constraints as the tree stage reads them
  # scan_en is free so that shift paths into SI get hold repair, the ring
  # crossings are hold paths as in shift mode, and the scan inputs and ring
  # inputs are timed against clk_core as shift mode times them against
  # scan_clk.
  read_sdc $::env(RSI_FLOW_SDC)
  unset_case_analysis [get_ports scan_en]
  set core_clocks [get_clocks {clk_core clk_div2 clk_div4}]
  unset_path_exceptions -hold -from [get_clocks clk_ring] -to $core_clocks
  unset_path_exceptions -hold -from $core_clocks -to [get_clocks clk_ring]
  set scan_inputs [get_ports {scan_in[*]}]
  unset_case_analysis $scan_inputs
  set_input_delay {*}[at_mean_arrival clk_core] -min 0 $scan_inputs
  set_input_delay {*}[at_mean_arrival clk_core] -max 0 $scan_inputs
  set_input_delay {*}[at_mean_arrival clk_core] -min 0 -add_delay [get_ports {ring_in_*}]
  # Time the functional outputs for hold against clk_core as well, as shift
  # mode times them against scan_clk: ring_out_valid missed output hold by
  # 59.5 ps at shift FF in sign-off 03, unseen by a repair against clk_ring.
  set_output_delay {*}[at_mean_arrival clk_core] -min 0 -add_delay \
    [get_ports {fr_ready map*_valid map*_data[*] map*_line[*] map*_sop ring_out_*}]
  # And the functional inputs: rrc_data missed input hold at the RRC's port
  # registers in shift mode by 37.1 ps at FF (33 endpoints) in route 04's
  # first sign-off pass, timed only against clk_div4's mean here.
  set_input_delay {*}[at_mean_arrival clk_core] -min 0 -add_delay \
    [get_ports {fr_valid fr_data[*] fr_line[*] fr_sop fr_eop rrc_* map*_ready align}]
}
read_spef $spef

# Repair hold, stepping round two faults of the resizer
# As in flow/rsi_top/hold.tcl, and also past RSZ-3009 (insert_buffer failed
# on a driver with no loads left), which hold repair on the routed top met
# again and again. The cell and net named are left alone and the repair run
# again, up to five times; whatever then misses is padded by rsi_pad_hold.
proc rsi_repair_hold_routed {margin percent} {
  for {set attempt 0} {$attempt < 5} {incr attempt} {
    # The error's text reaches only the log, so the log is read back
    utl::teeStringBegin
    set failed [catch {repair_timing -hold -hold_margin $margin -max_buffer_percent $percent -verbose} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    # The buffer bound ends the repair, which keeps what it inserted
    if {$message eq "RSZ-0060"} {
      utl::warn FLW 978 "Hold repair stopped at its bound of $percent% new buffers."
      return
    }
    if {$message eq "ODB-1200"
        && [regexp {Load pin '([^']+)/[^/']+' is not connected to net '([^']+)'} $log -> inst net]} {
      set_dont_touch [get_nets $net]
    } elseif {$message eq "RSZ-3009"
        && [regexp {insert_buffer failed on drvr_pin '([^']+)/([^/']+)'} $log -> inst pin]} {
      set_dont_touch [get_nets -of_objects [get_pins $inst/$pin]]
    } else {
      error $message
    }
    utl::warn FLW 973 "Hold repair stopped at $inst ($message), which is now left alone with its net."
    set_dont_touch [get_cells $inst]
  }
  utl::warn FLW 975 "Hold repair stopped five times on the resizer's faults; the rest is padded."
}

# Pad each endpoint that still misses hold with a buffer ahead of its pin
proc rsi_pad_hold {margin passes} {
  set block [ord::get_db_block]
  for {set pass 0} {$pass < $passes} {incr pass} {
    # with_output_to_variable catches nothing inside a proc here, so the
    # report goes through a file
    set file $::env(RESULTS_DIR)/5_4_eco_hold_pad.rpt
    report_checks -path_delay min -format end -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $margin > $file
    set stream [open $file]
    set text [read $stream]
    close $stream
    set pins {}
    foreach line [split $text "\n"] {
      if {[regexp {^(\S+/\S+) \(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+)} $line -> pin slack]} {
        dict set pins $pin $slack
      }
    }
    utl::info FLW 977 "Hold pad pass $pass: [dict size $pins] endpoints under $margin ps."
    if {[dict size $pins] == 0} {
      return
    }
    set index 0
    dict for {pin slack} $pins {
      lassign [split $pin /] inst_name pin_name
      set iterm [[$block findInst $inst_name] findITerm $pin_name]
      lassign [$iterm getAvgXY] found x y
      set name rsi_hold_pad_${pass}_$index
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [[$iterm getNet] getName] -load_pins [list $pin] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name $name -net_name ${name}_net
      incr index
    }
  }
}

proc rsi_slacks {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "ECO %s setup: %.1f ps" $label $setup]
  puts [format "ECO %s hold: %.1f ps" $label $hold]
  puts [format "ECO %s hold endpoints under 0: %d" $label \
    [sta::endpoint_violation_count min]]
  return [list $setup $hold]
}

lassign [rsi_slacks $label] setup hold
if {[string match report_* $step]} {
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
  exit
}

# Record every cell's master and place before the repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair the step's own check, with the fillers out of the way
set hold_margin $::env(RSI_ECO_HOLD_MARGIN)
set changed_flag [open $::env(RESULTS_DIR)/5_4_eco_changed w]
if {[string match *hold* $step] && $hold >= $hold_margin} {
  utl::info FLW 972 "ECO $step: nothing to repair at $corner."
  puts $changed_flag 0
  close $changed_flag
  exit
}
remove_fillers
global_route -start_incremental
if {[string match *hold* $step]} {
  rsi_repair_hold_routed $hold_margin 10
  rsi_pad_hold $hold_margin 4
} else {
  # Slew and capacitance first: in sign-off 03, 52 pins missed the slew
  # limit at SS, most of them inputs of buffers that repair at global
  # routing had inserted for capacitance, driven over long routed nets.
  # With a 20% margin: without one, 30 pins still read over the 320 ps
  # limit at SS in sign-off after this step in route 04 (worst 431.7 ps at
  # a wire repeater's input), the routed nets being slower than the
  # extraction that the step read before it placed its buffers.
  repair_design -slew_margin 20 -cap_margin 20 -verbose
  # Each move takes several seconds on the routed top, so the moves are
  # bounded as after global routing
  if {[sta::worst_slack_cmd max] < 0.0} {
    repair_timing -setup -max_iterations 60 -verbose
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
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 941 "ECO $step changed [dict size $touched] nets."
if {[dict size $touched] == 0} {
  puts $changed_flag 0
  close $changed_flag
  exit
}
global_route -end_incremental

# Route the changed nets and fill again
# Detailed routing of an ECO on the routed top stopped ten minutes in with
# DRT-1231 (a pin without an access point, u_packer.entry_data[38]/SI in
# route 03) on a pin whose net kept its wires. The wires of each such pin's
# net are then taken off too, and routing runs again on the kept guides, up
# to four times.
proc rsi_route_eco {step} {
  set block [ord::get_db_block]
  for {set attempt 0} {$attempt < 4} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_${step}_drc.rpt \
      -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {$message ne "DRT-1231" || [llength $pins] == 0} {
      error $message
    }
    foreach {match pin} $pins {
      # The router prints the name as the database holds it, brackets
      # escaped; in route 04 a lookup without the escapes found nothing
      set slash [string last / $pin]
      set name [string range $pin 0 [expr {$slash - 1}]]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $name]]
      }
      if {$inst eq "NULL"} {
        error "DRT-1231 names $pin, whose instance is not in the database"
      }
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      utl::warn FLW 984 "ECO routing found no access point at $pin; its net's wires are taken off and routing runs again."
    }
  }
  utl::error FLW 985 "ECO routing stopped four times on DRT-1231."
}
rsi_route_eco $step
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_3_routed.odb
puts $changed_flag 1
close $changed_flag
