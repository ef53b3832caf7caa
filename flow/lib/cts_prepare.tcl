# Clock tree preparation

# Take the SRAM clock pins off their nets until the tree is built
# The tree builder would put the SRAMs on a macro tree of their own, which
# clocks them well ahead of the registers around them. They are hung on the
# nearest leaf of the register tree afterwards.
set ::rsi_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fakeram* [$master getName]]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set net [$clock_pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 920 "SRAM [$inst getName] has no clock net"
  }
  lappend ::rsi_sram_clocks [list [$inst getName] [$net getName]]
  $clock_pin disconnect
}
utl::info FLW 921 "Took [llength $::rsi_sram_clocks] SRAM clock pins off the tree."

# Release the test muxes at the clock roots to the tree builder
# Placement keeps them out of timing repair, but the tree builder must
# buffer their inputs and split their loads.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch] && [string match *_mux.u_mux [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
