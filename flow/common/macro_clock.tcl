# ============================================================================
# macro_clock.tcl
# Macros clocked one tree level ahead of their registers
# ============================================================================
#
# The SRAM inputs need 50 ps of hold at every corner. The macros' clock pins
# are taken off the clock net before the tree is built, so that the tree
# balances the registers alone. Each pin then gets a buffer of its own,
# driven from two levels above the leaf buffer nearest the macro, so that
# the macro sees its clock about one stage before the registers around it.
# That pays part of the hold at its inputs and gives its read data the same
# time back.

set ::ldpc_macro_clocks {}

# Each instance of the masters must have at least one of the clock pins.
proc detach_macro_clocks {masters pins} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $masters} continue
    set found 0
    foreach pin $pins {
      if {[[$inst getMaster] findMTerm $pin] eq "NULL"} continue
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] eq "NULL"} {
        error "macro_clock: [$inst getName] has no $pin net"
      }
      lappend ::ldpc_macro_clocks [list [$inst getName] $pin [[$iterm getNet] getName]]
      $iterm disconnect
      incr found
    }
    if {!$found} {
      error "macro_clock: [$inst getName] has none of the clock pins $pins"
    }
  }
  utl::info FLW 910 "Macro clocks: [llength $::ldpc_macro_clocks] clock pins taken off the tree."
}

# Leaf buffers of the free-running tree below a net: the walk follows the
# tree's buffers (tree, delay and repair buffers) and never a clock gate,
# and a buffer is a leaf when its output reaches a register's clock pin.
proc leaf_buffers {block root_name} {
  set root [$block findNet $root_name]
  if {$root eq "NULL"} {
    error "macro_clock: no net $root_name"
  }
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} continue
      set inst [$sink getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set output [$iterm getNet]
        lappend nets $output
        foreach load [$output getITerms] {
          set master [[[$load getInst] getMaster] getName]
          if {[regexp {^(SDF|DFF)} $master] && [[$load getMTerm] getName] eq "CLK"} {
            lassign [$inst getLocation] x y
            lappend leaves [list $x $y $net]
            break
          }
        }
      }
    }
  }
  return $leaves
}

# Input net of the buffer that drives a net, or the net itself when its
# driver is not a buffer.
proc net_above {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    set input [$inst findITerm A]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      return [$input getNet]
    }
  }
  return $net
}

# Each macro clock pin gets a buffer of its own beside the pin, fed from
# two levels above the nearest leaf buffer. Hung on the leaf level itself,
# the long wire to the pin on the west edge of the macro made the macros
# 100 ps later than their registers at SS.
proc hang_macro_clocks {} {
  if {![llength $::ldpc_macro_clocks]} return
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::env(LDPC_MACRO_CLOCK_BUFFER)]
  if {$master eq "NULL"} {
    error "macro_clock: no master $::env(LDPC_MACRO_CLOCK_BUFFER)"
  }
  set trees [dict create]
  set index 0
  foreach entry $::ldpc_macro_clocks {
    lassign $entry name pin net_name
    if {![dict exists $trees $net_name]} {
      dict set trees $net_name [leaf_buffers $block $net_name]
    }
    set leaves [dict get $trees $net_name]
    if {![llength $leaves]} {
      error "macro_clock: the tree of $net_name has no leaf buffers"
    }
    set inst  [$block findInst $name]
    set iterm [$inst findITerm $pin]
    lassign [$iterm getAvgXY] found px py
    set best ""
    set best_distance -1
    foreach leaf $leaves {
      lassign $leaf x y net
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    set source [net_above $best]

    # the buffer stands 2 um outside the macro's pin edge
    set box    [$inst getBBox]
    set offset [expr {2 * $dbu}]
    if {abs($px - [$box xMin]) < abs($px - [$box xMax])} {
      set bx [expr {[$box xMin] - $offset - [$master getWidth]}]
    } else {
      set bx [expr {[$box xMax] + $offset}]
    }
    set buffer [odb::dbInst_create $block $master macro_clkbuf_$index]
    set output [odb::dbNet_create $block macro_clknet_$index]
    $output setSigType CLOCK
    $buffer setLocation $bx $py
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    utl::info FLW 911 "Macro clock: $name/$pin by macro_clkbuf_$index from [$source getName]."
    incr index
  }
}
