# Pin order and port constraints of a block
# Run as: ODB=db OUT=file [PINS=pins.tcl] [SDC="mode=file ..."] openroad -exit -no_init scripts/pin_order.tcl

proc fail {message} {
  puts "FAIL pin order: $message"
  exit 1
}

foreach name {ODB OUT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
if {![file readable $::env(ODB)]} {
  fail "no database $::env(ODB)"
}
read_db $::env(ODB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set signal_terms {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signal_terms $bterm
  }
}
puts "pin order: [llength $signal_terms] signal pins in $::env(ODB)"

# Place the pins afresh with the flow's script
# Every pin is taken off the database first, so that the result is what the
# script places and nothing is left over from the database.
if {[info exists ::env(PINS)]} {
  foreach bterm $signal_terms {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
  if {![info exists ::env(RSI_ROOT)]} {
    set ::env(RSI_ROOT) [file normalize [file join [file dirname [info script]] ..]]
  }
  puts "pin order: placing pins with $::env(PINS)"
  source $::env(PINS)
}

# Record each pin's box and the die edge that it touches
set out [open $::env(OUT) w]
set die [$block getDieArea]
set failures 0
foreach bterm $signal_terms {
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} continue
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }
  if {[llength $boxes] != 1} {
    puts "FAIL pin order: $name has [llength $boxes] placed pin shapes, not one"
    incr failures
    continue
  }
  set box [lindex $boxes 0]
  set edges {}
  if {[$box xMin] == [$die xMin]} { lappend edges west }
  if {[$box xMax] == [$die xMax]} { lappend edges east }
  if {[$box yMin] == [$die yMin]} { lappend edges south }
  if {[$box yMax] == [$die yMax]} { lappend edges north }
  if {[llength $edges] != 1} {
    puts "FAIL pin order: $name touches [expr {[llength $edges] ? [join $edges { and }] : {no die edge}}]"
    incr failures
    continue
  }
  set coordinates {}
  foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    lappend coordinates [format %.4f [expr {$value / $units}]]
  }
  puts $out [join [list pin $name [string tolower [$bterm getIoType]] [lindex $edges 0] \
    [[$box getTechLayer] getName] {*}$coordinates] "\t"]
}
if {$failures} {
  close $out
  fail "$failures pins without a single shape on one die edge"
}

# Read the constraints of each mode with recording stand-ins for the SDC
# commands. Any command that has no stand-in stops the run, so a constraint
# that the table cannot show is never dropped silently.
set port_names {}
set input_names {}
set output_names {}
foreach bterm $signal_terms {
  lappend port_names [$bterm getName]
  if {[$bterm getIoType] eq "INPUT"} { lappend input_names [$bterm getName] }
  if {[$bterm getIoType] eq "OUTPUT"} { lappend output_names [$bterm getName] }
}

proc sdc_records {mode path} {
  set sdc [interp create]
  $sdc eval [list set port_names $::port_names]
  $sdc eval [list set input_names $::input_names]
  $sdc eval [list set output_names $::output_names]
  $sdc eval [list set mode $mode]
  $sdc eval {
    set records {}

    # Match SDC patterns, in which only * and ? are wildcards
    proc pattern_regexp {pattern} {
      set expression {}
      foreach char [split $pattern {}] {
        switch -- $char {
          * { append expression {.*} }
          ? { append expression {.} }
          default { append expression [regsub -all {[^A-Za-z0-9_]} $char {\\&}] }
        }
      }
      return "^$expression\$"
    }
    proc get_ports {args} {
      set found {}
      foreach pattern [join $args] {
        set matched 0
        foreach name $::port_names {
          if {[regexp [pattern_regexp $pattern] $name]} {
            lappend found [list port $name]
            set matched 1
          }
        }
        if {!$matched} {
          error "get_ports $pattern matches no port"
        }
      }
      return $found
    }
    proc get_clocks {args} {
      set found {}
      foreach name [join $args] { lappend found [list clock $name] }
      return $found
    }
    proc all_clocks {} { return [list [list clock *]] }
    proc get_pins {args} { return [list [list pin [lindex $args end]]] }
    proc get_cells {args} { return [list [list cell [lindex $args end]]] }
    proc get_lib_cells {args} { return [list [list lib_cell [lindex $args end]]] }
    proc all_inputs {} { return [lmap name $::input_names {list port $name}] }
    proc all_outputs {} { return [lmap name $::output_names {list port $name}] }
    proc source {path} {
      if {$path ne "/opt/signoff/sdc.tcl"} {
        error "source $path is not read"
      }
    }
    proc at_mean_arrival {clock} { return [list -clock $clock] }

    # Keep the port objects of a list
    proc ports_of {objects} {
      set names {}
      foreach object $objects {
        if {[lindex $object 0] eq "port"} { lappend names [lindex $object 1] }
      }
      return $names
    }
    proc note {kind names args} {
      foreach name $names {
        lappend ::records [list $::mode $name $kind {*}$args]
      }
    }

    proc create_clock {args} {
      note clock [ports_of [lindex $args end]] [dict get [lrange $args 0 end-1] -name]
    }
    proc set_case_analysis {value objects} {
      note case [ports_of $objects] $value
    }
    proc port_delay {kind arguments} {
      set clock ""
      set side both
      set values {}
      while {[llength $arguments]} {
        set arguments [lassign $arguments word]
        switch -- $word {
          -clock { set arguments [lassign $arguments clock] }
          -max - -min { set side [string range $word 1 end] }
          -add_delay {}
          default {
            if {[string match -* $word]} {
              error "$kind option $word is not read"
            }
            lappend values $word
          }
        }
      }
      if {[llength $values] != 2} {
        error "$kind with [llength $values] values and objects"
      }
      lassign $values delay objects
      note $kind [ports_of $objects] $clock $side $delay
    }
    proc set_input_delay {args} { port_delay input $args }
    proc set_output_delay {args} { port_delay output $args }
    proc set_max_delay {args} {
      set delay [lindex $args 0]
      foreach option {-from -to -through} {
        set at [lsearch -exact $args $option]
        if {$at >= 0} {
          note max_delay [ports_of [lindex $args $at+1]] $delay
        }
      }
    }
    proc set_false_path {args} {
      if {"-hold" in $args || "-setup" in $args} return
      foreach option {-from -to -through} {
        set at [lsearch -exact $args $option]
        if {$at >= 0} {
          note false_path [ports_of [lindex $args $at+1]]
        }
      }
    }

    # Settings that name no port budget
    # The multicycle paths through the partitions' mapper pins are described
    # in the integration notes rather than in the pin table.
    foreach command {create_generated_clock set_clock_uncertainty set_timing_derate set_load
                     set_driving_cell set_multicycle_path} {
      proc $command {args} {}
    }
  }

  set source [open $path]
  set text [read $source]
  close $source
  if {[catch {$sdc eval $text} message]} {
    interp delete $sdc
    fail "$path: $message"
  }
  set records [$sdc eval {set records}]
  interp delete $sdc
  return $records
}

if {[info exists ::env(SDC)]} {
  foreach entry $::env(SDC) {
    if {![regexp {^([a-z]+)=(.+)$} $entry -> mode path]} {
      fail "SDC entry $entry is not mode=file"
    }
    if {![file readable $path]} {
      fail "no constraints $path"
    }
    set records [sdc_records $mode $path]
    puts "pin order: [llength $records] port constraints in $path"
    foreach record $records {
      puts $out [join [concat constraint $record] "\t"]
    }
  }
}
close $out
puts "pin order: wrote $::env(OUT)"
