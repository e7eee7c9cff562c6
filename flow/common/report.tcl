# ============================================================================
# report.tcl
# Cell counts, utilization and slack of one stage
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

set stage  $::env(STAGE)
set odb    [file tail $::env(ODB_FILE)]
set sdc    [string map {.odb .sdc} $odb]
if {![file exists $::env(RESULTS_DIR)/$sdc]} {
  set sdc 2_floorplan.sdc
}
load_design $odb $sdc

set block [ord::get_db_block]
set lines {}
proc note {format args} {
  upvar lines lines
  set line [format $format {*}$args]
  puts $line
  lappend lines $line
}

# ============================================================================
# Cells
# ============================================================================

set counts [dict create cells 0 flops 0 scan_flops 0 clock_gates 0 buffers 0 hold_buffers 0 clock_buffers 0 slvt 0 taps 0 macros 0]
set area   [dict create cells 0.0 taps 0.0 macros 0.0]
set dbu    [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set size   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    dict incr counts macros
    dict set area macros [expr {[dict get $area macros] + $size}]
    continue
  }
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    dict set area taps [expr {[dict get $area taps] + $size}]
    continue
  }
  if {[regexp {^(FILLER|DECAP)} $name]} {
    continue
  }
  dict incr counts cells
  dict set area cells [expr {[dict get $area cells] + $size}]
  if {[regexp {^(DFF|SDF)} $name]} {
    dict incr counts flops
  }
  if {[string match SDF* $name]} {
    dict incr counts scan_flops
  }
  if {[string match ICG* $name]} {
    dict incr counts clock_gates
  }
  if {[regexp {^(BUF|INV|HB)} $name]} {
    dict incr counts buffers
  }
  if {[string match hold* [$inst getName]]} {
    dict incr counts hold_buffers
  }
  if {[string match clkbuf* [$inst getName]]} {
    dict incr counts clock_buffers
  }
  if {[string match *_ASAP7_75t_SL $name]} {
    dict incr counts slvt
  }
}

set core      [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used      [expr {[dict get $area cells] + [dict get $area taps] + [dict get $area macros]}]

note "stage              %s" $stage
note "cells              %d" [dict get $counts cells]
note "flops              %d (scan %d)" [dict get $counts flops] [dict get $counts scan_flops]
note "clock gates        %d" [dict get $counts clock_gates]
note "buffers            %d" [dict get $counts buffers]
note "hold buffers       %d" [dict get $counts hold_buffers]
note "clock buffers      %d" [dict get $counts clock_buffers]
note "SLVT cells         %d (%.1f%%)" [dict get $counts slvt] \
  [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]
note "taps               %d" [dict get $counts taps]
note "macros             %d" [dict get $counts macros]
note "cell area          %.0f um2" [dict get $area cells]
note "macro area         %.0f um2" [dict get $area macros]
if {$core_area > 0} {
  note "core               %.2f x %.2f um" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]
  note "utilization        %.1f%%" [expr {100.0 * $used / $core_area}]
}

# ============================================================================
# Timing
# ============================================================================

# Before placement the scan enable (22,000 loads at the engine) has no
# buffer tree yet, so slack is reported from synthesis (no wires) and from
# placement on.
if {$stage eq "grt"} {
  # The saved guides allow no estimate in a later session (GRT-0008), so
  # the figures are those that the stage's repair step wrote on its
  # global-route estimate.
  set estimate $::env(REPORTS_DIR)/ldpc_grt_estimate.txt
  if {![file exists $estimate]} {
    error "report: $estimate is missing, so the global-route stage has no estimate"
  }
  set channel [open $estimate]
  foreach line [split [string trimright [read $channel]] \n] {
    note "%s" $line
  }
  close $channel
} elseif {$stage ne "floorplan"} {
  # Parasitics: the placement estimate up to the clock tree, and extraction
  # once routed.
  if {$stage in {place cts}} {
    estimate_parasitics -placement
    note "parasitics         placement estimate"
  } elseif {$stage in {route final} || [string match eco* $stage]} {
    # extract_parasitics alone leaves the timer on pin loads only (the
    # routed engine read +67.7 ps so, where sign-off read -170.9 ps on the
    # same database, run R15): the extraction is written and read back.
    # An ECO round's stage is named eco_ROUND; until R28 its report matched
    # only "eco" and timed pin loads alone (R26: +39.5 ps, sign-off -33.6).
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(REPORTS_DIR)/ldpc_$stage.spef
    write_spef $spef
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
    file delete $spef
    note "parasitics         extracted"
  }
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    note "setup WNS %-8s %.1f ps" $corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    note "setup TNS %-8s %.1f ps" $corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
  }
  note "hold WNS           %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]
  report_checks -path_delay max -group_path_count 5 -format end -scenes slow
  report_checks -path_delay max -fields {slew cap fanout} -scenes slow
}

set channel [open $::env(REPORTS_DIR)/ldpc_$stage.txt w]
puts $channel [join $lines \n]
close $channel
