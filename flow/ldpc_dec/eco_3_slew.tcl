# ============================================================================
# eco_3_slew.tcl
# Top-level ECO round 3: the slew and port skew that R29 left
# ============================================================================

# The round keeps R29's wiring and reads R29's final extraction at both
# corners. On that extraction (the flow's SDC, SS) 15 pins break the 320 ps
# slew limit, the same nets as R27's:
#   net38846    wire38847 (BUFx12f) to _19975_/A2, 547 ps: two pins, about
#               100 um of wire
#   net926      _16007_ (INVx1) into the channel repeater east_rep_48_3,
#               469 ps: the channel's nets are dont_touch, so repair_design
#               leaves them, and their drivers with them
#   and 13 more two-pin nets between wire buffers, 326 to 505 ps
# repair_design passed over them in rounds 1 and 2 on the same extraction,
# so each gets its own edit first:
#   a violating input pin     a BUFx6f at the midpoint between the driver's
#                             pin and it, driving that pin alone
#   a dont_touch net or an    the driver is upsized (INVx1 to INVx4, a
#   output pin                buffer to BUFx6f) where it is not dont_touch
# The port skew step (eco_port_stages, below) runs first. Slew and hold are
# repaired after, at the flow's margins, and no setup repair is run: R29's
# stage report passes setup at SS by 9.2 ps.
source $::env(FLOW_COMMON)/eco_clock.tcl

set ::clock_tree_built 1
read_sdc $::env(LDPC_SDC)
set_propagated_clock [all_clocks]

# Pins over their slew limit, as report_check_types lists them. A first try
# listed the pins over 90% of the limit by a tighter set_max_transition on
# the design, which stays set: the engines' pins, which have no limit of
# their own in the views, then took it too, and repair_design put 1,113
# buffers on 519 nets (setup -15.5 ps on the estimate).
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
    # The engines' pins wait for the views' own limit (design review C18).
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
      utl::info FLW 950 "ECO $tag: [$inst getName] upsized to $stronger for $name."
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
    utl::info FLW 951 "ECO $tag: [$buffer getName] at the midpoint of [$net getName] before $name."
  }
  utl::info FLW 952 "ECO $tag: $split nets split by a buffer, $upsized drivers upsized, [llength $left] pins left: $left"
}

# R29's sign-off also missed the port skew limit of 50 ps, by up to 1.9 ps
# on 14 of 174 port registers, the worst the output skid's dec_data[0]
# (51.9 ps after the mean). Round 1 had put the skid's registers behind
# BUFx4 clock delay stages for dec_ready's setup: port_skew_buf_top1_skew_1
# drives 17 of them at 50.3 to 51.1 ps, port_skew_buf_top1_skew_2 drives
# dec_data[0] alone. R29's widened channel wires gave dec_ready's path
# +31.8 ps on the extraction. Each stage that clocks a port register more
# than WINDOW ps after the mean is made faster: one that clocks a single
# register is taken out of its path (its register goes back to the stage's
# input net), and one that clocks more gets the next clock buffer of
# CTS_BUF_LIST, which moves its registers a few ps and the mean by under
# one. Two tries that moved the late registers themselves were judged at
# this round's global route and are not kept (see run R29's record): moving
# them to a central leaf put 35 of them on one leaf (86 to 108 ps of clock
# slew on the estimate), and taking all 35 back from their stages moved the
# mean, which left eight others 51.5 to 54.2 ps late.
proc eco_port_stages {tag window} {
  set block  [ord::get_db_block]
  set db     [ord::get_db]
  set stages [dict create]
  dict for {clock instances} [port_registers] {
    dict for {name entry} [clock_offsets $clock slow] {
      if {![dict exists $instances $name]} continue
      lassign $entry pin offset
      if {$offset <= $window} continue
      set inst  [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set iterm [$inst findITerm [get_property $pin lib_pin_name]]
      set stage ""
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal] && [string match port_skew_buf_* [[$other getInst] getName]]} {
          set stage [$other getInst]
        }
      }
      if {$stage eq ""} {
        utl::warn FLW 954 "ECO $tag: late port register $name ([format %+.1f $offset] ps) is behind no delay stage."
        continue
      }
      dict lappend stages [$stage getName] $iterm
    }
  }
  set bypassed 0
  set upsized 0
  dict for {name iterms} $stages {
    set stage  [$block findInst $name]
    set output [[$stage findITerm Y] getNet]
    set loads  [expr {[llength [$output getITerms]] - 1}]
    if {$loads == 1} {
      set input [[$stage findITerm A] getNet]
      set iterm [lindex $iterms 0]
      $iterm disconnect
      $iterm connect $input
      incr bypassed
      utl::info FLW 955 "ECO $tag: [[$iterm getInst] getName] taken out of $name, to [$input getName]."
      continue
    }
    set list   $::env(CTS_BUF_LIST)
    set next   [lindex $list [expr {[lsearch -exact $list [[$stage getMaster] getName]] + 1}]]
    if {$next eq "" || [$db findMaster $next] eq "NULL"} {
      utl::warn FLW 957 "ECO $tag: $name has no faster clock buffer after [[$stage getMaster] getName]."
      continue
    }
    $stage swapMaster [$db findMaster $next]
    incr upsized
    utl::info FLW 956 "ECO $tag: $name ([llength $iterms] of its $loads registers late) to $next."
  }
  utl::info FLW 958 "ECO $tag: $bypassed single-register stages taken out, $upsized stages upsized."
}
eco_port_stages top3 45
eco_slew_edits top3
eco_parasitics_after_edits top3
repair_design -slew_margin $::env(LDPC_GRT_SLEW_MARGIN) -cap_margin $::env(LDPC_GRT_CAP_MARGIN)
repair_timing -hold -hold_margin $::env(LDPC_ECO_HOLD_MARGIN) \
  -max_buffer_percent $::env(LDPC_GRT_HOLD_BUFFER_PERCENT)
report_worst_slack -max
report_worst_slack -min
eco_hold_stragglers
report_check_types -max_slew -max_capacitance -violators
