# ============================================================================
# handoff_sdc.tcl
# Stand-alone SDC of one mode for the hand-off
# ============================================================================

# The project SDC takes its port budgets from the sign-off command's helper
# (at_mean_arrival), which chip integration does not have. It is evaluated
# here on the final database with its extraction at every corner, and the
# timer's constraints are written out as plain commands.

set design $::env(DESIGN_NAME)
set mode   $::env(HANDOFF_MODE)
set output $::env(HANDOFF_SDC)
set source $::env(LDPC_SDC)

# ============================================================================
# Libraries, database and parasitics
# ============================================================================

# All three corners are loaded, so that each budget's reference register
# is the one nearest the mean clock arrival at every corner at once.
# The kit's sequential Liberty is read from its run-time copies without
# the clock gates' when condition (see mk/handoff.mk).
set corners {slow typical fast}
define_corners {*}$corners
suppress_message STA 1212
foreach corner $corners {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    set copy [file join $::env(HANDOFF_LIBERTY) [file tail $library]]
    if {[file exists $copy]} {
      set library $copy
    }
    read_liberty -corner $corner $library
  }
}
read_db $::env(RESULTS_DIR)/6_final.odb
foreach corner $corners {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# ============================================================================
# Constraints of the mode
# ============================================================================

set ::env(LDPC_MODE) $mode
set ::clock_tree_built 1
read_sdc $source
set_propagated_clock [all_clocks]

# ============================================================================
# Stand-alone SDC
# ============================================================================

set written $output.written
write_sdc -no_timestamp -digits 4 $written

set channel [open $written]
set lines [split [read -nonewline $channel] \n]
close $channel
file delete $written

# With three corners loaded, each derate on a macro is written once for
# each corner's copy of its library.
set body {}
set seen [dict create]
foreach line $lines {
  if {[string match set_timing_derate* $line]} {
    if {[dict exists $seen $line]} {
      continue
    }
    dict set seen $line 1
  }
  lappend body $line
}

set relative [string map [list $::env(PROJECT_DIR)/ {}] $source]
set channel [open $output w]
puts $channel "# Hand-off constraints of $design, mode $mode, in ps and fF"
puts $channel "# Written by flow/common/handoff_sdc.tcl from $relative on the final"
puts $channel "# database. Port budgets count from the clock pin of the register nearest"
puts $channel "# the mean clock arrival (-reference_pin), and every exception has its"
puts $channel "# reason beside it in $relative."
puts $channel [join $body \n]
puts $channel ""
puts $channel "# Sign-off times with on-chip variation, which the derates above assume."
puts $channel "set_operating_conditions -analysis_type on_chip_variation"
close $channel
utl::info FLW 904 "Hand-off SDC of $design, mode $mode, written to $output."
