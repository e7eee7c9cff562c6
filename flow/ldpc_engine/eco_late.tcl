# ============================================================================
# eco_late.tcl
# Procedures of the engine's ECO rounds 4 and 5
# ============================================================================

# Sourced by flow/ldpc_engine/eco_4_hold.tcl and eco_5_hold.tcl after
# flow/common/eco_clock.tcl. Round 2 (eco_2_extract.tcl) keeps its own copy
# of the marker reading, so that its inputs, and with them rounds 2 and 3,
# stay as they ran.

# ----------------------------------------------------------------------------
# Nets with markers in the round before
# ----------------------------------------------------------------------------
# The detailed route of a round can stop at its pass limit with markers
# left: rounds 1 to 3 on R34 (R35, R37, R38) each ended after 18 passes
# with 3 to 9 M3 markers between a signal net and the rails. The signal
# nets that the route's own DRC report names, beside the extraction that
# the round reads, are routed again in this round; a round without that
# report stops.
proc eco_marker_nets {tag} {
  set report [file join [file dirname [file dirname $::env(ECO_SPEF)]] reports 5_route_drc.rpt]
  if {![file exists $report]} {
    error "ECO $tag: no detailed-route DRC report at $report"
  }
  set handle [open $report]
  set nets {}
  foreach line [split [read $handle] \n] {
    if {![regexp {^\s*srcs:} $line]} continue
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      if {$name ni {VDD VSS}} {
        lappend nets $name
      }
    }
  }
  close $handle
  set nets [lsort -unique $nets]
  utl::info FLW 944 "ECO $tag: [llength $nets] nets with markers in [file tail $report] routed again: $nets"
  lappend ::eco_reroute_nets {*}$nets
}

# ----------------------------------------------------------------------------
# Late port registers without a central leaf of their gate
# ----------------------------------------------------------------------------
# eco_clock_fixes moves a late port register to a leaf of its own clock
# gate whose registers sit near the clock's mean. On R37 and R38 ten port
# registers had none within reach (FLW 923): each sits behind a clock gate
# whose whole subtree is late, u_app_memory.low_word[424] at +84.3 ps on
# R38 behind u_app_memory.u_low_gate_clone9 and two buffer levels, the
# lanes' new_magnitude and building registers at +41 to +61 ps behind one.
# Such a register is connected higher up its own gate's subtree instead:
# to the input net of the buffer that drives it, and so on up to the
# gate's output, never across the gate. It takes the lowest net at which
# its estimated offset, the driver's output arrival at SS with 3 ps of
# wire, comes within WINDOW - 10 ps of the mean; where none does, the
# highest one not earlier than -WINDOW / 2.
proc eco_late_port_climb {tag} {
  set block  [ord::get_db_block]
  set window $::env(LDPC_ECO_PORT_SKEW)
  set moved 0
  set late 0
  dict for {clock instances} [port_registers] {
    set all [clock_offsets $clock slow]
    dict for {name entry} $all {
      if {![dict exists $instances $name]} continue
      lassign $entry pin offset
      if {$offset <= $window} continue
      incr late
      set inst  [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set iterm [$inst findITerm [get_property $pin lib_pin_name]]
      set reg_arrival [get_property $pin arrival_max_rise]
      set net [$iterm getNet]
      set target ""
      set estimate $offset
      for {set depth 0} {$depth < 8} {incr depth} {
        set driver ""
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [$other getInst]
          }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
        set up [[$driver findITerm A] getNet]
        set up_driver ""
        foreach other [$up getITerms] {
          if {[$other isOutputSignal]} {
            set up_driver $other
          }
        }
        if {$up_driver eq ""} break
        set up_pin [get_pins "[[$up_driver getInst] getName]/[[$up_driver getMTerm] getName]"]
        set new [expr {$offset - ($reg_arrival - [get_property $up_pin arrival_max_rise]) + 3.0}]
        if {$new < -$window / 2.0} break
        set target $up
        set estimate $new
        if {$new <= $window - 10.0} break
        set net $up
      }
      if {$target eq ""} {
        utl::warn FLW 945 "ECO $tag: late port register $name ([format %+.1f $offset] ps) has no net of its gate's subtree in range."
        continue
      }
      $iterm disconnect
      $iterm connect $target
      incr moved
      utl::info FLW 946 "ECO $tag: $name ([format %+.1f $offset] ps) to [$target getName], about [format %+.1f $estimate] ps."
    }
  }
  utl::info FLW 947 "ECO $tag: $moved of $late late port registers connected higher up their gate's subtree."
}

# ----------------------------------------------------------------------------
# Weak drivers of long wires on paths short of setup
# ----------------------------------------------------------------------------
# On R38 the worst setup path, ld_data[135] into load_data_q[135] (-21.4 ps
# at SS), runs through hold21938, a BUFx2 that drives 22.6 fF with 186 ps
# of slew into the straggler buffer beside the register: 93.3 ps in the
# cell and 32.8 ps in the wire. Each endpoint under GOAL ps of setup at SS
# has the buffers on its path whose output slew exceeds SLEW ps upsized to
# the next listed size, one at a time, as long as its hold at FF stays at
# KEEP ps or more; a size that gains less than 5 ps of setup or breaks that
# hold is taken back. A buffer with more than four loads is left alone: in
# R39 and R41 the step upsized place16020, which drives 36 write-data pins
# of u_app_memory.g_plane[2], for 0.6 ps on the estimate; its net was
# routed again beside the SRAMs' crowded pin edge, and the extraction read
# 178.5 ps in that stage and -99.9 ps at wd_in[49] (R41).
proc eco_upsize_weak_drivers {tag goal slew keep} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set ladder {BUFx2_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R}
  set ends {}
  foreach end [find_timing_paths -path_delay max -corner slow -group_path_count 500 \
                 -endpoint_path_count 1 -slack_max $goal] {
    set weak {}
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      if {[get_property $pin slew_max] <= $slew} continue
      lappend weak [get_full_name [get_cells -of_objects $pin]]
    }
    lappend ends [list [get_property $end endpoint] $weak]
  }
  set resized 0
  foreach entry $ends {
    lassign $entry pin weak
    if {[$pin is_top_level_port]} continue
    foreach inst_name $weak {
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
      set master [[$inst getMaster] getName]
      set step [lsearch -exact $ladder $master]
      if {$step < 0 || $step == [llength $ladder] - 1} continue
      set loads [llength [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
      if {$loads > 4} continue
      set setup [get_property $pin slack_max]
      if {$setup >= $goal} break
      set bigger [lindex $ladder [expr {$step + 1}]]
      replace_cell [get_cells $inst_name] $bigger
      if {[get_property $pin slack_max] < $setup + 5.0 || [get_property $pin slack_min] < $keep} {
        replace_cell [get_cells $inst_name] $master
        continue
      }
      incr resized
      utl::info FLW 948 "ECO $tag: $inst_name $master to $bigger for [get_full_name $pin], setup [format %.1f $setup] to [format %.1f [get_property $pin slack_max]] ps, hold [format %.1f [get_property $pin slack_min]] ps."
    }
  }
  utl::info FLW 949 "ECO $tag: $resized weak drivers upsized on paths under [format %.1f $goal] ps of setup."
  report_worst_slack -max
  report_worst_slack -min
}

# ----------------------------------------------------------------------------
# Repair on the extraction without taking buffers out
# ----------------------------------------------------------------------------
# eco_repair (flow/common/eco_clock.tcl) with the setup repair's buffer
# removal left out. Round 4's first run on R38 (R39) aimed setup 15 ps over
# zero with every move: the repair took 64 buffers out, its estimate read
# setup +2.9 ps, and the extraction of its route read -101.0 ps on
# u_app_memory.g_plane[1]'s write data, behind a broadcast buffer that had
# lost a stage (place17661, a BUFx3 at 268 ps into 27.5 fF), with 57
# markers at the pin edge of u_app_memory.g_plane[5]. The repair here keeps
# every buffer and the round's setup margin.
proc eco_repair_keep_buffers {} {
  set block [ord::get_db_block]
  repair_design -slew_margin $::env(LDPC_GRT_SLEW_MARGIN) -cap_margin $::env(LDPC_GRT_CAP_MARGIN)
  report_worst_slack -max

  set port_buffers {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend port_buffers $inst
      }
    }
  }
  foreach inst $port_buffers {
    $inst setDoNotTouch 1
  }
  repair_timing -setup -setup_margin $::env(LDPC_ECO_SETUP_MARGIN) -skip_last_gasp -skip_buffer_removal
  report_worst_slack -max
  foreach inst $port_buffers {
    $inst setDoNotTouch 0
  }

  repair_timing -hold -hold_margin $::env(LDPC_ECO_HOLD_MARGIN) \
    -max_buffer_percent $::env(LDPC_GRT_HOLD_BUFFER_PERCENT)
  report_worst_slack -max
  report_worst_slack -min
  eco_hold_stragglers
}

# ----------------------------------------------------------------------------
# New scan-link cells kept out of the crowded pin edge
# ----------------------------------------------------------------------------
# The detailed routes of rounds 2 to 4 on R34's line left all their markers
# (9, 4, 57 and 34) within x = 184.9 to 192.4 um and y = 114.5 to 135.8 um,
# against the core grid's M3 via pads, beside the pin edge of
# u_app_memory.g_plane[5]'s SRAM (x = 198.0 um). Each round's hold repair
# adds buffers there: of R41's 350 new cells, 85 lay in that area, and 80
# of those sat on scan-chain links into the SI pins of u_app_memory's
# registers, where the shift path's hold, not its setup, binds and a longer
# wire costs nothing. The round's new and resized cells are first legalised
# where they were put; then the new cells of the box whose single-load chain
# ends at a scan input are legalised again with the box blocked, and every
# other cell is held. The blockage is taken off again, so that the fill and
# the later stages see the block as before.
proc eco_scan_cells_out_of {tag x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  lassign [lmap v [list $x0 $y0 $x1 $y1] {expr {round($v * $dbu)}}] bx0 by0 bx1 by1
  set fresh {}
  set is_fresh [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::before $name] && [dict get $::before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    lappend fresh $inst
    dict set is_fresh $name 1
  }
  # First legalisation, as the round's own would make it
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $is_fresh [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  # New cells in the box on a scan link: follow the single load down
  # buffers to the first other pin.
  set movers {}
  foreach inst $fresh {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set box [$inst getBBox]
    if {[$box xMax] <= $bx0 || [$box xMin] >= $bx1 || [$box yMax] <= $by0 || [$box yMin] >= $by1} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL"} continue
    set end ""
    for {set depth 0} {$depth < 20} {incr depth} {
      set net [$output getNet]
      if {$net eq "NULL"} break
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] != 1} break
      set load [lindex $loads 0]
      set master [[$load getInst] getMaster]
      if {[string match BUF* [$master getName]] || [string match HB* [$master getName]]} {
        set output [[$load getInst] findITerm Y]
        continue
      }
      set end [[$load getMTerm] getName]
      break
    }
    if {$end eq "SI"} {
      lappend movers $inst
    }
  }
  foreach inst $fresh {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $movers} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set blockage [odb::dbBlockage_create $block $bx0 $by0 $bx1 $by1]
  detailed_placement
  odb::dbBlockage_destroy $blockage
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  set inside 0
  foreach inst $movers {
    set box [$inst getBBox]
    if {!([$box xMax] <= $bx0 || [$box xMin] >= $bx1 || [$box yMax] <= $by0 || [$box yMin] >= $by1)} {
      incr inside
    }
  }
  if {$inside > 0} {
    error "ECO $tag: $inside scan-link cells are still inside the box after legalisation"
  }
  utl::info FLW 950 "ECO $tag: [llength $fresh] new or changed cells; [llength $movers] on scan links legalised outside x $x0 to $x1, y $y0 to $y1 um."
  eco_parasitics_after_edits $tag
  report_worst_slack -max
  report_worst_slack -min
}
