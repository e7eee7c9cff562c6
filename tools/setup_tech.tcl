#!/usr/bin/env tclsh
# ============================================================================
# setup_tech.tcl
# Cell lists and layer ranges from the installed kit
# ============================================================================
#
# Usage: tclsh tools/setup_tech.tcl OUTPUT_DIR
# Every list here only removes cells or layers from what the kit offers.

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
  if {[regexp {^\s*export\s+(MIN_ROUTING_LAYER|MIN_CLK_ROUTING_LAYER|MAX_ROUTING_LAYER)\s*\??=\s*(M[0-9])\s*$} $line -> name layer]} {
    set kit_layer($name) $layer
  }
}
if {![llength $kit_dont_use]} {
  fail "platform config.mk has no DONT_USE_CELLS"
}
foreach name {MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![info exists kit_layer($name)]} {
    fail "platform config.mk has no $name"
  }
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
# The kit bars ICG* from synthesis and repair; the gate is instantiated
# only by the clock gate wrapper's map, as the platform's own map does.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_gate    ICGx1_ASAP7_75t_R
foreach cell $clock_buffers {
  if {$cell ni $cells(INVBUF,LVT)} {
    fail "clock buffer $cell is not in the LVT library"
  }
  foreach pattern $dont_use {
    if {[string match $pattern $cell]} {
      fail "clock buffer $cell is on the don't-use list ($pattern)"
    }
  }
}
if {$clock_gate ni $cells(SEQ,RVT)} {
  fail "clock gate $clock_gate is not in the RVT library"
}

# ============================================================================
# Layer ranges from the kit and the limits
# ============================================================================

set kit_layers {}
foreach {match name} [regexp -all -inline {\nLAYER\s+(\S+)\s*\n\s*TYPE\s+ROUTING} \
                        [read_file [file join $platform lef asap7_tech_1x_201209.lef]]] {
  if {[regexp {^M[0-9]+$} $name]} {
    lappend kit_layers $name
  }
}
proc layer_index {layer} {
  set index [lsearch -exact $::kit_layers $layer]
  if {$index < 0} {
    fail "layer $layer is not a routing layer of the kit"
  }
  return $index
}

set min_routing       $kit_layer(MIN_ROUTING_LAYER)
set min_clock_routing $kit_layer(MIN_CLK_ROUTING_LAYER)
set kit_max_routing   $kit_layer(MAX_ROUTING_LAYER)

# Clock wires are estimated on M5 (set_wire_rc -clock -layer M5 in the layer
# RC), but the kit lets them down to M4, which has 3.5 times M5's fitted
# resistance. R20's router put most of the tree there: leaf-buffer inputs
# saw up to 416 ps of slew at SS, and the load port's registers were clocked
# 144 ps after the mean. The clock range therefore starts at M5, never
# below the kit's own.
set clock_layer M5

if {[layer_index $clock_layer] > [layer_index $min_clock_routing]} {
  set min_clock_routing $clock_layer
}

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

# Every level with a limits file gets its range, and none may reach above
# the kit's signal layers. The levels are listed in reverse name order,
# the order of the first set-up, so that tech.mk and the stages that
# depend on it stay unchanged.
set levels {}
foreach limits [lsort -decreasing [glob -nocomplain [file join $project signoff *.limits.toml]]] {
  set level [string map {.limits.toml ""} [file tail $limits]]
  lappend levels $level
  set top_layer($level)    [routing_limit $limits top_layer]
  set supply_layer($level) [routing_limit $limits top_supply_layer]
  if {[layer_index $top_layer($level)] > [layer_index $kit_max_routing]} {
    fail "$level routes to $top_layer($level), above the kit's $kit_max_routing"
  }
  if {[layer_index $top_layer($level)] < [layer_index $min_clock_routing]} {
    fail "$level routes to $top_layer($level), below the clock layers from $min_clock_routing"
  }
  if {[layer_index $supply_layer($level)] < [layer_index $top_layer($level)]} {
    fail "$level has its supply on $supply_layer($level), below its signals"
  }
}
if {![llength $levels]} {
  fail "no signoff/*.limits.toml"
}

# ============================================================================
# Only tighter than the kit
# ============================================================================

foreach pattern $kit_dont_use {
  if {$pattern ni $dont_use} {
    fail "the kit's don't-use pattern $pattern was dropped"
  }
}

# The SLVT cells that remain usable once every pattern has been applied
set slvt_usable {}
foreach cell $slvt_allowed {
  set barred 0
  foreach pattern $dont_use {
    if {[string match $pattern $cell]} {
      set barred 1
    }
  }
  if {!$barred} {
    lappend slvt_usable $cell
  }
}

# ============================================================================
# Output
# ============================================================================

# A file is rewritten only when its content changes, since every stage of
# the flow depends on the date of tech.mk.
proc write_file {path text} {
  if {[file exists $path] && [read_file $path] eq $text} {
    return
  }
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

set banner_mk "# ============================================================================\n# tech.mk\n# Generated by tools/setup_tech.tcl from the installed kit\n# ============================================================================\n"
set text "$banner_mk\n"
append text "TECH_DONT_USE_CELLS   := [join $dont_use]\n"
append text "TECH_CLOCK_BUFFERS    := [join $clock_buffers]\n"
append text "TECH_CLOCK_GATE       := $clock_gate\n"
append text "TECH_MIN_ROUTING      := $min_routing\n"
append text "TECH_MIN_CLOCK_ROUTING := $min_clock_routing\n"
foreach level $levels {
  append text "TECH_MAX_ROUTING_$level := $top_layer($level)\n"
  append text "TECH_SUPPLY_LAYER_$level := $supply_layer($level)\n"
}
write_file [file join $output tech.mk] $text

set banner_tcl [string map {tech.mk tech.tcl} $banner_mk]
set text "$banner_tcl\n"
append text "[list set ::tech(dont_use)       $dont_use]\n"
append text "[list set ::tech(clock_buffers)  $clock_buffers]\n"
append text "[list set ::tech(clock_gate)     $clock_gate]\n"
append text "[list set ::tech(slvt_allowed)   $slvt_usable]\n"
append text "[list set ::tech(min_routing)    $min_routing]\n"
foreach level $levels {
  append text "[list set ::tech(max_routing,$level)  $top_layer($level)]\n"
  append text "[list set ::tech(supply_layer,$level) $supply_layer($level)]\n"
}
write_file [file join $output tech.tcl] $text

# Cell lists of the library, committed in flow/common/cells; make
# check-library compares them with a fresh generation.
set cell_dir $output

proc write_list {path title lines} {
  set text "# [file tail $path]: $title\n"
  append text "# Generated by tools/setup_tech.tcl (make tech) from the installed asap7\n"
  append text "# platform and signoff/*.limits.toml. Do not edit: make check-library\n"
  append text "# fails when this file differs from a fresh generation.\n"
  foreach line $lines {
    append text "$line\n"
  }
  write_file $path $text
}

set lines {}
foreach pattern $kit_dont_use {
  lappend lines [format "%-28s kit" $pattern]
}
foreach pattern $project_dont_use {
  lappend lines [format "%-28s project" $pattern]
}
foreach pattern $slvt_patterns {
  lappend lines [format "%-28s SLVT" $pattern]
}
write_list [file join $cell_dir dont_use.txt] "don't-use patterns and their source" $lines

set lines {}
foreach cell $clock_buffers {
  lappend lines [format "%-28s tree buffer" $cell]
}
lappend lines [format "%-28s clock gate" $clock_gate]
write_list [file join $cell_dir clock_cells.txt] "clock tree buffers and clock gate" $lines

write_list [file join $cell_dir slvt_cells.txt] "SLVT cells that synthesis and repair may use" $slvt_usable

set lines [list [format "%-14s %-8s %-8s %s" level signal clock supply]]
lappend lines [format "%-14s %-8s %-8s %s" kit $min_routing-$kit_max_routing $kit_layer(MIN_CLK_ROUTING_LAYER)-$kit_max_routing [lindex $kit_layers end]]
foreach level $levels {
  lappend lines [format "%-14s %-8s %-8s %s" $level $min_routing-$top_layer($level) \
                   $min_clock_routing-$top_layer($level) $supply_layer($level)]
}
write_list [file join $cell_dir layers.txt] "routing layer ranges of the kit and of each level" $lines

puts "setup_tech: [llength $dont_use] don't-use patterns, [llength $slvt_usable] SLVT cells allowed"
foreach level $levels {
  puts "setup_tech: $level routes $min_routing-$top_layer($level), supply to $supply_layer($level)"
}
