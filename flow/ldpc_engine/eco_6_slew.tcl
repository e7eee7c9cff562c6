# ============================================================================
# eco_6_slew.tcl
# Engine ECO round 6: the slew pins and the hold misses of round 5
# ============================================================================

# The round keeps round 5's wiring and reads its final extraction at both
# corners. R43's sign-off (round 5 on R42) reads:
#   slack       hold -17.4 ps at FF at load_data_q[83] (setup +87.0 ps at
#               SS there): round 5's setup repair had taken its hold buffer
#               hold21985 from BUFx2 to BUFx3; load_data_q[211] -0.4 ps on
#               the flow's extraction
#   electrical  14 pins over the 320 ps slew limit at SS, 9 of them on
#               two-pin nets from placement and wire buffers, the worst
#               _068503_/A at 864 ps behind place15776 (BUFx3), and the
#               QN net of u_app_memory.block[286] (404 ps)
# repair_design passed over those nets in round 5 (20 slew misses found,
# none repaired), as it had over the top's in its rounds 1 and 2; the top's
# round 3 (flow/ldpc_dec/eco_3_slew.tcl, R32) mended them by their own
# edits, which this round copies:
#   a violating input pin     a BUFx6f at the midpoint between the driver's
#                             pin and it, driving that pin alone
#   a dont_touch net or an    the driver is upsized (INVx1 to INVx4, a
#   output pin                buffer to BUFx6f) where it is not dont_touch
# Then every endpoint under 5 ps of hold gets series buffers up to 8 ps, as
# long as its setup stays above the round's floor (eco_hold_stragglers).
# No other repair runs. The round's route takes its markers up again
# (eco_marker_retry, Makefile).
source $::env(FLOW_COMMON)/eco_clock.tcl

set ::clock_tree_built 1
read_sdc $::env(LDPC_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# Pins over their slew limit, as report_check_types lists them
proc eco_slew_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    error "ECO: no slew violator found on the extraction"
  }
  return $pins
}

# A stronger master of the same function, or "" where none is named
proc eco_stronger_master {name} {
  if {[regexp {^INVx(\d+)_ASAP7_75t_(\w+)$} $name -> size flavor] && $size < 4} {
    return INVx4_ASAP7_75t_$flavor
  }
  if {[regexp {^BUFx(\d+)[f]?_ASAP7_75t_(\w+)$} $name -> size flavor] && $size < 6} {
    return BUFx6f_ASAP7_75t_$flavor
  }
  return ""
}

proc eco_slew_edits {tag} {
  set block  [ord::get_db_block]
  set db     [ord::get_db]
  set buffer_master [$db findMaster BUFx6f_ASAP7_75t_R]
  set index 0
  set split 0
  set upsized 0
  set left {}
  set seen [dict create]
  foreach name [eco_slew_pins] {
    set pin   [get_pins -quiet $name]
    if {$pin eq ""} {
      lappend left $name
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    # The macros' pins keep their own limits.
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set net   [$iterm getNet]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      lappend left $name
      continue
    }
    if {[$net isDoNotTouch] || [$iterm isOutputSignal]} {
      set inst [$driver getInst]
      set stronger [eco_stronger_master [[$inst getMaster] getName]]
      if {[$inst isDoNotTouch] || $stronger eq "" || [$db findMaster $stronger] eq "NULL"} {
        lappend left $name
        continue
      }
      $inst swapMaster [$db findMaster $stronger]
      incr upsized
      utl::info FLW 954 "ECO $tag: [$inst getName] upsized to $stronger for $name."
      continue
    }
    while {[$block findInst ${tag}_slew_$index] ne "NULL" || [$block findNet ${tag}_slew_net_$index] ne "NULL"} {
      incr index
    }
    lassign [$driver getAvgXY] found dx dy
    lassign [$iterm getAvgXY] found_load lx ly
    if {!$found || !$found_load} {
      lappend left $name
      continue
    }
    set buffer [odb::dbInst_create $block $buffer_master ${tag}_slew_$index]
    set output [odb::dbNet_create $block ${tag}_slew_net_$index]
    incr index
    $buffer setLocation [expr {($dx + $lx) / 2}] [expr {($dy + $ly) / 2}]
    $buffer setPlacementStatus PLACED
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    incr split
    utl::info FLW 955 "ECO $tag: [$buffer getName] at the midpoint of [$net getName] before $name."
  }
  utl::info FLW 956 "ECO $tag: $split nets split by a buffer, $upsized drivers upsized, [llength $left] pins left: $left"
}

eco_slew_edits eco6
eco_parasitics_after_edits eco6
report_check_types -max_slew -violators
eco_hold_stragglers 8.0 5.0
