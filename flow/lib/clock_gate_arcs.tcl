# ICG timing arcs for shift mode, shared by the flat timing scripts and the
# top's final ECO

# Drop the condition of the ICG's falling-only CLK to GCLK arc
# This OpenSTA disables the unconditional CLK to GCLK arc, the only one that
# rises, once the condition ENA + !ENA * SE holds, so with test_mode at 1 the
# registers behind the division gates lost scan_clk. Func mode, where ENA is
# never constant, keeps the same arcs either way.
proc open_clock_gate_arcs {file folder} {
  set channel [open "|zcat -f [list $file]"]
  set text [read $channel]
  close $channel
  set cells [regexp -all {\ycell\s*\(\s*"?ICG} $text]
  set found [regsub -all {(timing_type\s*:\s*combinational_fall\s*;\s*)when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;} \
    $text {\1} text]
  if {$found != $cells} {
    error "$file: $cells ICG cells but $found conditional falling CLK to GCLK arcs"
  }
  if {!$found} {
    return [list $file 0]
  }
  file mkdir $folder
  set copy [file join $folder [regsub {\.gz$} [file tail $file] {}]]
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  return [list $copy $found]
}
