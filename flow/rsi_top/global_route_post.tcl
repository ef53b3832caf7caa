# rsi_top global routing, after the routing and its repairs
# Put back the guides of the clock nets that flow/rsi_top/global_route.tcl
# kept from the first pass, so that the detailed router routes them on M6
# and M7 along their shortest trees (see there).
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set restored 0
dict for {name guides} $::rsi_clock_guides {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 980 "Clock net $name, kept after the first pass, is gone."
  }
  $net clearGuides
  foreach guide $guides {
    lassign $guide layer via x0 y0 x1 y1 term
    set via_layer [expr {$via eq "" ? "NULL" : [$tech findLayer $via]}]
    set new [odb::dbGuide_create $net [$tech findLayer $layer] $via_layer \
      [odb::new_Rect $x0 $y0 $x1 $y1] 0]
    $new setIsConnectedToTerm $term
  }
  incr restored
}
utl::info FLW 981 "Guides of $restored clock nets put back."

# The flow wrote its guide file before this hook; write it again
write_guides $::env(RESULTS_DIR)/route.guide
