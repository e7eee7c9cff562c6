# ============================================================================
# views.tcl
# Abstract and one-corner Liberty of a hardened level
# ============================================================================

# One corner a session: with both corners loaded every view would get the
# slow corner's clock-to-output, which hides hold misses at the level above.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_COMMON)/view_limits.tcl

set corner $::env(VIEW_CORNER)
set stage  $::env(VIEW_STAGE)
set design $::env(DESIGN_NAME)

define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
read_db $::env(RESULTS_DIR)/$stage.odb

# No port drivers and no derates in the views (see the SDC).
set ::env(LDPC_SDC_VIEWS) 1
set built [expr {[string index $stage 0] >= 4}]
if {$built} {
  set ::clock_tree_built 1
}
read_sdc $::env(LDPC_SDC)
source $::env(LAYER_PARASITICS_FILE)

if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}
if {$built} {
  set_propagated_clock [all_clocks]
}

# The model would otherwise carry the source latency into every arc.
set_clock_latency -source 0 [all_clocks]

# Every data input is timed at a stated transition, and that transition is
# written into the view as the pin's max_transition (design review C18).
# Without it the model's setup and hold are taken at an ideal input slew,
# and the top's sign-off read no cost for the up to 0.85 ns that its nets
# delivered at the engines' load port (R32): flat timing lost about 100 ps
# there that the top's own timing did not see. The slow and typical views
# take the figure, for setup; the fast view keeps the ideal slew, which is
# the pessimistic side for hold. The clock port keeps no transition, as the
# views must not carry its driver into the arcs. An SDC set_max_transition
# takes ports, clocks and designs, not a macro's pins, so the limit goes
# into the Liberty, where the top's repair and its sign-off read it.
set view_slew $::env(VIEW_INPUT_SLEW)
if {![string is double -strict $view_slew] || $view_slew <= 0} {
  error "views.tcl: VIEW_INPUT_SLEW must be a transition in ps, not '$view_slew'"
}
# The ports that clocks are defined on; a generated clock on an inner pin
# has no pin in the model.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_ports -quiet [get_name $source]] ne ""} {
      lappend clock_ports [get_name $source]
    }
  }
}
set clock_ports [lsort -unique $clock_ports]
if {$corner ne "fast"} {
  set_input_transition $view_slew [all_inputs -no_clocks]
}

file mkdir $::env(VIEW_DIR)
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEW_DIR)/${design}_$corner.lib

set limited [limit_input_transition $::env(VIEW_DIR)/${design}_$corner.lib $view_slew $clock_ports]
utl::info FLW 904 "$limited data inputs of $design limited to $view_slew ps at $corner."
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef

# The obstruction of each layer is the bounding box of that layer's shapes,
# which moves by a fraction of a micron from one ECO round to the next: R26's
# abstract differed from R22's on 12 layers by up to 0.4 um, and the top's
# sign-off compares the abstract that its layout was made with (R27). Each
# obstruction is widened to the die, so that the abstract changes only with
# the pins and the layers used.
proc widen_obstructions {path box} {
  set handle [open $path]
  set lines [split [read $handle] \n]
  close $handle
  set out {}
  set in_obs 0
  set widened 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    } elseif {$in_obs && [regexp {^(\s*)RECT\s} $line -> indent]} {
      set line "${indent}RECT  $box ;"
      if {[lindex $out end] eq $line} continue
      incr widened
    }
    lappend out $line
  }
  if {!$widened} {
    error "views.tcl: no obstruction found in $path"
  }
  set handle [open $path w]
  puts -nonewline $handle [join $out \n]
  close $handle
  return $widened
}
if {![info exists ::views_test]} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set dbu   [$block getDbUnitsPerMicron]
  set box   [format "%.3f %.3f %.3f %.3f" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
               [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  widen_obstructions $::env(VIEW_DIR)/$design.lef $box
}
utl::info FLW 903 "Views of $design from $stage at $corner written to $::env(VIEW_DIR)."
