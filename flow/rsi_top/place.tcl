# rsi_top scan stitching after global placement
source $::env(RSI_ROOT)/flow/lib/scan.tcl

# Stitch the top's own four chains by location, in 10 um bands
rsi_stitch_chains 4 10.0

# Give the partitions' chains a port buffer at each scan input as well
# Their scan inputs pass straight from the top's ports to the partitions'
# pins, and the functional constraints hold them at 0, so the flow's port
# buffering skips them.
set block [ord::get_db_block]
for {set k 4} {$k < 20} {incr k} {
  set port "scan_in\[$k\]"
  set loads [lmap iterm [[rsi_port_net $port] getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : [continue]}
  }]
  set buffered [rsi_scan_source $port]
  foreach iterm $loads {
    $iterm connect $buffered
  }
  utl::info FLW 932 "Port buffer at $port for [llength $loads] partition pin(s)."
}

# Connect the supplies of the cells added since the power grid
global_connect

# Keep timing repair off the test muxes at the clock roots
# Placement repair cloned a root mux to split the partitions' clock load,
# which left the tree builder two roots to balance by delay chains.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *_mux.u_mux [$inst getName]]} {
    $inst setDoNotTouch 1
    utl::info FLW 924 "Kept [$inst getName] out of timing repair."
  }
}
