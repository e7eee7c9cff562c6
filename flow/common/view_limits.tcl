# ============================================================================
# view_limits.tcl
# The data inputs' transition limit in a timing view (design review C18)
# ============================================================================

# Plain Tcl, sourced by views.tcl and by tests/cases/view_limits_bad.sh.

# Adds max_transition to each input pin of the model other than the clocks.
# write_timing_model gives each bit of a bus a pin group of its own inside
# the bus group, which gets no limit itself. A model without a data input,
# or with an input left without the limit, is an error.
proc limit_input_transition {path slew clocks} {
  set handle [open $path]
  set lines [split [read $handle] \n]
  close $handle
  set out {}
  set pin ""
  set limited 0
  set inputs 0
  foreach line $lines {
    if {[regexp {^\s*bus\s*\(} $line]} {
      set pin ""
    } elseif {[regexp {^(\s*)pin\("?([^")]+)"?\)\s*\{} $line -> indent name]} {
      set pin $name
    } elseif {$pin ne "" && [regexp {^(\s*)direction\s*:\s*input\s*;} $line -> indent]} {
      lappend out $line
      incr inputs
      if {$pin ni $clocks} {
        lappend out "${indent}max_transition : [format %.1f $slew];"
        incr limited
      }
      set pin ""
      continue
    }
    lappend out $line
  }
  if {$limited == 0 || $limited != $inputs - [llength $clocks]} {
    error "views.tcl: $limited of $inputs inputs in $path limited, with [llength $clocks] clocks"
  }
  set handle [open $path w]
  puts -nonewline $handle [join $out \n]
  close $handle
  return $limited
}
