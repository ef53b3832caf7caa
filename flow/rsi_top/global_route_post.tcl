# rsi_top global routing, after the routing and its repairs
# Put back the guides of the clock nets that flow/rsi_top/global_route.tcl
# kept from the first pass, so that the detailed router routes them on M6
# and M7 along their shortest trees (see there).
set tech [ord::get_db_tech]
set block [ord::get_db_block]

# Areas that a macro blocks, layer by layer, 1 um in from its edges so
# that the stacks down to its own pins stay allowed
# The first pass allows overflow, and in route 04 it ran the clk_div2
# group net rsi_div2_branch_group_1_net 13 um over a partition on M6,
# which the partition fills: the detailed router left two shorts with the
# partition's M6 straps. A net whose first-pass guides cross a macro on a
# layer that the macro obstructs keeps the full routing's guides instead.
set blocked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set layers {}
  foreach obstruction [$master getObstructions] {
    set layer [$obstruction getTechLayer]
    if {$layer ne "NULL" && [$layer getName] ni $layers} {
      lappend layers [$layer getName]
    }
  }
  set box [$inst getBBox]
  set inset 1000
  lappend blocked [list $layers [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
    [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}] [$inst getName]]
}
proc rsi_guide_blocked {guide blocked} {
  lassign $guide layer via x0 y0 x1 y1
  foreach area $blocked {
    lassign $area layers bx0 by0 bx1 by1 inst
    if {$layer in $layers && $x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return $inst
    }
  }
  return ""
}

set restored 0
set refused 0
dict for {name guides} $::rsi_clock_guides {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 980 "Clock net $name, kept after the first pass, is gone."
  }
  set crossed ""
  foreach guide $guides {
    set crossed [rsi_guide_blocked $guide $blocked]
    if {$crossed ne ""} {
      utl::warn FLW 986 "Clock net $name crossed $crossed on [lindex $guide 0] in the first pass; it keeps the guides of the full routing."
      break
    }
  }
  if {$crossed ne ""} {
    incr refused
    continue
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
utl::info FLW 981 "Guides of $restored clock nets put back, $refused left with the full routing's."

# The flow wrote its guide file before this hook; write it again
write_guides $::env(RESULTS_DIR)/route.guide
