# Timing ECO on the routed database
# With RSI_ECO_STEP = extract, extracts 5_3_routed.odb, the routed and
# filled block, and notes whether timing misses. With repair, it repairs the
# misses on those parasitics, routes the changed nets again and writes
# 5_route.odb for the final stage.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_routed.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)

# Read the constraints with the tree built, and free scan_en so that the
# shift paths into SI are repaired too
set ::clock_tree_built 1
read_sdc $::env(RSI_FLOW_SDC)
unset_case_analysis [get_ports scan_en]
# In shift mode clk_ring and the core clocks are all scan_clk, so the ring
# crossings are hold paths there: time them for hold here too.
set core_clocks [get_clocks {clk_core clk_div2 clk_div4}]
unset_path_exceptions -hold -from [get_clocks clk_ring] -to $core_clocks
unset_path_exceptions -hold -from $core_clocks -to [get_clocks clk_ring]
# Shift mode times the ring inputs against scan_clk at the core registers'
# mean arrival, and the ring tree is not exactly as late as the core tree at
# every corner, so their hold is checked against clk_core here as well.
set ring_inputs [get_ports -quiet {ring_in_*}]
if {[llength $ring_inputs] > 0} {
  set_input_delay {*}[at_mean_arrival clk_core] -min 0 -add_delay $ring_inputs
}

# Slew margin in percent under the 320 ps sign-off limit, for the new wires
set ::rsi_slew_margin 15

# Extract in a session of its own, because extraction drops the router's
# patches from the database in memory
set spef $::env(RESULTS_DIR)/5_3_routed.spef
if {$::env(RSI_ECO_STEP) eq "extract"} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef

  # Time the written parasitics
  # extract_parasitics leaves the timer without them, so the slack that this
  # session reported before was that of wires with their pin loads only.
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
    puts [format "ECO %s: setup %.1f ps, hold %.1f ps" $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
  set hold_margin $::env(RSI_ECO_HOLD_MARGIN)

  # Count pins within the slew margin of the 320 ps limit at any corner
  set_max_transition [expr {320.0 * (1.0 - $::rsi_slew_margin / 100.0)}] [current_design]
  set slew_pins [sta::max_slew_violation_count]
  puts [format "ECO slew: %d pins over %.0f ps" $slew_pins [expr {320.0 * (1.0 - $::rsi_slew_margin / 100.0)}]]
  set needed [expr {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < $hold_margin || $slew_pins > 0}]

  # A block whose flow leaves hold unrepaired (a negative HOLD_SLACK_MARGIN)
  # gets its report here but no ECO
  if {$::env(HOLD_SLACK_MARGIN) < 0} {
    utl::info FLW 943 "Timing repair is off for $::env(DESIGN_NAME), no ECO."
    set needed 0
  }
  set flag [open $::env(RESULTS_DIR)/5_3_eco_needed w]
  puts $flag $needed
  close $flag
  exit
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
  puts [format "ECO %s on the extracted parasitics: setup %.1f ps, hold %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
set hold_margin $::env(RSI_ECO_HOLD_MARGIN)

# Record every cell's master and place before the repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair with the fillers out of the way
remove_fillers
global_route -start_incremental
repair_design -slew_margin $::rsi_slew_margin -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
repair_timing -setup -verbose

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
utl::info FLW 941 "ECO changed [dict size $touched] nets."
if {[dict size $touched] == 0} {
  utl::info FLW 942 "Nothing to route again, the routed database stands."
  exit
}
global_route -end_incremental

# Route the changed nets and fill again
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
