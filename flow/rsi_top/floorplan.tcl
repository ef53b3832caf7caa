# rsi_top floorplan
source $::env(RSI_ROOT)/flow/lib/macros.tcl
source $::env(RSI_ROOT)/flow/lib/scan.tcl

# Swap in scan flops before placement, so that placed timing includes them
rsi_swap_scan_flops scan_en

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_xlo [expr {double([$core xMin]) / $units}]
set core_xhi [expr {double([$core xMax]) / $units}]
set core_ylo [expr {double([$core yMin]) / $units}]
set core_yhi [expr {double([$core yMax]) / $units}]

# Spine at mid-height
set spine 12.0
set middle [expr {($core_ylo + $core_yhi) / 2.0}]
set spine_lo [expr {$middle - $spine / 2.0}]
set spine_hi [expr {$middle + $spine / 2.0}]

# Partitions, 2 x 2 in the east, pin edges facing the spine
# The upper row is placed R0 and the lower row MX. The ring passes the
# partitions in turn, so partition 3 sits below partition 0. Each placement
# snaps to the rows, and x also to the M5 tracks of the partition's pins,
# so every gap is aimed a little short and snapped back up to at most 12 um.
set gap 12.0
set east_margin 10.0
set partitions [rsi_macros rsi_line_group]
set width [expr {double([[[lindex $partitions 0] getMaster] getWidth]) / $units}]
set height [expr {double([[[lindex $partitions 0] getMaster] getHeight]) / $units}]
set west_x [expr {$core_xhi - $east_margin - 2 * $width - $gap}]
set lower [rsi_place_macro [lindex $partitions 3] $west_x [expr {$spine_lo - $height}] MX 0 0.048]
lassign $lower west_x lower_y
set east_x [expr {$west_x + $width + $gap - 0.43}]
set spine_lo [expr {$lower_y + $height}]
set spine_hi [expr {$spine_lo + $spine}]
foreach partition [lrange $partitions 0 2] spot [list \
  [list $west_x $spine_hi R0] [list $east_x $spine_hi R0] [list $east_x $lower_y MX]] {
  lassign $spot x y orient
  set placed [rsi_place_macro $partition $x $y $orient 0 0.048]
  utl::info FLW 921 "Placed [$partition getName] at $placed $orient."
}
utl::info FLW 921 "Placed [[lindex $partitions 3] getName] at $lower MX."

# Queue banks, two rows of four in the west, in facing pairs
# The first bank of a pair is mirrored so that its pins face those of the
# second across a shared channel.
set channel 14.0
set pair_gap 4.0
set banks [rsi_macros fakeram7_256x256]
set bank_width [expr {double([[[lindex $banks 0] getMaster] getWidth]) / $units}]
set bank_height [expr {double([[[lindex $banks 0] getMaster] getHeight]) / $units}]
set first_x [expr {$core_xlo + 4.0}]
foreach row {lower upper} {
  set y [expr {$row eq "lower" ? $spine_lo - $bank_height : $spine_hi + 2.16 - 0.27}]
  set x $first_x
  foreach orient {MY R0 MY R0} {
    set banks [lassign $banks bank]
    set placed [rsi_place_macro $bank $x $y $orient]
    utl::info FLW 921 "Placed [$bank getName] at $placed $orient."
    set x [expr {[lindex $placed 0] + $bank_width + ($orient eq "MY" ? $channel : $pair_gap)}]
  }
}

# Keep the global placer out of the channels between the partitions
# The partitions block M1 to M6, so every west to east wire of the top
# enters the spine channel at the partitions' west edge. Left free, the
# placer put about 9,000 cells into the spine channel east of that edge and
# into the channel between the partition columns, and their wiring to the
# west overflowed global routing in a cut at the channel's entrance
# (route 09). Soft blockages leave these channels to the wires that must
# run there, and to the buffers that repair and the clock tree put on them,
# which legalization still places.
set box_of {}
foreach partition $partitions {
  set box [$partition getBBox]
  lappend box_of [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
lassign [lindex $box_of 0] p0_xlo p0_ylo p0_xhi p0_yhi
lassign [lindex $box_of 1] p1_xlo p1_ylo p1_xhi p1_yhi
lassign [lindex $box_of 2] p2_xlo p2_ylo p2_xhi p2_yhi
lassign [lindex $box_of 3] p3_xlo p3_ylo p3_xhi p3_yhi
foreach {name xlo ylo xhi yhi} [list \
  spine $p3_xlo $p3_yhi $p1_xhi $p0_ylo \
  columns $p3_xhi $p3_ylo $p2_xlo $p0_yhi] {
  set blockage [odb::dbBlockage_create $block $xlo $ylo $xhi $yhi]
  $blockage setSoft
  utl::info FLW 933 [format "Soft placement blockage over the %s channel: (%.3f %.3f) to (%.3f %.3f) um." \
    $name [expr {double($xlo) / $units}] [expr {double($ylo) / $units}] \
    [expr {double($xhi) / $units}] [expr {double($yhi) / $units}]]
}
