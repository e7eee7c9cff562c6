# ============================================================================
# port_skew.tcl
# Port registers brought to the mean clock arrival
# ============================================================================
#
# Port budgets count from the mean clock arrival at the registers, and the
# tree builder balances gated branches against free-running ones coarsely:
# the registers that capture dec_ready were clocked 93 ps early (run R19).
# After the tree, every register on a port path of a clock is brought to
# within LDPC_PORT_SKEW of that clock's mean at the slow corner, by moving
# whole leaves or single registers, never out of their own clock gate.

# Registers that launch a path to a port, or capture one from a port, on
# the port's own clock, as {clock {instance 1}}
proc port_registers {} {
  set found {}
  foreach clock [all_clocks] {
    set name [get_name $clock]

    # Each search frees the paths of the one before.
    foreach side {from to} {
      if {$side eq "from"} {
        set paths [find_timing_paths -from [all_inputs -no_clocks] -path_group $name -path_delay max \
                     -group_path_count 100000 -endpoint_path_count 4]
      } else {
        set paths [find_timing_paths -to [all_outputs] -path_group $name -path_delay max \
                     -group_path_count 100000 -endpoint_path_count 16 -unique_paths_to_endpoint]
      }
      foreach path $paths {
        if {[get_name [get_property $path startpoint_clock]] ne $name} continue
        set end [get_property $path endpoint]
        if {$side eq "to"} {
          set pin [get_property $path startpoint]
        } elseif {[get_property $end lib_pin_name] in {D SI}} {
          set pin $end
        } else {
          continue
        }
        foreach cell [get_cells -quiet -of_objects $pin] {
          dict set found $name [get_full_name $cell] 1
        }
      }
    }
  }
  return $found
}

# Clock pin of every register of a clock and its offset from the clock's
# mean, in ps, as {instance {pin offset}}. Clock gates, macros and blocks
# are no sinks of the tree and have none.
proc clock_offsets {clock corner} {
  lassign [::clock_arrival::measure $clock] name arrivals means
  if {![dict exists $means $corner]} {
    error "port_skew: no clock arrival for $clock at the $corner corner"
  }
  set mean [dict get $means $corner]
  set offsets {}
  dict for {pin corners} $arrivals {
    set offset [sta::time_sta_ui [expr {[dict get $corners $corner] - $mean}]]
    dict set offsets [get_full_name [get_cells -of_objects $pin]] [list $pin $offset]
  }
  return $offsets
}

proc offset_range {offsets} {
  set values [lmap entry [dict values $offsets] {lindex $entry 1}]
  return [format "%+.1f to %+.1f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# First cell above a clock net that is not a buffer (a clock gate, an
# inverter or the clock port's net), so that a register never leaves its
# gate
proc tree_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return [expr {$driver eq "" ? [$net getName] : [$driver getName]}]
    }
    set net [[$driver findITerm A] getNet]
  }
  error "port_skew: no source above [$net getName]"
}

# Input net of the buffer that drives a clock net, or "" behind a clock
# gate, an inverter or the clock port
proc net_ahead {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} break
    return [[$driver findITerm A] getNet]
  }
  return ""
}

# Manhattan distance from a location to the nearest pin of a net, in DBU
proc nearest_pin {net location} {
  lassign $location x y
  set best ""
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return [expr {$best eq "" ? 1e12 : $best}]
}

# A clock buffer between a net and the given loads, beside the first load
proc delay_stage {block master net iterms name} {
  set stage  [odb::dbInst_create $block $master port_skew_buf_$name]
  set output [odb::dbNet_create $block port_skew_net_$name]
  $output setSigType CLOCK
  $stage setLocation {*}[[[lindex $iterms 0] getInst] getLocation]
  $stage setPlacementStatus PLACED
  [$stage findITerm A] connect $net
  [$stage findITerm Y] connect $output
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
}

# Mean offset of the registers on each leaf net, as {net mean}
proc leaf_means {offsets} {
  set sums {}
  dict for {name entry} $offsets {
    lassign $entry pin offset
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    dict lappend sums [[[$inst findITerm [get_property $pin lib_pin_name]] getNet] getName] $offset
  }
  return [dict map {net values} $sums {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
}

# Leaf nets whose registers lie on average within half the limit of the
# mean, as {net {x y source}} with the driver's location
proc central_leaves {block means limit} {
  set leaves {}
  dict for {name mean} $means {
    if {[string match port_skew_net_* $name] || abs($mean) > 0.5 * $limit} continue
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set leaves $name [list {*}[[$iterm getInst] getLocation] [tree_source $net]]
      }
    }
  }
  return $leaves
}

proc balance_port_registers {} {
  set corner slow
  set limit  $::env(LDPC_PORT_SKEW)
  set rounds 12
  set block  [ord::get_db_block]
  # A register moves to a leaf at most this far from its own place, and a
  # raised leaf joins a net only this near one of its pins: T23's moves of
  # up to 100 um left leaf nets of four registers 83 um across (337 ps of
  # slew at the global route).
  set reach  [expr {$::env(LDPC_PORT_SKEW_REACH) * [$block getDbUnitsPerMicron]}]
  set near   $reach
  set raised_on {}
  set buffer [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]

  set ::clock_tree_built 1
  read_sdc $::env(LDPC_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  set registers [port_registers]
  if {![dict size $registers]} {
    error "port_skew: no register on a port path"
  }

  # A register outside the window first moves to the nearest leaf of its
  # own gate whose registers sit near the mean, once, and a leaf takes at
  # most four such registers, since more make it late itself. An early
  # register that finds none within reach gets buffers. A late one is never
  # moved up the tree: the loads it adds there make the whole branch late.
  set relocated {}
  set taken     {}
  set raised    {}
  set moved     {}
  set index     0
  for {set round 0} {$round <= $rounds} {incr round} {
    set changes 0
    set count   0
    dict for {clock instances} $registers {
      set all     [clock_offsets $clock $corner]
      set offsets [dict filter $all script {name entry} {dict exists $instances $name}]
      if {![dict size $offsets]} {
        error "port_skew: no clock arrival at the port registers of $clock"
      }
      if {$round == 0} {
        dict set before $clock [offset_range $offsets]
      }
      dict set after $clock [offset_range $offsets]
      incr count [dict size $offsets]
      if {$round == $rounds} continue

      # A leaf whose registers lie outside half the window on average moves
      # as a whole: its buffer takes its input from one level higher when
      # late, once, and gets a buffer ahead of it when early.
      set means [leaf_means $all]
      set groups {}
      dict for {name entry} $offsets {
        lassign $entry pin offset
        if {abs($offset) <= $limit} continue
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        dict lappend groups [[[$inst findITerm [get_property $pin lib_pin_name]] getNet] getName] $name $offset
      }
      set handled {}
      dict for {leaf members} $groups {
        set mean [dict get $means $leaf]
        if {abs($mean) <= 0.5 * $limit || [dict exists $raised $leaf]} continue
        set net    [$block findNet $leaf]
        set parent [net_ahead $net]
        if {$parent in {"" NULL}} continue
        set driver ""
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        if {$mean > 0} {
          set grand [net_ahead $parent]
          if {$grand in {"" NULL}} continue
          # A raised leaf adds its wire and its input to the net above. T23
          # raised 17 leaves onto one net of the top's clk_ds tree, which
          # then spanned 89 by 156 um with 485 ps of slew at its loads on
          # the placement estimate, and made those leaves later, not
          # earlier. So a net takes at most LDPC_PORT_SKEW_RAISED raised
          # leaves, each with its buffer within LDPC_PORT_SKEW_REACH of one
          # of the net's pins.
          if {[dict exists $raised_on [$grand getName]]
              && [dict get $raised_on [$grand getName]] >= $::env(LDPC_PORT_SKEW_RAISED)} continue
          if {[nearest_pin $grand [$driver getLocation]] > $near} continue
          dict incr raised_on [$grand getName]
          [$driver findITerm A] disconnect
          [$driver findITerm A] connect $grand
          dict set raised $leaf 1
        } else {
          delay_stage $block $buffer $parent [list [$driver findITerm A]] $index
          incr index
        }
        foreach {name offset} $members {
          dict set handled $name 1
          dict set moved $name 1
        }
        incr changes
      }

      set leaves {}
      dict for {name entry} $offsets {
        lassign $entry pin offset
        if {abs($offset) <= $limit || [dict exists $handled $name]} continue
        if {![llength $leaves]} {
          set leaves [central_leaves $block $means $limit]
        }
        set inst   [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set iterm  [$inst findITerm [get_property $pin lib_pin_name]]
        set net    [$iterm getNet]
        set source [tree_source $net]
        lassign [$inst getLocation] x y

        set target ""
        if {![dict exists $relocated $name]} {
          set best $reach
          dict for {leaf place} $leaves {
            lassign $place lx ly leaf_source
            set distance [expr {abs($lx - $x) + abs($ly - $y)}]
            if {$leaf_source eq $source && $leaf ne [$net getName] && $distance < $best
                && (![dict exists $taken $leaf] || [dict get $taken $leaf] < 4)} {
              set target $leaf
              set best $distance
            }
          }
        }
        if {$target ne ""} {
          $iterm disconnect
          $iterm connect [$block findNet $target]
          dict set relocated $name 1
          dict incr taken $target
        } elseif {$offset < -$limit} {
          delay_stage $block $buffer $net [list $iterm] $index
          dict set relocated $name 1
          incr index
        } else {
          continue
        }
        dict set moved $name 1
        incr changes
      }
    }
    if {!$changes} break
    estimate_parasitics -placement
  }

  # Worst slew at a pin of the tree on the placement estimate, as a guard
  # on the moves above
  set worst 0
  set worst_pin ""
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq ""} continue
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  utl::info FLW 920 [format "Port skew: worst clock slew %.1f ps at %s on the placement estimate." $worst $worst_pin]

  set ranges {}
  dict for {clock instances} $registers {
    lappend ranges "$clock [dict get $before $clock] -> [dict get $after $clock]"
  }
  utl::info FLW 915 "Port skew: [dict size $moved] of $count\
    port registers moved, $index buffers; offset from the mean at $corner in ps: [join $ranges {, }]."
}
