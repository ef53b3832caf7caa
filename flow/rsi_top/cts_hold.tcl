# rsi_top hold repair after the clock tree, fast corner alone
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set_dont_use $::env(DONT_USE_CELLS)
if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 970 "Hold repair needs one corner, not $::env(CORNERS)"
}

# Read the constraints as the tree stage reads them
# scan_en is free so that shift paths into SI get hold repair, the ring
# crossings are hold paths as in shift mode, and the scan inputs are timed
# against clk_core as shift mode times them against scan_clk.
set ::clock_tree_built 1
read_sdc $::env(RSI_FLOW_SDC)
unset_case_analysis [get_ports scan_en]
set core_clocks [get_clocks {clk_core clk_div2 clk_div4}]
unset_path_exceptions -hold -from [get_clocks clk_ring] -to $core_clocks
unset_path_exceptions -hold -from $core_clocks -to [get_clocks clk_ring]
set scan_inputs [get_ports {scan_in[*]}]
unset_case_analysis $scan_inputs
set_input_delay {*}[at_mean_arrival clk_core] -min 0 $scan_inputs
set_input_delay {*}[at_mean_arrival clk_core] -max 0 $scan_inputs
# Time the functional outputs for hold against clk_core as well, as shift
# mode times them against scan_clk: ring_out_valid missed output hold by
# 59.5 ps at shift FF in sign-off 03, unseen by a repair against clk_ring.
set_output_delay {*}[at_mean_arrival clk_core] -min 0 -add_delay \
  [get_ports {fr_ready map*_valid map*_data[*] map*_line[*] map*_sop ring_out_*}]
estimate_parasitics -placement
report_worst_slack -min
report_tns -min

# Repair hold with the flow's margin
source $::env(RSI_ROOT)/flow/rsi_top/hold.tcl
rsi_repair_hold $::env(HOLD_SLACK_MARGIN) 10
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min
report_tns -min
orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
orfs_write_db $::env(RESULTS_DIR)/4_2_cts_hold.odb
