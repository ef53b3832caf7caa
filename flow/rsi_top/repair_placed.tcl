# rsi_top repair after detailed placement

# Buffer test_mode
# The functional constraints hold test_mode at 0, so the stock repair leaves
# its net to the division gates, the test muxes and the reset bypasses
# unbuffered (2.74 ns of slew at SS). Its case analysis is lifted while the
# net is repaired, as in shift mode, where it is held at 1.
# The root muxes are kept out of timing repair, and repair_design stops
# (RSZ-3006) when it would put a buffer ahead of their test_mode pins, so
# they are released for this repair alone.
set root_muxes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *_mux.u_mux [$inst getName]] && [$inst isDoNotTouch]} {
    lappend root_muxes [list $inst [[$inst getMaster] getName]]
    $inst setDoNotTouch 0
  }
}
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design -verbose
set_case_analysis 0 [get_ports test_mode]
foreach item $root_muxes {
  lassign $item inst master
  $inst setDoNotTouch 1
  if {[[$inst getMaster] getName] ne $master} {
    utl::warn FLW 934 "repair_design resized [$inst getName] to [[$inst getMaster] getName], put back to $master."
    $inst swapMaster [[ord::get_db] findMaster $master]
  }
}
set test_mode [[[ord::get_db_block] findBTerm test_mode] getNet]
utl::info FLW 933 "test_mode drives [llength [$test_mode getITerms]] pins after repair."

# The common repair: scan_en, setup, legalization
source $::env(RSI_ROOT)/flow/lib/repair_placed.tcl
