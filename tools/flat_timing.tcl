# ============================================================================
# flat_timing.tcl
# Flat timing of the decoder with its engines
# ============================================================================

# Run in sta, one corner a session. FLAT_STAGE=final reads the routed
# netlists and SPEF of both levels; FLAT_STAGE=place reads placed netlists
# without parasitics, for bringing the script up before routing.

set failures {}
proc fail {what} {
  global failures
  lappend failures $what
  puts "FLAT FAIL: $what"
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "flat_timing: $name is not set"
  }
  return $default
}

proc need_file {path} {
  if {![file readable $path]} {
    error "flat_timing: missing input $path"
  }
  return $path
}

# Drivers without parasitics whose net has a load. CTS dummy loads leave
# drivers with no net or no load, which extraction rightly skips.
proc unannotated_loads {} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $text -> whole]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "report_parasitic_annotation not understood"
  }
  set loaded {}
  set listed 0
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    incr listed
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      error "report_parasitic_annotation names $name, which is not found"
    }
    set net [$pin net]
    if {$net eq "NULL"} {
      continue
    }
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
      if {[[$pins next] is_load]} {
        lappend loaded $name
        break
      }
    }
    $pins finish
  }
  if {$listed != $whole + $partial} {
    error "report_parasitic_annotation lists $listed drivers for [expr {$whole + $partial}]"
  }
  return [list $loaded [expr {$listed - [llength $loaded]}]]
}

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

set code [catch {

  # ==========================================================================
  # Settings
  # ==========================================================================

  set corner  [setting FLAT_CORNER]
  set stage   [setting FLAT_STAGE]
  set design  [setting FLAT_DESIGN ldpc_dec]
  set sdc     [need_file [setting FLAT_SDC]]
  set report  [setting FLAT_REPORT]
  set engines [expr {[info exists ::env(FLAT_ENGINES)] ? $::env(FLAT_ENGINES) : ""}]
  set count   [setting FLAT_PATHS 10]
  if {$corner ni {slow fast}} {
    error "flat_timing: FLAT_CORNER must be slow or fast, not $corner"
  }
  if {$stage ni {final place}} {
    error "flat_timing: FLAT_STAGE must be final or place, not $stage"
  }
  set routed [expr {$stage eq "final"}]

  # ==========================================================================
  # Libraries and netlists
  # ==========================================================================

  set libraries [concat [setting [string toupper $corner]_LIB_FILES] \
                        [expr {[info exists ::env(FLAT_EXTRA_LIBS)] ? $::env(FLAT_EXTRA_LIBS) : ""}]]
  # The kit's cells carry timing groups on output pins (STA-1212), harmless.
  suppress_msg 1212
  foreach library $libraries {
    read_liberty [need_file $library]
  }

  # No Liberty view of the engine is read, so each copy links to the
  # engine's netlist; a copy that became a leaf is caught below.
  set netlists [setting FLAT_NETLISTS]
  foreach netlist $netlists {
    read_verilog [need_file $netlist]
  }
  link_design $design

  # ==========================================================================
  # Link check
  # ==========================================================================

  # A leaf without Liberty that connects to a net is a missing cell or
  # module. Taps and fill have no connected pin and are only counted.
  set unlinked  {}
  set physical  0
  set leaves    0
  set instances [sta::leaf_instance_iterator]
  while {[$instances has_next]} {
    set instance [$instances next]
    incr leaves
    if {[$instance liberty_cell] ne "NULL"} {
      continue
    }
    set connected 0
    set pins [$instance pin_iterator]
    while {[$pins has_next]} {
      if {[[$pins next] net] ne "NULL"} {
        set connected 1
      }
    }
    $pins finish
    if {$connected} {
      lappend unlinked "[get_full_name $instance] ([get_name [$instance cell]])"
    } else {
      incr physical
    }
  }
  $instances finish
  if {[llength $unlinked]} {
    fail "[llength $unlinked] unlinked instances, first: [lrange $unlinked 0 4]"
  }

  # Each engine copy must be linked as a module, not as a black box or a
  # Liberty view.
  foreach engine $engines {
    set instance [sta::find_instance $engine]
    if {$instance eq "NULL"} {
      fail "no instance $engine in $design"
    } elseif {[$instance is_leaf]} {
      fail "$engine is a leaf ([get_name [$instance cell]]), not the engine's netlist"
    }
  }

  # ==========================================================================
  # Parasitics
  # ==========================================================================

  set unannotated "not read"
  if {$routed} {
    read_spef [need_file [setting FLAT_TOP_SPEF]]
    foreach engine $engines {
      read_spef -path $engine [need_file [setting FLAT_ENGINE_SPEF]]
    }
  }

  # ==========================================================================
  # Constraints
  # ==========================================================================

  set ::env(LDPC_MODE) func
  if {$routed} {
    set ::clock_tree_built 1
  }
  read_sdc $sdc
  if {$routed} {
    set_propagated_clock [all_clocks]
  }

  # The engine's SRAM and register-file views are typical only, and the
  # engine's own SDC gives them 10% where the level's SDC gives its cells
  # 5%. The top's SDC names only its own SRAM, so the engine's macros get
  # their 10% here.
  foreach macro {fakeram_256x128 fakeregfile_64x64} {
    set cells [get_lib_cells -quiet */$macro]
    if {[llength $cells]} {
      set_timing_derate -early 0.90 -cell_delay $cells
      set_timing_derate -late  1.10 -cell_delay $cells
    }
  }

  if {$routed} {
    lassign [unannotated_loads] missing unloaded
    set unannotated "[llength $missing] ($unloaded more without loads)"
    if {[llength $missing]} {
      fail "[llength $missing] loaded drivers without parasitics, first: [lrange $missing 0 4]"
    }
  }

  # ==========================================================================
  # Slack of each clock
  # ==========================================================================

  # WNS and TNS by capture clock; TNS sums the worst slack of each endpoint.
  proc clock_slack {clock side} {
    set worst ""
    set endpoints [dict create]
    set ends [find_timing_paths -path_delay $side -to [get_clocks $clock] \
                -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
    foreach end $ends {
      set slack [$end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set pin [get_full_name [$end pin]]
        if {![dict exists $endpoints $pin] || $slack < [dict get $endpoints $pin]} {
          dict set endpoints $pin $slack
        }
      }
    }
    set total 0.0
    dict for {pin slack} $endpoints {
      set total [expr {$total + $slack}]
    }
    if {$worst eq ""} {
      return [list none none 0 [llength $ends]]
    }
    return [list [ps $worst] [ps $total] [dict size $endpoints] [llength $ends]]
  }

  set lines {}
  if {$routed} {
    lappend lines "flat timing of $design, corner $corner, routed netlists with SPEF"
  } else {
    lappend lines "DEVELOPMENT MODE: placed netlists, no parasitics, ideal clocks; not a sign-off figure"
    lappend lines "flat timing of $design, corner $corner"
  }
  lappend lines [format "%-22s %s" netlists $netlists]
  lappend lines [format "%-22s %d (%d physical only, %d unlinked)" "leaf instances" $leaves $physical [llength $unlinked]]
  lappend lines [format "%-22s %s" "unannotated drivers" $unannotated]
  lappend lines ""
  lappend lines [format "%-10s %12s %12s %9s %12s %12s %9s" clock \
                   "setup WNS" "setup TNS" failing "hold WNS" "hold TNS" failing]
  set clocks {}
  foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
  }
  set clocks [lsort $clocks]
  if {![llength $clocks]} {
    fail "the SDC created no clock"
  }
  foreach clock $clocks {
    lassign [clock_slack $clock max] setup_wns setup_tns setup_failing setup_paths
    lassign [clock_slack $clock min] hold_wns hold_tns hold_failing hold_paths
    lappend lines [format "%-10s %12s %12s %9s %12s %12s %9s" $clock \
                     $setup_wns $setup_tns $setup_failing $hold_wns $hold_tns $hold_failing]
    set ::flat_slack($clock) [list $setup_wns $hold_wns]
  }

  # ==========================================================================
  # Worst endpoints anywhere
  # ==========================================================================

  lappend lines ""
  lappend lines [format "%-5s %9s  %s" check slack "startpoint -> endpoint (worst endpoints of the design)"]
  foreach side {max min} check {setup hold} {
    set ends [find_timing_paths -path_delay $side -group_path_count $count \
                -endpoint_path_count 1 -sort_by_slack]
    foreach end [lrange [lsort -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : 1}}}} $ends] 0 [expr {$count - 1}]] {
      lappend lines [format "%-5s %9s  %s -> %s" $check [ps [$end slack]] \
                       [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]]]
    }
  }

  # ==========================================================================
  # Paths across the engine boundaries
  # ==========================================================================

  # Engine alone, the boundary is its own ports.
  if {[llength $engines]} {
    set boundaries {}
    foreach engine $engines {
      lappend boundaries $engine [get_pins $engine/*]
    }
  } else {
    set boundaries [list "$design ports" [get_ports *]]
  }

  lappend lines ""
  lappend lines [format "%-18s %-5s %9s  %s" boundary check slack "startpoint -> endpoint"]
  set details {}
  foreach {name pins} $boundaries {
    if {![llength $pins]} {
      fail "no boundary pins for $name"
      continue
    }
    foreach side {max min} check {setup hold} {
      set ends [find_timing_paths -path_delay $side -through $pins \
                  -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
      if {![llength $ends]} {
        lappend lines [format "%-18s %-5s %9s  %s" $name $check none "no constrained path"]
        continue
      }
      foreach end [lrange $ends 0 [expr {$count - 1}]] {
        set startpoint [get_full_name [get_property $end startpoint]]
        lappend lines [format "%-18s %-5s %9s  %s -> %s" $name $check [ps [$end slack]] \
                         $startpoint [get_full_name [$end pin]]]
      }
      with_output_to_variable text {
        report_checks -path_delay $side -through $pins -group_path_count 1 -fields {slew cap fanout}
      }
      lappend details $text
    }
  }

  # ==========================================================================
  # Report
  # ==========================================================================

  set channel [open $report w]
  puts $channel [join $lines \n]
  puts $channel ""
  puts $channel [join $details \n]
  close $channel
  puts [join $lines \n]
  puts "flat_timing: report in $report"

} message]

if {$code} {
  puts "FLAT FAIL: $message"
  exit 1
}
if {[llength $failures]} {
  puts "FLAT FAIL: [llength $failures] problems"
  exit 1
}
puts "FLAT DONE"
exit 0
