# Flat rsi_top over its partitions

set root [file dirname [file dirname [file normalize [info script]]]]
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set no_spef [expr {[info exists ::env(FLAT_NO_SPEF)] && $::env(FLAT_NO_SPEF)}]
set ideal_clocks [expr {[info exists ::env(FLAT_IDEAL_CLOCKS)] && $::env(FLAT_IDEAL_CLOCKS)}]
file mkdir $out
set results [open $out/results.txt w]

proc flat_result {passed name detail} {
  set verdict [expr {$passed ? "PASS" : "FAIL"}]
  puts $::results "$verdict $name: $detail"
  flush $::results
  puts "$verdict $name: $detail"
}

proc elapsed {} {
  return [format "%4ds" [expr {[clock seconds] - $::start_time}]]
}
set start_time [clock seconds]

# Read the corner's cells and the SRAMs
if {$corner ni {SS FF}} {
  error "corner $corner is neither SS nor FF"
}
define_corners $corner
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set liberty_files {}
foreach vt {L R SL} {
  lappend liberty_files \
    $library/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz \
    $library/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
    $library/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz \
    $library/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib \
    $library/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
}
# The SRAMs have a typical view only, which serves both corners.
lappend liberty_files $library/fakeram7_256x256.lib $library/fakeram_256x64.lib
foreach file $liberty_files {
  if {![file exists $file]} {
    error "Liberty file $file is missing"
  }
}

source [file join [file dirname [info script]] .. flow lib clock_gate_arcs.tcl]

set gate_cells 0
set read_files {}
foreach file $liberty_files {
  if {[string match *_SEQ_* [file tail $file]]} {
    lassign [open_clock_gate_arcs $file $out/liberty] file count
    incr gate_cells $count
  }
  lappend read_files $file
}
if {!$gate_cells} {
  error "no ICG cell was found in the Liberty files of $corner"
}

# Silence the kit's warnings on timing groups of output pins
suppress_msg 1212
foreach file $read_files {
  read_liberty -corner $corner $file
}
puts "[elapsed] read [llength $read_files] Liberty files for $corner, $gate_cells ICG cells without the falling arc's condition"

# Link the top over the partition netlist
foreach file [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_PARTITION_NETLIST)] {
  if {![file exists $file]} {
    error "netlist $file is missing"
  }
  read_verilog $file
}
link_design rsi_top
puts "[elapsed] linked rsi_top from $::env(FLAT_TOP_NETLIST) and $::env(FLAT_PARTITION_NETLIST)"

# Check that the partitions are netlists and that only physical cells lack timing
set partitions {u_group0 u_group1 u_group2 u_group3}
foreach name $partitions {
  set instance [sta::find_instance $name]
  if {$instance eq "NULL" || [$instance is_leaf]} {
    error "$name is not linked to a partition netlist"
  }
}
set untimed [dict create]
set leaves [sta::leaf_instance_iterator]
while {[$leaves has_next]} {
  set instance [$leaves next]
  if {[$instance liberty_cell] eq "NULL"} {
    dict incr untimed [get_name [$instance cell]]
  }
}
$leaves finish
dict for {cell count} $untimed {
  if {![regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
    error "$count instances of $cell have no Liberty view"
  }
}

# Read the parasitics, the partition's once for each copy
proc spef_design {file} {
  set channel [open "|zcat -f [list $file]"]
  set design ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DESIGN\s+"?([^"\s]+)"?} $line -> design]} {
      break
    }
    if {[regexp {^\*(NAME_MAP|PORTS|D_NET)} $line]} {
      break
    }
  }
  catch {close $channel}
  return $design
}

if {$no_spef} {
  puts "WARNING: NOT SIGN-OFF: no parasitics are read, so wires count with their pin loads only"
  set parasitics "none (NOT SIGN-OFF)"
} else {
  foreach {design file} [list rsi_top $::env(FLAT_TOP_SPEF) rsi_line_group $::env(FLAT_PARTITION_SPEF)] {
    if {$file eq "" || ![file exists $file]} {
      error "SPEF for $design is missing: '$file'"
    }
    set found [spef_design $file]
    if {$found ne $design} {
      error "SPEF $file is for design '$found', not $design"
    }
  }
  # One corner per session, so each SPEF serves the session's only corner.
  read_spef $::env(FLAT_TOP_SPEF)
  foreach name $partitions {
    read_spef -path $name $::env(FLAT_PARTITION_SPEF)
  }

  # Check that every driver with a load has its parasitics
  report_parasitic_annotation -report_unannotated > $out/parasitic_annotation.rpt
  set channel [open $out/parasitic_annotation.rpt]
  set lines [split [read $channel] "\n"]
  close $channel
  if {![regexp {^Found (\d+) unannotated drivers} [lindex $lines 0] -> unannotated]} {
    error "can't read $out/parasitic_annotation.rpt"
  }
  set loaded {}
  foreach line [lrange $lines 1 end] {
    if {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
      break
    }
    set name [string trim $line]
    set driver [sta::find_pin $name]
    if {$driver eq "NULL"} {
      error "can't find the unannotated driver '$name' of $out/parasitic_annotation.rpt"
    }
    set connected [$driver connected_pin_iterator]
    while {[$connected has_next]} {
      set pin [$connected next]
      if {[$pin is_leaf] && [$pin is_load]} {
        lappend loaded $name
        break
      }
    }
    $connected finish
  }
  if {![info exists partial]} {
    error "can't read $out/parasitic_annotation.rpt"
  }
  if {[llength $loaded] || $partial} {
    error "[llength $loaded] loaded drivers have no parasitics ([join [lrange $loaded 0 4] {, }] ...) and $partial have them in part, see $out/parasitic_annotation.rpt"
  }
  set parasitics "SPEF, $::env(FLAT_TOP_SPEF) and $::env(FLAT_PARTITION_SPEF)"
  puts "[elapsed] read SPEF for the top and [llength $partitions] partition copies, $unannotated drivers without a load left out"
}

# Read the top's constraints for a flat run
# Clocks are propagated and port budgets count from the registers' mean arrival,
# unless ideal clocks were asked for on a layout without a tree.
if {$ideal_clocks} {
  puts "WARNING: NOT SIGN-OFF: clocks are ideal"
} else {
  set ::clock_tree_built 1
}
set ::rsi_flat 1
set sdc $root/constraints/rsi_top.$mode.sdc
if {![file exists $sdc]} {
  error "constraints $sdc are missing"
}
read_sdc $sdc
# Derate the partition's SRAMs 10% as its own constraints do, because the top
# constraints know only the top's SRAM.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
puts "[elapsed] read $sdc"

# Locate an object in the hierarchy: top or a partition copy
proc level_of {name} {
  if {[regexp {^(u_group\d+)/} $name -> partition]} {
    return $partition
  }
  return top
}
