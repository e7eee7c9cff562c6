#!/usr/bin/env tclsh
# ============================================================================
# setup_tech.tcl
# Cell lists and layer ranges from the installed kit
# ============================================================================
#
# Usage: tclsh tools/setup_tech.tcl OUTPUT_DIR
# Reads the asap7 platform of the installed flow and the signoff limits of
# both levels, and writes tech.mk and tech.tcl into OUTPUT_DIR. Every list
# here only removes cells or layers from what the kit offers.

set project [file normalize [file join [file dirname [info script]] ..]]
set output  [file normalize [lindex $argv 0]]
if {$output eq ""} {
  puts stderr "usage: setup_tech.tcl OUTPUT_DIR"
  exit 2
}
set platform [file join $::env(FLOW_HOME) platforms asap7]
file mkdir $output

proc fail {message} {
  puts stderr "setup_tech: $message"
  exit 1
}

proc read_file {path} {
  if {[string match *.gz $path]} {
    return [exec gzip -dc $path]
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc liberty_cells {path} {
  set names {}
  foreach {match name} [regexp -all -inline {\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} [read_file $path]] {
    lappend names $name
  }
  if {![llength $names]} {
    fail "no cells in $path"
  }
  return $names
}

# ============================================================================
# Kit's own don't-use list
# ============================================================================

set kit_dont_use {}
foreach line [split [read_file [file join $platform config.mk]] \n] {
  if {[regexp {^\s*export\s+DONT_USE_CELLS\s*\+?=\s*(.*)$} $line -> words]} {
    lappend kit_dont_use {*}$words
  }
}
if {![llength $kit_dont_use]} {
  fail "platform config.mk has no DONT_USE_CELLS"
}

# ============================================================================
# Libraries by threshold flavour
# ============================================================================

set library_dir [file join $platform lib NLDM]
array set flavour_tag {LVT L RVT R SLVT SL}
foreach flavour {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set files [glob -nocomplain [file join $library_dir asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]]
    if {[llength $files] != 1} {
      fail "expected one SS library for $group $flavour, found [llength $files]"
    }
    set cells($group,$flavour) [liberty_cells [lindex $files 0]]
  }
}

# ============================================================================
# Don't-use additions
# ============================================================================

# DFFHQx4 and DFFLQx4 have no scan twin, so synthesis must map to the
# DFFHQN family that the scan swap turns into SDFH. The asynchronous flop
# and the negative-edge and latch cells have no place in this design; any
# use then fails synthesis instead of passing unnoticed.
set project_dont_use {
  DFFHQx4_ASAP7_75t_*
  DFFLQx4_ASAP7_75t_*
  DFFLQN*_ASAP7_75t_*
  DFFASRHQNx1_ASAP7_75t_*
  DHLx*_ASAP7_75t_*
  DLLx*_ASAP7_75t_*
}

# Sequential, tie and clock cells stay off SLVT, so the SLVT share comes only
# from logic gates on critical paths.
set slvt_allowed {}
foreach group {AO OA SIMPLE} {
  foreach cell $cells($group,SLVT) {
    if {[regexp {^(TIE|FILLER|DECAP|TAPCELL)} $cell]} {
      continue
    }
    lappend slvt_allowed $cell
  }
}
set slvt_barred {}
foreach group {INVBUF SEQ} {
  lappend slvt_barred {*}$cells($group,SLVT)
}
foreach group {AO OA SIMPLE} {
  foreach cell $cells($group,SLVT) {
    if {$cell ni $slvt_allowed} {
      lappend slvt_barred $cell
    }
  }
}

# Bar the SLVT cells by name prefix, where no allowed cell shares it.
set slvt_patterns {}
foreach cell $slvt_barred {
  regexp {^([A-Z]+)} $cell -> prefix
  set pattern ${prefix}*_ASAP7_75t_SL
  set collides 0
  foreach allowed $slvt_allowed {
    if {[string match $pattern $allowed]} {
      set collides 1
    }
  }
  if {$collides} {
    set pattern $cell
  }
  if {$pattern ni $slvt_patterns} {
    lappend slvt_patterns $pattern
  }
}

set dont_use [concat $kit_dont_use $project_dont_use $slvt_patterns]

# ============================================================================
# Clock cells
# ============================================================================

# Tree buffers come from the first flavour (LVT), as the flow's CTS expects.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_gate    ICGx1_ASAP7_75t_R
foreach cell $clock_buffers {
  if {$cell ni $cells(INVBUF,LVT)} {
    fail "clock buffer $cell is not in the LVT library"
  }
}
if {$clock_gate ni $cells(SEQ,RVT)} {
  fail "clock gate $clock_gate is not in the RVT library"
}

# ============================================================================
# Layer ranges from the limits
# ============================================================================

proc routing_limit {path key} {
  set text [read_file $path]
  if {![regexp "\\\[routing\\\](.*?)(\n\\\[|$)" $text -> section]} {
    fail "$path has no \[routing\] table"
  }
  if {![regexp "\n\\s*$key\\s*=\\s*\"(M\[0-9\])\"" $section -> layer]} {
    fail "$path has no routing $key"
  }
  return $layer
}

set levels {ldpc_engine ldpc_dec}
foreach level $levels {
  set limits [file join $project signoff $level.limits.toml]
  set top_layer($level)    [routing_limit $limits top_layer]
  set supply_layer($level) [routing_limit $limits top_supply_layer]
}

# ============================================================================
# Output
# ============================================================================

set banner_mk "# ============================================================================\n# tech.mk\n# Generated by tools/setup_tech.tcl from the installed kit\n# ============================================================================\n"
set channel [open [file join $output tech.mk] w]
puts $channel $banner_mk
puts $channel "TECH_DONT_USE_CELLS   := [join $dont_use]"
puts $channel "TECH_CLOCK_BUFFERS    := [join $clock_buffers]"
puts $channel "TECH_CLOCK_GATE       := $clock_gate"
puts $channel "TECH_MIN_ROUTING      := M2"
puts $channel "TECH_MIN_CLOCK_ROUTING := M4"
foreach level $levels {
  puts $channel "TECH_MAX_ROUTING_$level := $top_layer($level)"
  puts $channel "TECH_SUPPLY_LAYER_$level := $supply_layer($level)"
}
close $channel

set banner_tcl [string map {tech.mk tech.tcl} $banner_mk]
set channel [open [file join $output tech.tcl] w]
puts $channel $banner_tcl
puts $channel [list set ::tech(dont_use)       $dont_use]
puts $channel [list set ::tech(clock_buffers)  $clock_buffers]
puts $channel [list set ::tech(clock_gate)     $clock_gate]
puts $channel [list set ::tech(slvt_allowed)   $slvt_allowed]
puts $channel [list set ::tech(min_routing)    M2]
foreach level $levels {
  puts $channel [list set ::tech(max_routing,$level)  $top_layer($level)]
  puts $channel [list set ::tech(supply_layer,$level) $supply_layer($level)]
}
close $channel

foreach {name list} [list dont_use.txt $dont_use slvt_cells.txt $slvt_allowed clock_cells.txt [concat $clock_buffers $clock_gate]] {
  set channel [open [file join $output $name] w]
  puts $channel [join $list \n]
  close $channel
}

puts "setup_tech: [llength $dont_use] don't-use patterns, [llength $slvt_allowed] SLVT cells allowed"
foreach level $levels {
  puts "setup_tech: $level routes M2-$top_layer($level), supply to $supply_layer($level)"
}
