# rsi_top clock tree preparation: the common preparation, then the trunks
source $::env(RSI_ROOT)/flow/lib/cts_prepare.tcl
source $::env(RSI_ROOT)/flow/rsi_top/clock_tree.tcl
rsi_build_trunks
