# ============================================================================
# handoff_check.tcl
# Hand-off SDC slack against sign-off's
# ============================================================================

# Run in sta, one mode and corner a session, on the hand-off netlist, SPEF
# and SDC of one level. Every line of the result starts with HANDOFF.

set failures {}
proc fail {what} {
  global failures
  lappend failures $what
  puts "HANDOFF FAIL: $what"
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "handoff_check: $name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} {
    error "handoff_check: missing input $path"
  }
  return $path
}

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# Drivers without parasitics whose net has a load, as in flat_timing.tcl.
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
  return $loaded
}

# Worst slack of a sign-off report (report_checks in ns), in ps.
proc signoff_slack {report} {
  set channel [open [need_file $report]]
  set text [read $channel]
  close $channel
  set worst ""
  foreach {line slack} [regexp -all -inline -line {^\s*(-?[0-9]+\.[0-9]+)\s+slack \((?:MET|VIOLATED)\)} $text] {
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "handoff_check: no slack in $report"
  }
  return [format %.1f [expr {1000.0 * $worst}]]
}

set code [catch {

  # ==========================================================================
  # Settings
  # ==========================================================================

  set design    [setting DESIGN_NAME]
  set mode      [setting HANDOFF_MODE]
  set corner    [setting HANDOFF_CORNER]
  set directory [setting HANDOFF_DIR]
  set sdc       [need_file [setting HANDOFF_SDC]]
  set signoff   [setting HANDOFF_SIGNOFF]
  set tolerance [setting HANDOFF_TOLERANCE]
  set report    [setting HANDOFF_REPORT]
  set signoff_corners {slow SS typical TT fast FF}
  if {![dict exists $signoff_corners $corner]} {
    error "handoff_check: HANDOFF_CORNER must be slow, typical or fast, not $corner"
  }
  set signoff_corner [dict get $signoff_corners $corner]

  # ==========================================================================
  # Stand-alone SDC
  # ==========================================================================

  # The SDC must name no file, tool helper or environment variable, and
  # must compute nothing: every budget is a number.
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  set forbidden {
    {^\s*(source|read_sdc|include)\s} "reads another file"
    {(::)?env\(|getenv|\$::|\$\{}    "reads a variable"
    {\[\s*expr\M}                     "computes a value"
    {clock_arrival|at_mean_arrival}   "calls the sign-off helper"
    {/(opt|work|var|usr|home|tmp)/}   "names an absolute path"
  }
  foreach line [split $text \n] {
    if {[string match #* [string trim $line]]} {
      continue
    }
    foreach {pattern reason} $forbidden {
      if {[regexp $pattern $line]} {
        fail "[file tail $sdc] $reason: [string range $line 0 119]"
      }
    }
  }
  if {![regexp -line {^\s*(set_input_delay|set_output_delay)\s+[0-9.]+\s} $text]} {
    fail "[file tail $sdc] has no port budget as a number"
  }

  # ==========================================================================
  # Libraries, netlist and parasitics
  # ==========================================================================

  # The top must read the engine by the engine's hand-off Liberty.
  set libraries [setting [string toupper $corner]_LIB_FILES]
  if {$design eq "ldpc_dec"} {
    set engine_library [file join [file dirname $directory] ldpc_engine ldpc_engine_$corner.lib]
    set engine_views [lsearch -all -inline -glob $libraries */ldpc_engine_*.lib]
    if {$engine_views ne [list $engine_library]} {
      fail "the engine's Liberty is not the hand-off's $engine_library alone: $engine_views"
    }
  }

  # The kit's sequential Liberty comes from its run-time copies without the
  # clock gates' when condition (see mk/handoff.mk).
  set copies [setting HANDOFF_LIBERTY]
  set copied 0
  suppress_msg 1212
  foreach library $libraries {
    set copy [file join $copies [file tail $library]]
    if {[file exists $copy]} {
      set library $copy
      incr copied
    }
    read_liberty [need_file $library]
  }
  if {!$copied} {
    fail "no Liberty of the corner read from the clock-gate copies in $copies"
  }
  read_verilog [need_file $directory/$design.v]
  link_design $design

  set unlinked {}
  set instances [sta::leaf_instance_iterator]
  while {[$instances has_next]} {
    set instance [$instances next]
    if {[$instance liberty_cell] ne "NULL"} {
      continue
    }
    set pins [$instance pin_iterator]
    while {[$pins has_next]} {
      if {[[$pins next] net] ne "NULL"} {
        lappend unlinked "[get_full_name $instance] ([get_name [$instance cell]])"
        break
      }
    }
    $pins finish
  }
  $instances finish
  if {[llength $unlinked]} {
    fail "[llength $unlinked] unlinked instances, first: [lrange $unlinked 0 4]"
  }

  read_spef [need_file $directory/${design}_$corner.spef]

  # ==========================================================================
  # Constraints
  # ==========================================================================

  foreach name {LDPC_MODE SIGNOFF_MODE LDPC_SDC LDPC_SDC_VIEWS} {
    unset -nocomplain ::env($name)
  }
  # The SDC runs at global level, where a project SDC would overwrite this
  # script's settings (it sets mode).
  set settings [list $design $mode $corner $directory $sdc $signoff $tolerance $report $signoff_corner]
  read_sdc $sdc
  lassign $settings design mode corner directory sdc signoff tolerance report signoff_corner
  if {![llength [all_clocks]]} {
    fail "[file tail $sdc] creates no clock"
  }

  # The checks that the sign-off timing also makes
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1

  set missing [unannotated_loads]
  if {[llength $missing]} {
    fail "[llength $missing] loaded drivers without parasitics, first: [lrange $missing 0 4]"
  }

  # ==========================================================================
  # Slack against sign-off
  # ==========================================================================

  set lines {}
  foreach side {max min} check {setup hold} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      fail "no constrained $check path"
      continue
    }
    # The worst path of every group, worst first. (sta::worst_slack_cmd
    # crashed the single-threaded timer on the engine here.)
    set end [lindex $ends 0]
    set slack [ps [$end slack]]
    set reference [signoff_slack $signoff/timing/$mode/$signoff_corner/$check.rpt]
    set difference [format %.1f [expr {$slack - $reference}]]
    set verdict pass
    if {abs($difference) > $tolerance} {
      set verdict FAIL
      fail "$check of $design, $mode, $corner: $slack ps against sign-off's $reference ps, $difference ps apart"
    }
    set line [format "HANDOFF %-12s %-6s %-8s %-6s %9s ps  sign-off %9s ps  %6s ps  %-4s  %s -> %s" \
                $design $mode $corner $check $slack $reference $difference $verdict \
                [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]]]
    puts $line
    lappend lines $line
    with_output_to_variable path { report_checks -path_delay $side -fields {slew cap fanout} }
    lappend lines $path
  }

  set channel [open $report w]
  puts $channel [join $lines \n]
  close $channel

} message]

if {$code} {
  puts "HANDOFF FAIL: $message"
  exit 1
}
if {[llength $failures]} {
  puts "HANDOFF FAIL: [llength $failures] problems"
  exit 1
}
puts "HANDOFF DONE"
exit 0
