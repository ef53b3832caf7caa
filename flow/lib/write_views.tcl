# Abstract views of a block, one corner per session
# With several corners loaded, every view took the slow clock-to-output, so
# each session reads the Liberty of its own corner only.
source $::env(PLATFORM_TCL)
set corner $::env(RSI_VIEW_CORNER)
foreach lib [concat $::env(${corner}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(RSI_CHECK_ODB)
set views $::env(RSI_VIEW_DIR)
set name $::env(DESIGN_NAME)

# Read the functional constraints without port drivers, which the timing
# model would otherwise count into every arc
set routed [regexp {/[56]_[^/]*\.odb$} $::env(RSI_CHECK_ODB)]
set ::rsi_abstract 1
set ::clock_tree_built $routed
source $::env(LAYER_PARASITICS_FILE)

# Extract a routed block, estimate a placed one
if {$routed} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
} else {
  estimate_parasitics -placement
}
read_sdc $::env(RSI_ROOT)/constraints/$name.func.sdc

write_timing_model -library_name ${name}_$corner $views/${name}_$corner.lib

# Write the corner-free views with the slow corner
if {$corner eq "WC"} {
  write_abstract_lef -bloat_occupied_layers $views/$name.lef
  write_verilog $views/$name.v
  if {$routed} {
    write_spef $views/$name.spef
  }
}
