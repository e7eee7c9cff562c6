# ============================================================================
# eco_clock.tcl
# Clock fixes and repairs of an ECO round on the extraction
# ============================================================================

# Procedures for a level's ECO round that keeps the wiring and reads the
# final extraction (flow/common/eco.tcl with ECO_SPEF): eco_clock_fixes
# splits slow clock nets and brings port registers in to their clock's
# mean, and eco_repair repairs slew, setup and hold on the extraction. The
# edits are made outside the router's incremental mode: no global route has
# run in such a session, and eco.tcl routes every net whose pins changed
# once the round's edits are done. New cells are named after TAG.

source $::env(FLOW_COMMON)/port_skew.tcl

proc eco_clock_fixes {tag} {
  set block [ord::get_db_block]
  set ::clock_tree_built 1
  read_sdc $::env(LDPC_SDC)
  set_propagated_clock [all_clocks]

  set dbu [$block getDbUnitsPerMicron]

  # --------------------------------------------------------------------------
  # Clock slew: leaves whose slowest register pin sees more than
  # LDPC_ECO_LEAF_SLEW ps at SS get a twin buffer, from the same input, that
  # takes the half of the registers farther from the leaf buffer. At the
  # app_bits leaves the slew is the wire's: 73.2 ps at SS and 70.4 at TT.
  # --------------------------------------------------------------------------
  #
  # The same holds a level up. The load port's registers load_data_q were
  # clocked 95 ps after the mean at FF (hold -22 ps after this round's first
  # try): clknet_5_24__leaf_clk_core_regs, a BUFx16f driving eleven leaf
  # buffers with 50.5 fF, reaches clkbuf_leaf_93 with 153 ps of slew and 51 ps
  # of wire delay. A net of the tree whose loads are all buffers is split in
  # the same way where its slowest load sees more than LDPC_ECO_TRUNK_SLEW ps
  # at SS.
  set leaf_slew  $::env(LDPC_ECO_LEAF_SLEW)
  set trunk_slew $::env(LDPC_ECO_TRUNK_SLEW)
  set split {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    set driver ""
    set loads {}
    set registers 0
    set buffers 0
    set worst 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      # The tree's dummy loads stay where they are.
      if {[string match clkload* [[$iterm getInst] getName]]} continue
      set master [[$iterm getInst] getMaster]
      set pin_name [[$iterm getMTerm] getName]
      if {[$master isBlock] || [string match ICG* [$master getName]]} {
        set registers -1
        break
      } elseif {$pin_name eq "CLK"} {
        incr registers
      } elseif {[string match BUF* [$master getName]] && $pin_name eq "A"} {
        incr buffers
      } else {
        set registers -1
        break
      }
      lappend loads $iterm
      set pin [get_pins "[[$iterm getInst] getName]/$pin_name"]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    # A leaf is split from two registers up: R23's top had a leaf of two
    # registers and a dummy load whose far register sat 105 um from the leaf
    # buffer, 95.8 ps of clock slew at TT (limit 60 ps). A net of the tree
    # is split from four buffers up.
    if {$registers < 0 || $driver eq ""} continue
    if {$registers && ($buffers || $registers < 2)} continue
    if {$buffers && $buffers < 4} continue
    if {$registers && $worst <= $leaf_slew} continue
    if {$buffers && $worst <= $trunk_slew} continue
    if {![string match BUF* [[$driver getMaster] getName]]} {
      utl::warn FLW 921 "ECO $tag: [$net getName] reaches [format %.1f $worst] ps but is driven by [[$driver getMaster] getName]; left as it is."
      continue
    }
    lappend split [list $net $driver $loads $worst]
  }

  set index 0
  foreach entry $split {
    lassign $entry net driver loads worst
    lassign [$driver getLocation] dx dy
    set ranked {}
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      lappend ranked [list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm]
    }
    set ranked [lsort -integer -index 0 $ranked]
    set moved [lmap item [lrange $ranked [expr {[llength $ranked] / 2}] end] {lindex $item 1}]
    set sum_x 0
    set sum_y 0
    foreach iterm $moved {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set twin   [odb::dbInst_create $block [$driver getMaster] ${tag}_leaf_twin_$index]
    set output [odb::dbNet_create $block ${tag}_leaf_twin_net_$index]
    incr index
    $output setSigType CLOCK
    $twin setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
    $twin setPlacementStatus PLACED
    set input [[$driver findITerm A] getNet]
    [$twin findITerm A] connect $input
    [$twin findITerm Y] connect $output
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $output
    }
    utl::info FLW 922 "ECO $tag: [$net getName] ([format %.1f $worst] ps, [llength $loads] loads) split, [llength $moved] to [$twin getName]."
  }

  # --------------------------------------------------------------------------
  # Port skew: port registers more than LDPC_ECO_PORT_SKEW ps from their
  # clock's mean at SS, measured as sign-off measures it. Early ones get one
  # clock buffer ahead of them, shared by those on the same leaf. A late one
  # moves to the nearest leaf of its own clock gate whose registers sit within
  # a quarter of the window of the mean, within LDPC_PORT_SKEW_REACH.
  # --------------------------------------------------------------------------
  set window  $::env(LDPC_ECO_PORT_SKEW)
  set reach   [expr {$::env(LDPC_PORT_SKEW_REACH) * $dbu}]
  set stage_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
  set registers [port_registers]
  set early_groups {}
  set late 0
  set late_moved 0
  dict for {clock instances} $registers {
    set all   [clock_offsets $clock slow]
    set means [leaf_means $all]
    set leaves [central_leaves $block $means [expr {$window / 2.0}]]
    dict for {name entry} $all {
      if {![dict exists $instances $name]} continue
      lassign $entry pin offset
      if {abs($offset) <= $window} continue
      set inst  [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set iterm [$inst findITerm [get_property $pin lib_pin_name]]
      set net   [$iterm getNet]
      if {$offset < 0} {
        dict lappend early_groups [$net getName] $iterm
        continue
      }
      incr late
      set source [tree_source $net]
      lassign [$inst getLocation] x y
      set target ""
      set best $reach
      dict for {leaf place} $leaves {
        lassign $place lx ly leaf_source
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$leaf_source eq $source && $leaf ne [$net getName] && $distance < $best} {
          set target $leaf
          set best $distance
        }
      }
      if {$target eq ""} {
        utl::warn FLW 923 "ECO $tag: late port register $name ([format %+.1f $offset] ps) has no leaf of its gate within reach."
        continue
      }
      $iterm disconnect
      $iterm connect [$block findNet $target]
      incr late_moved
      utl::info FLW 924 "ECO $tag: $name ([format %+.1f $offset] ps) to $target."
    }
  }
  set stages 0
  dict for {name iterms} $early_groups {
    delay_stage $block $stage_master [$block findNet $name] $iterms ${tag}_$stages
    utl::info FLW 925 "ECO $tag: [llength $iterms] early port registers on $name behind port_skew_buf_${tag}_$stages."
    incr stages
  }
  utl::info FLW 926 "ECO $tag: [llength $split] clock nets split, $stages delay stages for early port registers, $late_moved of $late late ones moved."
  report_worst_slack -max
  report_worst_slack -min
  eco_parasitics_after_edits $tag
}

# ----------------------------------------------------------------------------
# Parasitics and port budgets after the edits
# ----------------------------------------------------------------------------
# R24 repaired with the edited nets as the session had them: a new net had
# no parasitics at all (the resizer fell back to wire load models, EST-0027),
# and a split net kept the whole extracted tree of its old wire. Its repair
# put an HB1xp67 delay cell on a 32.7 fF net that it read as nearly
# unloaded. And the port budgets still counted from the clock's mean as the
# SDC had measured it before the splits, which had made that mean earlier:
# sign-off then read the load port's registers 76 ps after the new mean at
# FF, hold -24.7 ps. So each net whose pins the edits changed, and each new
# one, is estimated from placement, every other net keeps its extraction,
# and the SDC is read again, which measures the mean on the edited tree.
# The order matters. A placement estimate of the whole block comes first,
# which makes the placement the resizer's parasitics source, so that the
# repairs that follow estimate each net that they change, as the flow's
# stages do. read_spef then replaces the estimate on every net (it drops
# those of the nets that it does not name too), and the edited nets are
# estimated one by one. An estimate made before the edits instead leaves
# their nets marked stale, and repair_design stops on EST-0104.
proc eco_parasitics_after_edits {tag} {
  if {$::eco_estimated} return
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
  set block [ord::get_db_block]
  set pins_now [net_pins $block]
  set edited 0
  set fresh 0
  dict for {name pins} $pins_now {
    if {![dict exists $::pins_before $name]} {
      incr fresh
    } elseif {[dict get $::pins_before $name] ne $pins} {
      incr edited
    } else {
      continue
    }
    set net [$block findNet $name]
    set sta_net ""
    foreach iterm [$net getITerms] {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne ""} {
        set sta_net [get_nets -of_objects $pin]
        break
      }
    }
    if {$sta_net eq ""} {
      error "ECO $tag: net $name of the edits is not found in the timing graph"
    }
    est::estimate_parasitic_net $sta_net
  }
  utl::info FLW 927 "ECO $tag: $edited edited nets and $fresh new ones estimated from placement, every other net from the extraction."
  read_sdc $::env(LDPC_SDC)
  set_propagated_clock [all_clocks]
  report_worst_slack -max
  report_worst_slack -min
}

proc eco_repair {} {
  set block [ord::get_db_block]
  # --------------------------------------------------------------------------
  # Slew, setup and hold on the extraction. The nets made or changed by
  # eco_clock_fixes are estimated from placement (eco_parasitics_after_edits),
  # and the resizer estimates each net that it changes. The port buffers are kept out of the setup repair,
  # whose unbuffering move would take them out again (as in round 1).
  # --------------------------------------------------------------------------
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
  repair_timing -setup -setup_margin $::env(LDPC_ECO_SETUP_MARGIN) -skip_last_gasp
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
# Hold endpoints that the repair leaves
# ----------------------------------------------------------------------------
# R26's first try left hold at -9.6 ps on a few load port registers
# (load_data_q[151] first, RSZ-0064) whose setup slack is ample: R24's
# sign-off gives load_data_q[151] +63.2 ps of setup at SS and -6.9 ps of hold
# at FF. Why repair_timing passes them over is not found. Each endpoint still
# under zero gets buffers in series before its pin, one at a time, until its
# hold slack reaches half the round's margin, as long as its setup slack stays
# above the round's setup margin; at most four an endpoint.
#
# Round 4 of the engine also runs it ahead of the repair, on the extraction,
# with the whole margin as TARGET: the repair had mended the register-file
# input wdata_in[43] (-8.3 ps at FF) in round 3 only by loading its driver's
# net, whose placement estimate reads 7 fF over the extraction, so sign-off
# found it unchanged (R28). A buffer in series before the pin does not rest
# on that estimate. New buffers skip the names of earlier rounds.
#
# SELECT is the hold slack under which an endpoint is taken (0 by default).
# R30's round 4 brought every endpoint to +9.7 ps on its global route, and
# the route of its edits left u_v2c_buffer.g_plane[2].u_rf.u_macro/wdata_in[3]
# at -0.3 ps on the extraction and at sign-off: round 5 takes every endpoint
# under the margin.
proc eco_hold_stragglers {{target ""} {select 0}} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  if {$target eq ""} {
    set target [expr {$::env(LDPC_ECO_HOLD_MARGIN) / 2.0}]
  }
  set floor  $::env(LDPC_ECO_SETUP_MARGIN)
  set index 0
  set added_all 0
  set fixed 0
  set left 0
  set undone 0
  # The path ends are read before the edits, which may free them.
  set ends [lmap end [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 -slack_max $select] {
    get_property $end endpoint
  }]
  foreach pin $ends {
    if {[$pin is_top_level_port]} {
      incr left
      continue
    }
    set name [get_full_name $pin]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      utl::warn FLW 940 "ECO hold: $name is not found in the database; left as it is."
      incr left
      continue
    }
    set inst  [$iterm getInst]
    for {set added 0} {$added < 4} {incr added} {
      if {[get_property $pin slack_min] >= $target} break
      if {[get_property $pin slack_max] < $floor + 2 * ($target - [get_property $pin slack_min])} break
      set slack_before [get_property $pin slack_min]
      set net    [$iterm getNet]
      # Names of earlier rounds stay taken.
      while {[$block findInst eco_hold_straggler_$index] ne "NULL" || [$block findNet eco_hold_straggler_net_$index] ne "NULL"} {
        incr index
      }
      set buffer [odb::dbInst_create $block $master eco_hold_straggler_$index]
      set output [odb::dbNet_create $block eco_hold_straggler_net_$index]
      incr index
      # Beside the pin: a macro's origin can lie far from it.
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [$inst getLocation] x y
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      $iterm disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      $iterm connect $output
      foreach term {A Y} {
        est::estimate_parasitic_net [get_nets -of_objects [get_pins "[$buffer getName]/$term"]]
      }
      # An endpoint taken for its margin alone keeps no buffer that breaks
      # its setup floor (R31's first try: load_valid_q went from hold
      # under the margin to setup -12.0 ps at SS with one BUFx2).
      if {$slack_before >= 0 && [get_property $pin slack_max] < $floor} {
        $iterm disconnect
        [$buffer findITerm A] disconnect
        [$buffer findITerm Y] disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        $iterm connect $net
        est::estimate_parasitic_net [get_nets -of_objects $pin]
        incr undone
        break
      }
      incr added_all
    }
    set slack [get_property $pin slack_min]
    if {$slack >= 0} {
      incr fixed
    } else {
      incr left
    }
    utl::info FLW 930 "ECO hold: $name with $added buffers, hold [format %.1f $slack] ps, setup [format %.1f [get_property $pin slack_max]] ps."
  }
  utl::info FLW 931 "ECO hold: $added_all buffers in series at [expr {$fixed + $left}] endpoints, $fixed brought to zero or above, $left left, $undone buffers taken out again for setup."
  report_worst_slack -max
  report_worst_slack -min
}

# ----------------------------------------------------------------------------
# Scan ports without a buffer
# ----------------------------------------------------------------------------
# Scan stitching joins a chain's port straight to its end flop, and only the
# ports that a repair happened to buffer have a buffer between. Sign-off
# wants one at every port: R20's engine missed it on 24 scan ports (round 1
# of the engine buffers them in flow/ldpc_engine/eco_1_repair.tcl), R23's
# top on 6 scan_out ports. Each such port gets a buffer of its own beside
# its pin, and its net stays on the port, with its name: moved to the new
# net, five of the engine's ports left their old names on the flops' side
# and the written netlist read the buffers' inputs from the ports (R22).
proc eco_port_buffers {tag} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set core   [$block getCoreArea]
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  set buffered 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match scan_in* $name] && ![string match scan_out* $name]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
    lassign [$bterm getFirstPinLocation] found x y
    set x [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $margin)}]
    set y [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $margin)}]
    set buffer [odb::dbInst_create $block $master ${tag}_scan_port_buffer_$buffered]
    set side   [odb::dbNet_create $block ${tag}_scan_port_net_$buffered]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $side
    }
    if {[$bterm getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $side
    } else {
      [$buffer findITerm A] connect $side
      [$buffer findITerm Y] connect $net
    }
    incr buffered
  }
  utl::info FLW 928 "ECO $tag: $buffered scan ports buffered."
}

# ----------------------------------------------------------------------------
# Serial buffers and useful skew on failing setup paths (the top's rounds)
# ----------------------------------------------------------------------------
# Serial buffers on failing setup paths. R23's worst setup path runs from
# dec_ready through three buffers in a row (rebuffer48097, 48084 and 48066,
# each driving the next alone with about 1.2 fF), 67 ps at SS that no hold
# check needs (the same cone's worst hold slack is +106 ps at FF), and the
# setup repair of the round's first try (R25) did not take them out. Each
# buffer on a failing path that drives another buffer alone goes; hold
# buffers, port buffers and the dont_touch channel chains stay. The repairs
# that follow fix any slew that this leaves.
proc eco_serial_buffers {tag} {
  set removed [dict create]
  foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port] || ![$pin is_driver]} continue
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set name [$inst getName]
      if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]
          || [string match hold* $name] || [string match *port_buffer* $name]} continue
      set input  [[$inst findITerm A] getNet]
      set output [[$inst findITerm Y] getNet]
      if {$input eq "NULL" || $output eq "NULL" || [llength [$input getBTerms]]
          || [llength [$output getBTerms]] || [$output getSigType] ne "SIGNAL"} continue
      set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] != 1} continue
      set next [[lindex $loads 0] getInst]
      if {![string match BUF* [[$next getMaster] getName]]} continue
      dict set removed $name 1
    }
  }
  if {[dict size $removed]} {
    remove_buffers {*}[dict keys $removed]
  }
  utl::info FLW 929 "ECO $tag: [dict size $removed] serial buffers on failing setup paths removed: [lrange [dict keys $removed] 0 9]"
  report_worst_slack -max
}

# Useful skew on the input side of dec_ready. On R23 the round reads setup
# -37.4 ps after its edits on the output skid's dec_data registers: dec_ready
# comes in 0.40 ns after the clock's reference register (the port budget),
# crosses 300 um of west channel in four repeaters (230 ps at SS) and fans
# out to the skid's register enables, and the skid's registers are clocked
# 68 ps before that reference register. Taking the three serial buffers of
# its cone out gained 4 ps, and the setup repair stops at -31 to -33 ps
# (RSZ-0062). Those registers launch the dec_data outputs, which keep
# +50 ps at SS on R23. So each failing register whose own outputs keep
# ROOM ps and the setup margin puts its clock pin behind one clock buffer
# (delay_stage of port_skew.tcl), provided that it stays within the port
# skew limit: a port register moves only from ROOM ps under the limit (one
# clock buffer with a few registers is about 20 ps at SS).
proc eco_setup_skew {tag room} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
  set limit  [expr {$::env(LDPC_ECO_PORT_SKEW) - $room}]
  set offsets [dict create]
  dict for {clock instances} [port_registers] {
    dict for {name entry} [clock_offsets $clock slow] {
      if {[dict exists $instances $name]} {
        dict set offsets $name [lindex $entry 1]
      }
    }
  }
  set groups [dict create]
  set skipped 0
  # The path ends are read before anything else: a later query may free them.
  set ends [lmap end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    list [get_property $end endpoint] [get_property $end slack]
  }]
  foreach entry $ends {
    lassign $entry pin slack
    if {[$pin is_top_level_port]} continue
    set cell  [get_cells -of_objects $pin]
    set name  [get_full_name $cell]
    set inst  [sta::sta_to_db_inst $cell]
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set miss [expr {-$slack}]
    set out_slack 1e9
    foreach out [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      set out_slack [expr {min($out_slack, [get_property $out slack_max])}]
    }
    set offset [expr {[dict exists $offsets $name] ? [dict get $offsets $name] : "none"}]
    if {$out_slack < $room + $::env(LDPC_ECO_SETUP_MARGIN) || ($offset ne "none" && $offset > $limit)} {
      utl::info FLW 933 "ECO $tag: $name left where it is (setup [format %.1f $slack] ps, its outputs [format %.1f $out_slack] ps, port skew offset $offset ps)."
      incr skipped
      continue
    }
    dict lappend groups [[$clock getNet] getName] $clock
  }
  set index 0
  set moved 0
  dict for {net iterms} $groups {
    delay_stage $block $master [$block findNet $net] $iterms ${tag}_skew_$index
    foreach term {A Y} {
      est::estimate_parasitic_net [get_nets -of_objects [get_pins port_skew_buf_${tag}_skew_$index/$term]]
    }
    incr index
    incr moved [llength $iterms]
  }
  utl::info FLW 932 "ECO $tag: $moved registers failing setup behind $index clock buffers, $skipped left where they are."
  read_sdc $::env(LDPC_SDC)
  set_propagated_clock [all_clocks]
  report_worst_slack -max
  report_worst_slack -min
}
