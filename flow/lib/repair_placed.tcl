# Repair after detailed placement

# Buffer the scan enable
# The functional constraints hold scan_en at 0, so the stock repair leaves
# its net to every scan flop unbuffered. The case analysis is lifted while
# the net is repaired, as in shift mode, where scan_en switches.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -verbose
set_case_analysis 0 [get_ports scan_en]
set scan_enable [[[ord::get_db_block] findBTerm scan_en] getNet]
utl::info FLW 931 "scan_en drives [llength [$scan_enable getITerms]] pins after repair."

# Repair setup on every violating endpoint, then legalize again
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
optimize_mirroring
global_connect
utl::info FLW 930 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement
report_worst_slack -max
report_tns
