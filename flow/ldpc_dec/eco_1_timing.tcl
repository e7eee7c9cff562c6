# ============================================================================
# eco_1_timing.tcl
# Top-level ECO round 1: clocks and timing on the routed database
# ============================================================================

# The round keeps the routed wiring (flow/common/eco.tcl with ECO_SPEF) and
# reads the final extraction at both corners. The top repairs no hold on its
# global-route estimate (run R21), so hold is repaired here. R23's sign-off
# missed:
#   hold        -21.4 ps at FF on 89 endpoints, scan inputs of
#               u_channel_buffer's registers first
#   setup       -22.0 ps at SS on 49 endpoints, dec_ready into the output
#               skid's dec_data registers
#   clock slew  95.8 ps at TT on 10 register clock pins (limit 60 ps), the
#               worst a passthrough register 105 um from its leaf buffer
#   port skew   54.4 ps at SS on one clk_core port register (limit 50 ps)
#   slew        52 pins at SS up to 0.587 ns
#   ports       6 scan_out ports with no buffer
#   grid        1,800 supply pins on no net (flow/common/supplies.tcl,
#               which eco.tcl runs after the edits)
# Scan ports are buffered and slow clock nets split first, then port
# registers brought in to their clock's mean, then slew, setup and hold
# repaired (flow/common/eco_clock.tcl).
#
# The port registers are moved only beyond the limit itself here. R25, the
# first try of this round, took clk_ds port registers in from 45 ps, which
# sign-off does not count as misses, and put 74 of them behind six clock
# buffers; the round then had to repair hold from -60.5 ps with 587
# buffers, 321 of them in one 80 by 40 um spot of the column that its
# detailed route could not clear (1,874 violations after six passes).
set ::env(LDPC_ECO_PORT_SKEW) 50
source $::env(FLOW_COMMON)/eco_clock.tcl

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

eco_port_buffers top1
eco_clock_fixes top1
eco_serial_buffers top1
# A second pass takes the registers that one buffer left short (on R23 the
# first pass moved 37 registers and left setup at -11.6 ps on the estimate).
eco_setup_skew top1 25
eco_setup_skew top1b 25
eco_repair
