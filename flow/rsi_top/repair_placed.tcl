# rsi_top repair after detailed placement

# Buffer test_mode
# The functional constraints hold test_mode at 0, so the stock repair leaves
# its net to the division gates, the test muxes and the reset bypasses
# unbuffered (2.74 ns of slew at SS). Its case analysis is lifted while the
# net is repaired, as in shift mode, where it is held at 1.
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design -verbose
set_case_analysis 0 [get_ports test_mode]
set test_mode [[[ord::get_db_block] findBTerm test_mode] getNet]
utl::info FLW 933 "test_mode drives [llength [$test_mode getITerms]] pins after repair."

# The common repair: scan_en, setup, legalization
source $::env(RSI_ROOT)/flow/lib/repair_placed.tcl
