# Cells and flip-flops per unit
yosys -import

set level $::env(LEVEL)
set rtlil $::env(RTLIL)
set out $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out

# Read the level as the flow's front end left it
set libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  lappend libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}
set dont_use {-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* \
  -dont_use DFFHQx4*}

read_rtlil $rtlil
hierarchy -check -top $level

# Synthesize as the flow does, but keep every unit as its own module
synth -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $level -run fine: -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt -purge
# Map full adders as the level's flow does: the partition with the
# platform's adder map, the top without one (ADDER_MAP empty)
if {![info exists ::env(ADDER_MAP)]} {
  error "ADDER_MAP is not set: the platform's map for rsi_line_group, empty for rsi_top"
}
if {$::env(ADDER_MAP) ne ""} {
  extract_fa
  techmap -map $::env(ADDER_MAP)
}
techmap
opt -fast -purge
techmap -map $platform/yoSys/cells_latch_L.v
dfflibmap {*}$lib_args {*}$dont_use
opt
setundef -zero

# Map each module with the flow's ABC script and constraints
set constr $out/abc.constr
set file [open $constr w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use \
  -constr $constr -D 1000
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L

# Report per module, and the hierarchy total
set report $out/${level}_units.txt
tee -q -o $report stat -top $level {*}$lib_args
write_verilog -noattr $out/${level}_units.v

# Summarize cells, flip-flops and buffers per module
proc write_row {summary name cells flops buffers} {
  puts $summary "$name,$cells,$flops,$buffers"
  puts "unit_cells: $name $cells cells, $flops flip-flops, $buffers buffers and ties"
}

set file [open $report r]
set lines [split [read $file] "\n"]
close $file
set summary [open $out/${level}_units.csv w]
puts $summary "module,cells,flip_flops,buffers_and_ties"
set name ""
set modules 0
foreach line $lines {
  if {[regexp {^=== (.+) ===$} $line match next]} {
    if {$name ne ""} {
      write_row $summary $name $cells $flops $buffers
      incr modules
    }
    if {$next eq "design hierarchy"} {
      set name ""
      break
    }
    set name $next
    set cells 0
    set flops 0
    set buffers 0
  } elseif {$name ne "" && [regexp {^\s+(\d+)\s+\S+\s+cells$} $line match count]} {
    set cells $count
  } elseif {$name ne "" && [regexp {^\s+(\d+)\s+\S+\s+(\S+_ASAP7_75t_\S+)$} $line match count type]} {
    if {[regexp {^(DFF|SDF|DLL|DHL)} $type]} {
      incr flops $count
    } elseif {[regexp {^(BUF|HB|TIE)} $type]} {
      incr buffers $count
    }
  }
}
close $summary
if {$modules == 0} {
  error "unit_cells: no module found in $report"
}
