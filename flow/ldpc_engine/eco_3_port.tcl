# ============================================================================
# eco_3_port.tcl
# Engine ECO round 3: the load port and the misses of round 2
# ============================================================================

# The round keeps round 2's wiring and reads round 2's final extraction at
# both corners, the one that its sign-off reads. Its edits answer the misses
# of R26's sign-off, round 2 of an earlier line:
#   setup       -33.6 ps at SS on 8 endpoints, ld_data into load_data_q
#   hold        -8.0 ps at FF on 20 endpoints, register-file and SRAM inputs
#               and the scan inputs of SRAM read-data registers
#   clock slew  72.3 ps at TT on 9 pins behind
#               clknet_4_10__leaf_g_lane[0].u_lane.clk_clone20, whose driver
#               sits 45 um from its registers (75.2 ps at SS on R26)
#   slew        3 scan inputs up to 0.334 ns at SS, chain links of about
#               90 um from an SDFHx1 output
#
# On R26's extraction the load port's registers keep +20 to +55 ps of hold
# at FF but miss setup at SS behind two to nine hold buffers each. Those
# buffers date from R20's flow, when the port's leaf was clocked 95 ps after
# the mean at FF; round 2 brought the leaf in to 48 ps before it, which
# turned that hold slack into spare. load_data_q[143] reads -30.2 ps of
# setup and +39.8 ps of hold behind four of them.
source $::env(FLOW_COMMON)/eco_clock.tcl

# ----------------------------------------------------------------------------
# Hold buffers on paths short of setup
# ----------------------------------------------------------------------------
# Each endpoint under GOAL ps of setup at SS gives up hold buffers from its
# path, the one with the largest setup delay first, while its hold at FF
# stays at KEEP ps or more. A buffer is taken only where it drives a chain
# of single loads that ends at that endpoint, so that no other endpoint
# loses hold. The gains and losses are the buffers' own delays on the two
# paths, with CUSHION ps of hold held back for the merged nets' estimate.
proc eco_hold_unbuffer {tag goal keep cushion} {
  set block [ord::get_db_block]

  # Path ends and their arrivals are read first: a later query may free them.
  set ends {}
  foreach end [find_timing_paths -path_delay max -corner slow -group_path_count 2000 \
                 -endpoint_path_count 1 -slack_max $goal] {
    set arrivals [dict create]
    foreach point [get_property $end points] {
      dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
    }
    lappend ends [list [get_property $end endpoint] [get_property $end slack] $arrivals]
  }

  set removed {}
  set endpoints 0
  foreach entry $ends {
    lassign $entry pin setup max_arrivals
    if {[$pin is_top_level_port]} continue
    set end_name [get_full_name $pin]
    set min_path [lindex [find_timing_paths -to $pin -path_delay min -corner fast] 0]
    if {$min_path eq ""} continue
    set hold [get_property $min_path slack]
    set min_arrivals [dict create]
    foreach point [get_property $min_path points] {
      dict set min_arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
    }
    set end_iterm [sta::sta_to_db_pin $pin]

    set candidates {}
    dict for {name arrival} $max_arrivals {
      if {![regexp {^(.*)/Y$} $name -> inst_name]} continue
      if {![string match hold* $inst_name] && ![string match eco_hold_straggler* $inst_name]} continue
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL" || [$inst isDoNotTouch] || ![string match BUF* [[$inst getMaster] getName]]} continue
      if {![dict exists $max_arrivals $inst_name/A] || ![dict exists $min_arrivals $inst_name/A]
          || ![dict exists $min_arrivals $inst_name/Y]} continue
      # A chain of single loads down to the endpoint
      set iterm [$inst findITerm Y]
      set chain 1
      for {set step 0} {$step < 16} {incr step} {
        set net [$iterm getNet]
        set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
        if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
          set chain 0
          break
        }
        set load [lindex $loads 0]
        if {$load eq $end_iterm} break
        set next [$load getInst]
        if {![string match BUF* [[$next getMaster] getName]]} {
          set chain 0
          break
        }
        set iterm [$next findITerm Y]
      }
      if {!$chain || $step == 16} continue
      set gain [expr {$arrival - [dict get $max_arrivals $inst_name/A]}]
      set loss [expr {[dict get $min_arrivals $inst_name/Y] - [dict get $min_arrivals $inst_name/A]}]
      lappend candidates [list $inst_name $gain $loss]
    }

    set taken {}
    set before_setup $setup
    set before_hold  $hold
    foreach candidate [lsort -real -decreasing -index 1 $candidates] {
      if {$setup >= $goal} break
      lassign $candidate inst_name gain loss
      if {$hold - $loss - $cushion < $keep} continue
      set setup [expr {$setup + $gain}]
      set hold  [expr {$hold - $loss}]
      lappend taken $inst_name
    }
    if {![llength $taken]} {
      utl::info FLW 935 "ECO $tag: $end_name keeps its buffers (setup [format %.1f $setup] ps, hold [format %.1f $hold] ps, [llength $candidates] hold buffers on its path)."
      continue
    }
    incr endpoints
    lappend removed {*}$taken
    utl::info FLW 934 "ECO $tag: $end_name gives up [llength $taken] of [llength $candidates] hold buffers, setup [format %.1f $before_setup] to about [format %.1f $setup] ps, hold [format %.1f $before_hold] to about [format %.1f $hold] ps."
  }

  # remove_buffers with no names takes every buffer out, the clock tree too.
  if {[llength $removed]} {
    remove_buffers {*}$removed
  }
  utl::info FLW 936 "ECO $tag: [llength $removed] hold buffers taken out at $endpoints endpoints."
  report_worst_slack -max
  report_worst_slack -min
}

eco_clock_fixes eco3

# Setup is aimed 25 ps over zero, because the placement estimate of an
# edited long net read 25 ps kinder than its extraction in round 2. Hold
# keeps the round's hold margin and 5 ps more.
eco_hold_unbuffer eco3 25.0 [expr {$::env(LDPC_ECO_HOLD_MARGIN) + 5.0}] 5.0
eco_repair
