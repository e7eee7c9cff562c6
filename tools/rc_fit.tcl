# ============================================================================
# rc_fit.tcl
# Layer RC of the estimates fitted to extraction
# ============================================================================

# OpenROAD in a level's flow set-up, slow corner only. RC_FIT_ODB is the
# flow's global route (5_1_grt.odb), whose guides give the estimate, and
# RC_FIT_SPEF the extraction of the routed database with the same netlist.
# The worst setup paths under extraction are timed again, pin for pin, with
# the global-route and placement estimates. Scale factors of each routing
# layer's R and C come from least squares on the stage delays of those paths
# (driving cell and its net), with a Jacobian found by raising one value at
# a time.

set failures {}
proc fail {what} {
  global failures
  lappend failures $what
  puts "RC FIT FAIL: $what"
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "rc_fit: $name is not set"
  }
  return $default
}

proc need_file {path} {
  if {![file readable $path]} {
    error "rc_fit: missing input $path"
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

set code [catch {

  # ==========================================================================
  # Settings
  # ==========================================================================

  set odb        [need_file [setting RC_FIT_ODB]]
  set reference  [setting RC_FIT_REFERENCE extraction]
  if {$reference eq "extraction"} {
    set spef [need_file [setting RC_FIT_SPEF]]
  }
  set out_dir    [setting RC_FIT_DIR]
  set layer_file [setting RC_FIT_LAYER_FILE]
  set path_count [setting RC_FIT_PATHS 500]
  set rc_in_use  [need_file [setting LAYER_PARASITICS_FILE $::env(PLATFORM_DIR)/setRC.tcl]]
  set step       0.3
  if {$reference ni {extraction placement}} {
    error "rc_fit: RC_FIT_REFERENCE must be extraction or placement, not $reference"
  }
  file mkdir $out_dir

  # ==========================================================================
  # Layer RC in use
  # ==========================================================================

  # The file may source another, such as the platform's, and may take a
  # wire RC from a layer.
  set layer_rc [dict create]
  set via_rc   [dict create]
  set wire_rc  [dict create]
  proc read_rc {path} {
    upvar layer_rc layer_rc via_rc via_rc wire_rc wire_rc
    set channel [open [need_file $path]]
    # The choice between a fitted file and the platform's, as layer_rc.tcl
    # writes it: 'skip' drops the branch that the flow does not take.
    set branch none
    set fitted ""
    while {[gets $channel line] >= 0} {
      set line [string trim $line]
      if {$line eq "" || [string index $line 0] eq "#"} {
        continue
      }
      if {[regexp {^set\s+fitted\s+\[file join \$::env\(FLOW_COMMON\) (\S+)\]$} $line -> name]} {
        set fitted [file join $::env(FLOW_COMMON) $name]
        continue
      }
      if {$fitted ne "" && $line eq "if \{\[file exists \$fitted\]\} \{"} {
        set branch [expr {[file exists $fitted] ? "take" : "skip"}]
        continue
      }
      if {$branch ne "none" && $line eq "\} else \{"} {
        set branch [expr {$branch eq "take" ? "skip" : "take"}]
        continue
      }
      if {$branch ne "none" && $line eq "\}"} {
        set branch none
        continue
      }
      if {$branch eq "skip"} {
        continue
      }
      if {$line eq "source \$fitted" && $fitted ne ""} {
        read_rc $fitted
      } elseif {[regexp {^source\s+(\S+)$} $line -> file]} {
        read_rc [subst -nocommands -nobackslashes $file]
      } elseif {[regexp {^set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)$} $line -> layer r c]} {
        dict set layer_rc $layer [list $r $c]
      } elseif {[regexp {^set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)$} $line -> via r]} {
        dict set via_rc $via $r
      } elseif {[regexp {^set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)$} $line -> kind r c]} {
        dict set wire_rc $kind [list values $r $c]
      } elseif {[regexp {^set_wire_rc\s+-(signal|clock)\s+-layer\s+(\S+)$} $line -> kind layer]} {
        dict set wire_rc $kind [list layer $layer]
      } else {
        error "rc_fit: line of $path not understood: $line"
      }
    }
    close $channel
  }
  read_rc $rc_in_use

  # Signal layers from the flow's routing range
  set layers {}
  set inside 0
  foreach layer [dict keys $layer_rc] {
    if {$layer eq $::env(MIN_ROUTING_LAYER)} {
      set inside 1
    }
    if {$inside} {
      lappend layers $layer
    }
    if {$layer eq $::env(MAX_ROUTING_LAYER)} {
      break
    }
  }
  if {[lindex $layers end] ne $::env(MAX_ROUTING_LAYER) || ![dict exists $wire_rc signal]
      || [lindex [dict get $wire_rc signal] 0] ne "values"} {
    error "rc_fit: $rc_in_use lacks the layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER) or set_wire_rc -signal"
  }

  proc apply_rc {layer_scales wire_scales} {
    global layer_rc wire_rc
    dict for {layer values} $layer_rc {
      lassign $values r c
      if {[dict exists $layer_scales $layer]} {
        lassign [dict get $layer_scales $layer] r_scale c_scale
        set r [expr {$r * $r_scale}]
        set c [expr {$c * $c_scale}]
      }
      set_layer_rc -layer $layer -resistance $r -capacitance $c
    }
    lassign [dict get $wire_rc signal] kind r c
    lassign $wire_scales r_scale c_scale
    set_wire_rc -signal -resistance [expr {$r * $r_scale}] -capacitance [expr {$c * $c_scale}]
    if {[dict exists $wire_rc clock]} {
      lassign [dict get $wire_rc clock] kind first second
      if {$kind eq "layer"} {
        set_wire_rc -clock -layer $first
      } else {
        set_wire_rc -clock -resistance $first -capacitance $second
      }
    }
  }

  # ==========================================================================
  # Design and reference parasitics
  # ==========================================================================

  suppress_message STA 1212
  foreach library $::env(SLOW_LIB_FILES) {
    read_liberty [need_file $library]
  }
  read_db $odb
  source $rc_in_use

  if {$reference eq "extraction"} {
    read_spef $spef
  } else {
    estimate_parasitics -placement
  }

  set ::env(LDPC_MODE) func
  set ::clock_tree_built 1
  read_sdc [need_file $::env(LDPC_SDC)]
  set_propagated_clock [all_clocks]

  # A SPEF of another netlist, or of an unrouted database, stops the fit.
  lassign [unannotated_loads] missing unloaded
  if {[llength $missing] && $reference eq "extraction"} {
    error "rc_fit: [file tail $spef] leaves [llength $missing] loaded drivers of [file tail $odb] without parasitics"
  }

  # ==========================================================================
  # Worst setup paths
  # ==========================================================================

  # Each path is kept as its pins with their transitions, so that every
  # estimate times exactly the same path. Its delay runs from the launching
  # clock's arrival at the register (or from the input port) to the
  # endpoint, which leaves the clock tree's own error out. A stage runs from
  # one load pin of the path to the next, and holds the driving cell and its
  # net.
  proc path_figures {end} {
    set points [get_property $end points]
    set first  [lindex $points 0]
    set start  [get_property $first pin]
    set launch [sta::time_ui_sta [get_property $first arrival]]
    if {![$start is_top_level_port]} {
      set pins  [[$end path] pins]
      set index [lsearch -exact $pins $start]
      if {$index < 0 || $index == [llength $pins] - 1
          || ![regexp {^\S+ \S+ [v^]\S* \S+ ([v^])} [$first tag] -> mark]} {
        error "rc_fit: no launching clock pin before [get_full_name $start]"
      }
      set vertex [lindex [[lindex $pins [expr {$index + 1}]] vertices] 0]
      set clock  [sta::vertex_worst_arrival_path_rf $vertex [expr {$mark eq "^" ? "rise" : "fall"}] max]
      set launch [$clock arrival]
    }
    set delay  [expr {[$end data_arrival_time] - $launch}]
    set time   $launch
    set stages {}
    set names  {}
    foreach point $points {
      set pin [get_property $point pin]
      set arrival [sta::time_ui_sta [get_property $point arrival]]
      lappend names [get_full_name $pin]
      if {![$pin is_driver]} {
        lappend stages [expr {$arrival - $time}]
        set time $arrival
      }
    }
    return [list $delay [$end slack] $stages $names]
  }

  set ends [find_timing_paths -path_delay max -group_path_count $path_count \
              -endpoint_path_count 1 -sort_by_slack]
  set ends [lrange $ends 0 [expr {$path_count - 1}]]
  if {[llength $ends] < $path_count} {
    fail "only [llength $ends] setup paths, $path_count wanted"
  }
  set selections {}
  set references {}
  foreach end $ends {
    set selection {}
    set points [get_property $end points]
    set last   [expr {[llength $points] - 1}]
    set index  0
    foreach point $points {
      regexp {^\S+ \S+ ([v^])} [$point tag] -> mark
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set role [expr {$index == 0 ? "from" : ($index == $last ? "to" : "through")}]
      lappend selection -${edge}_$role [get_property $point pin]
      incr index
    }
    lappend selections $selection
    lappend references [path_figures $end]
  }

  proc time_paths {} {
    global selections
    set figures {}
    foreach selection $selections {
      set ends [find_timing_paths -path_delay max {*}$selection]
      if {[llength $ends] != 1} {
        error "rc_fit: a selected path was not found again ([llength $ends] paths)"
      }
      lappend figures [path_figures [lindex $ends 0]]
    }
    return $figures
  }

  # ==========================================================================
  # Figures
  # ==========================================================================

  # Share of paths within 5% of the reference delay, mean and worst error
  proc compare {figures} {
    global references
    set within 0
    set sum    0.0
    set worst  0.0
    foreach figure $figures reference $references {
      set error [expr {[lindex $figure 0] / [lindex $reference 0] - 1.0}]
      if {abs($error) <= 0.05} {
        incr within
      }
      set sum [expr {$sum + $error}]
      if {abs($error) > abs($worst)} {
        set worst $error
      }
    }
    set count [llength $references]
    return [list [expr {100.0 * $within / $count}] [expr {100.0 * $sum / $count}] [expr {100.0 * $worst}]]
  }

  proc stage_list {figures} {
    set values {}
    foreach figure $figures {
      lappend values {*}[lindex $figure 2]
    }
    return $values
  }

  # ==========================================================================
  # Least squares
  # ==========================================================================

  # Solves (J'J + weight I) x = J'r by elimination. The small ridge weight
  # holds a layer that the paths barely use at its present value.
  proc least_squares {columns residuals} {
    set size [llength $columns]
    set trace 0.0
    for {set i 0} {$i < $size} {incr i} {
      for {set j 0} {$j < $size} {incr j} {
        set sum 0.0
        foreach a [lindex $columns $i] b [lindex $columns $j] {
          set sum [expr {$sum + $a * $b}]
        }
        set matrix($i,$j) $sum
      }
      set trace [expr {$trace + $matrix($i,$i)}]
      set sum 0.0
      foreach a [lindex $columns $i] r $residuals {
        set sum [expr {$sum + $a * $r}]
      }
      set right($i) $sum
    }
    set weight [expr {1e-3 * $trace / $size}]
    for {set i 0} {$i < $size} {incr i} {
      set matrix($i,$i) [expr {$matrix($i,$i) + $weight}]
    }
    for {set k 0} {$k < $size} {incr k} {
      set pivot $k
      for {set i [expr {$k + 1}]} {$i < $size} {incr i} {
        if {abs($matrix($i,$k)) > abs($matrix($pivot,$k))} {
          set pivot $i
        }
      }
      for {set j 0} {$j < $size} {incr j} {
        set swap $matrix($k,$j)
        set matrix($k,$j) $matrix($pivot,$j)
        set matrix($pivot,$j) $swap
      }
      set swap $right($k)
      set right($k) $right($pivot)
      set right($pivot) $swap
      for {set i [expr {$k + 1}]} {$i < $size} {incr i} {
        set factor [expr {$matrix($i,$k) / $matrix($k,$k)}]
        for {set j $k} {$j < $size} {incr j} {
          set matrix($i,$j) [expr {$matrix($i,$j) - $factor * $matrix($k,$j)}]
        }
        set right($i) [expr {$right($i) - $factor * $right($k)}]
      }
    }
    set solution {}
    for {set i [expr {$size - 1}]} {$i >= 0} {incr i -1} {
      set sum $right($i)
      for {set j [expr {$i + 1}]} {$j < $size} {incr j} {
        set sum [expr {$sum - $matrix($i,$j) * $x($j)}]
      }
      set x($i) [expr {$sum / $matrix($i,$i)}]
    }
    for {set i 0} {$i < $size} {incr i} {
      lappend solution $x($i)
    }
    return $solution
  }

  # One Gauss-Newton step from scale 1: a column for each parameter, each
  # from an estimate with that one value raised by the step. Scales are held
  # between 0.5 and 2.
  proc fit {parameters estimate base_figures} {
    global step references
    set wanted [stage_list $references]
    set base   [stage_list $base_figures]
    set columns {}
    foreach parameter $parameters {
      set raised [stage_list [$estimate [list $parameter [expr {1.0 + $step}]]]]
      set column {}
      foreach high $raised low $base {
        lappend column [expr {($high - $low) / $step}]
      }
      lappend columns $column
    }
    set residuals {}
    foreach target $wanted low $base {
      lappend residuals [expr {$target - $low}]
    }
    set scales {}
    foreach parameter $parameters change [least_squares $columns $residuals] {
      dict set scales $parameter [expr {min(2.0, max(0.5, 1.0 + $change))}]
    }
    return $scales
  }

  # Estimates under a dictionary of {kind layer} or {wire kind} scales
  proc scale_dicts {scales} {
    set layer_scales [dict create]
    set wire_scales  {1.0 1.0}
    dict for {parameter scale} $scales {
      lassign $parameter kind name
      if {$name eq "wire"} {
        lset wire_scales [expr {$kind eq "R" ? 0 : 1}] $scale
        continue
      }
      if {![dict exists $layer_scales $name]} {
        dict set layer_scales $name {1.0 1.0}
      }
      set pair [dict get $layer_scales $name]
      lset pair [expr {$kind eq "R" ? 0 : 1}] $scale
      dict set layer_scales $name $pair
    }
    return [list $layer_scales $wire_scales]
  }

  proc global_route_estimate {scales} {
    global fitted_layers
    puts "rc_fit: global-route estimate, scales {$scales} over {$fitted_layers}"
    lassign [scale_dicts [dict merge $fitted_layers $scales]] layer_scales wire_scales
    apply_rc $layer_scales $wire_scales
    estimate_parasitics -global_routing
    return [time_paths]
  }

  proc placement_estimate {scales} {
    global fitted_layers
    puts "rc_fit: placement estimate, scales {$scales}"
    lassign [scale_dicts [dict merge $fitted_layers $scales]] layer_scales wire_scales
    apply_rc $layer_scales $wire_scales
    estimate_parasitics -placement
    return [time_paths]
  }

  # ==========================================================================
  # Global route
  # ==========================================================================

  # The estimate reads the guides saved in the database. Without them the
  # route is made here, allowing congestion, since only its wires count.
  if {[catch {estimate_parasitics -global_routing} message]} {
    puts "rc_fit: no saved global route ($message), routing again"
    source $::env(FASTROUTE_TCL)
    global_route -congestion_iterations 5 -allow_congestion
  }

  # ==========================================================================
  # Fit
  # ==========================================================================

  set fitted_layers [dict create]
  set route_figures [global_route_estimate {}]
  set before_route  [compare $route_figures]
  set parameters {}
  foreach layer $layers {
    lappend parameters [list R $layer] [list C $layer]
  }
  set fitted_layers [fit $parameters global_route_estimate $route_figures]
  set route_figures [global_route_estimate {}]
  set after_route   [compare $route_figures]

  # The placement estimate has one wire RC for every signal net; only its
  # two scales are fitted, on top of the layer fit.
  set place_figures [placement_estimate {}]
  set before_place  [compare $place_figures]
  set wire_fit      [fit [list {R wire} {C wire}] placement_estimate $place_figures]
  set after_place   [compare [placement_estimate $wire_fit]]

  # ==========================================================================
  # Generated layer RC
  # ==========================================================================

  lassign [scale_dicts [dict merge $fitted_layers $wire_fit]] layer_scales wire_scales
  set lines {}
  lappend lines "# [string repeat = 76]"
  lappend lines "# [file tail $layer_file]"
  lappend lines "# Layer RC fitted to extraction of the engine"
  lappend lines "# [string repeat = 76]"
  lappend lines ""
  lappend lines "# Generated by tools/rc_fit.tcl (make rc-fit); do not edit."
  lappend lines "# Fitted on [llength $references] worst setup paths of [file tail $odb] at the slow corner,"
  lappend lines "# against [expr {$reference eq "extraction" ? [file tail $spef] : "the placement estimate"}]."
  lappend lines "# Scales against [file tail $rc_in_use]:"
  lappend lines "#"
  lappend lines [format "#   %-6s %8s %8s" layer R C]
  foreach layer $layers {
    lassign [dict get $layer_scales $layer] r_scale c_scale
    lappend lines [format "#   %-6s %8.3f %8.3f" $layer $r_scale $c_scale]
  }
  lappend lines [format "#   %-6s %8.3f %8.3f" wire {*}$wire_scales]
  lappend lines ""
  dict for {layer values} $layer_rc {
    lassign $values r c
    if {[dict exists $layer_scales $layer]} {
      lassign [dict get $layer_scales $layer] r_scale c_scale
      set r [expr {$r * $r_scale}]
      set c [expr {$c * $c_scale}]
    }
    lappend lines [format "set_layer_rc -layer %-3s -resistance %.5E -capacitance %.5E" $layer $r $c]
  }
  lassign [dict get $wire_rc signal] kind r c
  lappend lines [format "set_wire_rc -signal -resistance %.5E -capacitance %.5E" \
                   [expr {$r * [lindex $wire_scales 0]}] [expr {$c * [lindex $wire_scales 1]}]]
  if {[dict exists $wire_rc clock]} {
    lassign [dict get $wire_rc clock] kind first second
    if {$kind eq "layer"} {
      lappend lines "set_wire_rc -clock  -layer $first"
    } else {
      lappend lines [format "set_wire_rc -clock  -resistance %.5E -capacitance %.5E" $first $second]
    }
  }
  lappend lines ""
  dict for {via r} $via_rc {
    lappend lines [format "set_layer_rc -via %-3s -resistance %.2E" $via $r]
  }
  file mkdir [file dirname $layer_file]
  set channel [open $layer_file w]
  puts $channel [join $lines \n]
  close $channel

  # ==========================================================================
  # Report
  # ==========================================================================

  set lines {}
  if {$reference ne "extraction"} {
    lappend lines "DEVELOPMENT MODE: the reference is the placement estimate, not extraction; no verdict"
  }
  lappend lines "database             $odb"
  lappend lines "reference            [expr {$reference eq "extraction" ? $spef : "placement estimate"}], [llength $references] worst setup paths, slow corner"
  lappend lines "unannotated drivers  [llength $missing] loaded, $unloaded without loads, in the reference"
  lappend lines "layer RC in use      $rc_in_use"
  lappend lines "fitted layer RC      $layer_file"
  lappend lines ""
  lappend lines [format "%-30s %10s %10s %12s" estimate "within 5%" "mean bias" "worst error"]
  foreach name {"global route, RC in use" "global route, fitted" "placement, RC in use" "placement, fitted"} \
          figures [list $before_route $after_route $before_place $after_place] {
    lappend lines [format "%-30s %9.1f%% %9.2f%% %11.2f%%" $name {*}$figures]
  }
  lappend lines ""
  lappend lines [format "%-6s %8s %8s" layer "R scale" "C scale"]
  foreach layer $layers {
    lappend lines [format "%-6s %8.3f %8.3f" $layer {*}[dict get $layer_scales $layer]]
  }
  lappend lines [format "%-6s %8.3f %8.3f" wire {*}$wire_scales]

  # Per path, with the fitted global-route estimate
  set channel [open $out_dir/paths.csv w]
  puts $channel "endpoint,reference_ps,estimate_ps,error_pct,reference_slack_ps,estimate_slack_ps"
  foreach figure $route_figures reference $references {
    lassign $reference delay slack stages pins
    puts $channel [format "%s,%.2f,%.2f,%.3f,%.2f,%.2f" [lindex $pins end] \
                     [sta::time_sta_ui $delay] [sta::time_sta_ui [lindex $figure 0]] \
                     [expr {100.0 * ([lindex $figure 0] / $delay - 1.0)}] \
                     [sta::time_sta_ui $slack] [sta::time_sta_ui [lindex $figure 1]]]
  }
  close $channel

  # Requirement 4 holds for the RC that the flow uses now.
  lassign $before_route share bias
  if {$reference eq "extraction"} {
    if {$share >= 95.0 && abs($bias) < 2.0} {
      lappend lines "" "requirement 4 met with the RC in use: [format %.1f $share]% within 5%, bias [format %.2f $bias]%"
    } else {
      lappend lines "" "requirement 4 missed with the RC in use: [format %.1f $share]% within 5%, bias [format %.2f $bias]%"
      fail "requirement 4 missed with the RC in use"
    }
  }

  set channel [open $out_dir/rc_fit.txt w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]

} message]

if {$code} {
  puts "RC FIT FAIL: $message"
  exit 1
}
if {[llength $failures]} {
  puts "RC FIT FAIL: [llength $failures] problems"
  exit 1
}
puts "RC FIT DONE"
exit 0
