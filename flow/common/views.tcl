# ============================================================================
# views.tcl
# Abstract and one-corner Liberty of a hardened level
# ============================================================================

# One corner a session: with both corners loaded every view would get the
# slow corner's clock-to-output, which hides hold misses at the level above.

source $::env(SCRIPTS_DIR)/util.tcl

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

file mkdir $::env(VIEW_DIR)
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEW_DIR)/${design}_$corner.lib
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
