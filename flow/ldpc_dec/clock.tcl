# ============================================================================
# clock.tcl
# Top-level clock tree settings
# ============================================================================

# The tree is characterised for the 60 ps clock slew limit.
configure_cts_characterization -max_slew $::env(LDPC_CLOCK_SLEW)

# ============================================================================
# SRAMs
# ============================================================================

# The nine 256x256 SRAMs join the register tree after it is built
# (post_cts.tcl), about one level ahead of their registers.
set ::env(LDPC_MACRO_CLOCK_BUFFER) BUFx8_ASAP7_75t_L
source $::env(FLOW_COMMON)/macro_clock.tcl
detach_macro_clocks {fakeram7_256x256} {clk}

# ============================================================================
# Engines
# ============================================================================

# An engine's clock pin carries the engine's own tree, 335 to 490 ps at SS
# on the engine with its tree built, and its Liberty folds that latency
# into every arc: ld_data needs about 230 ps of hold after the pin and
# ul_data leaves it about 580 ps after. The tree builder would put the
# engines on its macro tree and balance them by the view's insertion
# delay, which a placed engine's view gives as 12 ns. So the engines are
# taken off the tree like the SRAMs, and once the tree is built each pin
# gets a buffer of its own fed from the root buffer's net. Delay stages
# then go between the root buffer and the rest of the tree, one at a time
# for as long as the worst of three slacks at the engine pins improves:
# hold into the engines, setup into them and setup out of them. That
# places the top's registers near the engines' own flops in time, however
# long the engines' trees are.
set ::ldpc_engine_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "ldpc_engine"} continue
  set iterm [$inst findITerm clk_core]
  if {[$iterm getNet] eq "NULL"} {
    error "clock.tcl: [$inst getName] has no clk_core net"
  }
  lappend ::ldpc_engine_clocks [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
if {[llength $::ldpc_engine_clocks] != 4} {
  error "clock.tcl: expected 4 engines, found [llength $::ldpc_engine_clocks]"
}
utl::info FLW 930 "Engine clocks: [llength $::ldpc_engine_clocks] clock pins taken off the tree."

set ::env(LDPC_ENGINE_CLOCK_BUFFER) BUFx16f_ASAP7_75t_L
set ::env(LDPC_ENGINE_DELAY_BUFFER) BUFx4_ASAP7_75t_L
set ::env(LDPC_ENGINE_DELAY_STAGES) 32

# Root buffer of the tree: the first buffer below the clock port, past the
# port's own repeaters, that drives more than one buffer
proc tree_root {block net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set buffers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend buffers [$iterm getInst]
      }
    }
    if {[llength $buffers] != 1} break
    set driver [lindex $buffers 0]
    set output [[$driver findITerm Y] getNet]
    set loads 0
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 1} {
      return $driver
    }
    set net $output
  }
  error "clock.tcl: no root buffer below [$net getName]"
}

# Worst hold into the engines, setup into them and setup out of them
proc engine_pin_slacks {} {
  estimate_parasitics -placement
  set hold_in   1e9
  set setup_in  1e9
  set setup_out 1e9
  foreach entry $::ldpc_engine_clocks {
    foreach pin [get_pins -quiet [lindex $entry 0]/*] {
      if {[get_property $pin lib_pin_name] eq "clk_core"} continue
      set late  [get_property $pin slack_max]
      set early [get_property $pin slack_min]
      if {[get_property $pin direction] eq "input"} {
        if {$early ne "" && $early < $hold_in}  { set hold_in $early }
        if {$late  ne "" && $late  < $setup_in} { set setup_in $late }
      } elseif {$late ne "" && $late < $setup_out} {
        set setup_out $late
      }
    }
  }
  return [list $hold_in $setup_in $setup_out]
}

proc engine_score {slacks} {
  return [tcl::mathfunc::min {*}$slacks]
}

proc report_engine_slacks {stages slacks} {
  lassign $slacks hold_in setup_in setup_out
  utl::info FLW 932 [format "Engine clocks: %d delay stages, hold in %.1f ps, setup in %.1f ps, setup out %.1f ps." \
    $stages $hold_in $setup_in $setup_out]
}

proc hang_engine_clocks {} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::env(LDPC_ENGINE_CLOCK_BUFFER)]
  set index  0
  foreach entry $::ldpc_engine_clocks {
    lassign $entry name net_name
    set root     [tree_root $block [$block findNet $net_name]]
    set root_net [[$root findITerm Y] getNet]

    # the buffer stands in the column, just across the channel from the pin
    set inst  [$block findInst $name]
    set iterm [$inst findITerm clk_core]
    lassign [$iterm getAvgXY] found px py
    set box    [$inst getBBox]
    set offset [expr {round(($::env(LDPC_CHANNEL) + 0.5) * $dbu)}]
    if {abs($px - [$box xMin]) < abs($px - [$box xMax])} {
      set bx [expr {[$box xMin] - $offset - [$master getWidth]}]
    } else {
      set bx [expr {[$box xMax] + $offset}]
    }
    set buffer [odb::dbInst_create $block $master engine_clkbuf_$index]
    set output [odb::dbNet_create $block engine_clknet_$index]
    $output setSigType CLOCK
    $buffer setLocation $bx $py
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $root_net
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    utl::info FLW 931 "Engine clock: $name/clk_core by engine_clkbuf_$index from [$root_net getName]."
    incr index
  }

  set ::clock_tree_built 1
  read_sdc $::env(LDPC_SDC)
  set_propagated_clock [all_clocks]
  set slacks [engine_pin_slacks]
  report_engine_slacks 0 $slacks

  # The stage next to the tree drives its first level and takes the root
  # buffer's size; the stages ahead of it are small.
  set delay  [[ord::get_db] findMaster $::env(LDPC_ENGINE_DELAY_BUFFER)]
  lassign [$root getLocation] rx ry
  set stages 0
  while {$stages < $::env(LDPC_ENGINE_DELAY_STAGES)} {
    set stage_master [expr {$stages == 0 ? [$root getMaster] : $delay}]
    set stage     [odb::dbInst_create $block $stage_master engine_clkdelay_$stages]
    set stage_net [odb::dbNet_create $block engine_clkdelay_net_$stages]
    $stage_net setSigType CLOCK
    $stage setLocation [expr {$rx + ($stages + 1) * [$delay getWidth]}] $ry
    $stage setPlacementStatus PLACED
    set moved {}
    foreach iterm [$root_net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[string match engine_clkbuf_* [[$iterm getInst] getName]]} continue
      $iterm disconnect
      $iterm connect $stage_net
      lappend moved $iterm
    }
    [$stage findITerm A] connect $root_net
    [$stage findITerm Y] connect $stage_net

    set next [engine_pin_slacks]
    if {[engine_score $next] < [engine_score $slacks] + 1.0} {
      # no gain: the stage comes out again
      foreach iterm $moved {
        $iterm disconnect
        $iterm connect $root_net
      }
      odb::dbInst_destroy $stage
      odb::dbNet_destroy $stage_net
      break
    }
    set slacks $next
    incr stages
  }
  set slacks [engine_pin_slacks]
  report_engine_slacks $stages $slacks
}

# post_cts.tcl hangs the macros by hang_macro_clocks: the engines follow
# the SRAMs there. Across the channel from the east engines' clock pins stands the middle
# tier's single SRAM, 30 to 34 um from the nearest free row, beyond the
# legaliser's default reach of 27 um (DPL-0036 on engine_clkbuf_2 and 3).
# The new clock buffers are legalised at once with the placement's reach.
rename hang_macro_clocks hang_sram_clocks
proc hang_macro_clocks {} {
  hang_sram_clocks
  hang_engine_clocks
  detailed_placement -max_displacement {60 30}
}
