# rsi_top global routing hook
# The routing layers are set again here, since FASTROUTE_TCL is read only
# at the floorplan stage.
source $::env(RSI_ROOT)/flow/rsi_top/route.tcl

# Give global routing 50 rounds to remove overflow
# In 30 rounds the overflow of the repaired RTL fell to 702 by round 20 and
# rose again to 3,232 by round 30 (route 09).
set ::env(GLOBAL_ROUTE_ARGS) "-congestion_iterations 50 -congestion_report_iter_step 5 -verbose"

# Take the non-default rules off the clock nets
# With the trunk rule of the tree stage (twice the width and spacing) and
# the tree builder's rules, global routing did not converge: after three
# rounds of 30 extra iterations it was still dropping rules one net at a
# time (GRT-0273), around the west end of the spine channel where the queue
# buses enter the partitions. On M6 and M7 the default width keeps the
# trunk's resistance at about 12 ohm/um.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
utl::info FLW 976 "Non-default rules taken off $cleared nets."

# Route the nets between clock buffers once before the congestion rounds
# Global routing keeps clock nets on M6 and M7 in its first pass, but its
# rounds that remove overflow reroute them on any layer: in route 03 the
# trunk took 305 um for a 123 um run, 100 um of it on M2 to M4, and the
# clk_div2 root and group nets took 180 to 220 um on M4 and M5. A first pass
# without those rounds (7 s) routes every such net on M6 and M7 along its
# shortest tree. Their guides are kept here and put back after the full
# routing and its repairs (flow/rsi_top/global_route_post.tcl), so that the
# detailed router follows them.
global_route -congestion_iterations 0 -allow_congestion
set ::rsi_clock_guides [dict create]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match rsi_* [$net getName]]} continue
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set via [$guide getViaLayer]
    lappend guides [list [[$guide getLayer] getName] [expr {$via eq "NULL" ? "" : [$via getName]}] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isConnectedToTerm]]
  }
  if {[llength $guides] > 0} {
    dict set ::rsi_clock_guides [$net getName] $guides
  }
}
utl::info FLW 979 "Guides of [dict size $::rsi_clock_guides] clock nets kept from the first pass."

# Repair setup only after global routing, for a bounded number of moves
# Hold was repaired after the tree with the fast corner alone; this session
# holds both corners, whose divided clocks carry the slow latency at FF.
# Each move took about 15 s here, and the worst paths (the queue
# controller's window scan into ws_slot) are long in logic, so the rest is
# left to the ECO stage and to the run record.
rename ::repair_timing_helper ::rsi_stock_repair_timing_helper
proc ::repair_timing_helper {args} {
  ::rsi_stock_repair_timing_helper -setup -max_iterations 60 {*}$args
}
