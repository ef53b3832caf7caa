# Flat hold of the partitions' synchronizers between clk_core and clk_ring,
# in shift mode at FF, for flow/rsi_top/eco_close.sh
# In shift mode scan_clk drives both trees, so the first stages of the
# synchronizers inside each partition are timed: u_ring.u_enable_sync is
# clocked by clk_core and samples clk_ring registers, u_ring.u_status_sync
# is clocked by clk_ring and samples clk_core registers
# (rtl/rsi_ring_node.sv). The partition's timing model hides both, so only
# a flat session sees them. Writes one line for each side of partitions:
# side worst_ring_to_core_hold worst_core_to_ring_hold (ps).
source [file join $::env(RSI_ROOT) scripts flat_load.tcl]
if {$mode ne "shift" || $corner ne "FF"} {
  error "the synchronizer hold is read in shift mode at FF"
}
sta::worst_slack_cmd min
set stream [open $::env(RSI_RING_OUT) w]
foreach {side groups} {w {u_group0 u_group3} e {u_group1 u_group2}} {
  set worst [dict create ring_to_core 1e9 core_to_ring 1e9]
  foreach group $groups {
    foreach {kind sync} {ring_to_core u_enable_sync core_to_ring u_status_sync} {
      set pins [get_pins $group/u_ring.$sync.stage1_q*/D]
      if {[llength $pins] == 0} {
        error "no first stage of $group/u_ring.$sync"
      }
      set paths [find_timing_paths -path_delay min -to $pins -group_path_count 1 -endpoint_path_count 1]
      if {[llength $paths] == 0} {
        error "no timed path into $group/u_ring.$sync"
      }
      set slack [get_property [lindex $paths 0] slack]
      puts [format "%s %s %s: worst hold %.1f ps from %s" $side $group $kind $slack \
        [get_full_name [get_property [lindex $paths 0] startpoint]]]
      dict set worst $kind [expr {min([dict get $worst $kind], $slack)}]
    }
  }
  puts $stream [format "%s %.1f %.1f" $side [dict get $worst ring_to_core] [dict get $worst core_to_ring]]
}
close $stream
