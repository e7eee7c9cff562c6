# ============================================================================
# eco_2_timing.tcl
# Top-level ECO round 2: the engine's abstract and R27's misses
# ============================================================================

# The round keeps R27's wiring and reads R27's final extraction at both
# corners. R27's sign-off missed:
#   setup       -15.1 ps at SS on 12 endpoints, dec_ready into the output
#               skid's dec_data registers, whose clocks already sit at the
#               port skew limit; the west channel's four BUFx12f stages
#               take 246 ps on about 100 um and 25 fF each
#   hold        -8.1 ps at FF on 5 scan inputs of u_retirement's SRAM
#               read-data registers
#   slew        20 pins up to 0.558 ns at SS, nets of about 100 um that the
#               round's own repair made and estimated with half the
#               capacitance that the extraction gives them (net38846:
#               48.0 fF on 101 um)
#   macros      the layout holds R22's engine abstract
set ::env(LDPC_ECO_PORT_SKEW) 50
source $::env(FLOW_COMMON)/eco_clock.tcl

# ----------------------------------------------------------------------------
# Engine abstract
# ----------------------------------------------------------------------------
# The database keeps the abstract that it was first made with, and a
# master's obstructions cannot be edited once read. The engine's current
# abstract is read as a library of its own, every engine instance takes its
# master, and the old master goes. Pins and size must match.
proc eco_engine_abstract {} {
  set db    [ord::get_db]
  set old   [$db findMaster ldpc_engine]
  set copy  $::env(OBJECTS_DIR)/ldpc_engine_abstract.lef
  file copy -force $::env(ENGINE_VIEWS)/ldpc_engine.lef $copy
  read_lef -library $copy
  set new [[$db findLib ldpc_engine_abstract] findMaster ldpc_engine]
  if {$new eq "NULL" || [$new getWidth] != [$old getWidth] || [$new getHeight] != [$old getHeight]} {
    error "ECO: the engine abstract in $copy does not match the placed engine"
  }
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getMaster] ne $old} continue
    if {![$inst swapMaster $new]} {
      error "ECO: [$inst getName] does not take the new engine abstract"
    }
    incr swapped
  }
  odb::dbMaster_destroy $old
  utl::info FLW 937 "ECO: $swapped engines on the abstract of $::env(ENGINE_VIEWS)/ldpc_engine.lef."
}

# ----------------------------------------------------------------------------
# Channel wires of failing inputs
# ----------------------------------------------------------------------------
# Every failing path that enters by a west or east channel chain gets that
# chain's wires at twice the width and spacing, which halves their
# resistance. The estimate does not read the rule, so the session times
# them as before; the extraction reads it. A first try also upsized the
# chain's BUFx12f stages to BUFx16f, which cost 18 ps on dec_ready's path
# through their input capacitance, and is not repeated.
proc eco_channel_wires {tag} {
  set block [ord::get_db_block]
  if {[$block findNonDefaultRule ${tag}_channel] eq "NULL"} {
    create_ndr -name ${tag}_channel -spacing {M2:M7 *2} -width {M2:M7 *2}
  }
  set stages [dict create]
  set ends [lmap end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    lmap point [get_property $end points] { get_full_name [get_property $point pin] }
  }]
  foreach pins $ends {
    foreach pin $pins {
      if {[regexp {^((west|east)_rep_[0-9_]+|wire[0-9]+)/Y$} $pin -> name]} {
        dict set stages $name 1
      }
    }
  }
  set widened {}
  dict for {name unused} $stages {
    set net [[[$block findInst $name] findITerm Y] getNet]
    # A wire buffer counts only where it drives a channel stage.
    set into_channel 0
    foreach iterm [$net getITerms] {
      if {[string match *_rep_* [[$iterm getInst] getName]]} {
        set into_channel 1
      }
    }
    if {!$into_channel} continue
    assign_ndr -ndr ${tag}_channel -net [$net getName]
    lappend widened [$net getName]
  }
  utl::info FLW 939 "ECO $tag: [llength $widened] channel wires of failing paths at twice the width: $widened"
  return $widened
}

eco_engine_abstract
set ::clock_tree_built 1
read_sdc $::env(LDPC_SDC)
set_propagated_clock [all_clocks]
eco_port_buffers top2
set ::eco_reroute_nets [eco_channel_wires top2]
eco_parasitics_after_edits top2
# The serial-buffer step of round 1 took out a chain of five place buffers
# on a long net in the round's first try (-37.0 to -41.4 ps), so it stays
# out of this round.
eco_setup_skew top2 25

# The round repairs slew at the flow's 10% margin. Its second try repaired
# to 20% under the limit, for new nets estimated with about half of their
# extracted capacitance: that put 326 buffers on 285 nets, and its detailed
# route still had 1,745 violations after six passes, 1,658 of them in one
# 40 by 20 um spot of the column at (360, 140) um.
eco_repair
