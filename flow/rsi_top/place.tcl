# rsi_top scan stitching after global placement
source $::env(RSI_ROOT)/flow/lib/scan.tcl

# Stitch the top's own four chains by location, in 10 um bands
rsi_stitch_chains 4 10.0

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
