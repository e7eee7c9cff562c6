# ============================================================================
# clock_table.tcl
# Macro clock arrival against its read-data registers
# ============================================================================

# One line a macro: the clock arrival at the macro, at the registers that
# take its read data (rd_out) and at the registers that these feed, mean
# and spread, at the corner loaded first. ODB_FILE is a level's database
# from the clock tree on; SPEF_FILE, when set, replaces the estimate.

source $::env(SCRIPTS_DIR)/load.tcl
set odb [file tail $::env(ODB_FILE)]
load_design $odb [string map {.odb .sdc} $odb]
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
} elseif {[string match 5_* $odb]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

report_worst_slack -min

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    error "clock_table: no arrival at [get_full_name $pin]"
  }
  return $value
}

proc clock_pin {cell} {
  foreach name {CLK clk wclk rclk} {
    set pin [get_pins -quiet [get_full_name $cell]/$name]
    if {$pin ne ""} {
      return $pin
    }
  }
  return ""
}

# Registers that the pins' nets reach through at most three cells of
# logic, by the database's connectivity
proc registers_after {pins} {
  set block [ord::get_db_block]
  set found [dict create]
  set nets {}
  foreach pin $pins {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(DFF|SDF)} $master]} {
          if {[[$iterm getMTerm] getName] in {D SI}} {
            dict set found [string map {"\\" ""} [$inst getName]] 1
          }
        } elseif {![[$inst getMaster] isBlock]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets [lsort -unique $next]
  }
  return [lmap name [dict keys $found] {get_cells $name}]
}

proc summary {cells} {
  set values {}
  foreach cell $cells {
    set pin [clock_pin $cell]
    if {$pin ne ""} {
      lappend values [arrival $pin]
    }
  }
  if {![llength $values]} {
    return [list 0 - - -]
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [llength $values] [format %.1f [expr {$sum / [llength $values]}]] \
            [format %.1f [tcl::mathfunc::min {*}$values]] [format %.1f [tcl::mathfunc::max {*}$values]]]
}

set lines [list [format "%-46s %7s  %-24s  %-24s" macro clock "read-data registers" "their capture registers"] \
                [format "%-46s %7s  %-24s  %-24s" "" ps "count mean min max" "count mean min max"]]
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [get_cells [string map {"\\" ""} [$inst getName]]]
  }
}
foreach cell $macros {
  set macro_clock [arrival [clock_pin $cell]]
  set outputs [get_pins -quiet [list [get_full_name $cell]/rd_out* [get_full_name $cell]/rdata_out*]]
  set first  [registers_after $outputs]
  set firstq {}
  foreach register $first {
    foreach name {Q QN} {
      lappend firstq {*}[get_pins -quiet [get_full_name $register]/$name]
    }
  }
  set second [expr {[llength $firstq] ? [registers_after $firstq] : {}}]
  lappend lines [format "%-46s %7.1f  %-24s  %-24s" [get_full_name $cell] $macro_clock [summary $first] [summary $second]]
}
set report $::env(REPORTS_DIR)/clock_table_[file rootname $odb].txt
set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
