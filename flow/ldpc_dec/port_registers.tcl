# ============================================================================
# port_registers.tcl
# West port registers at the mouth of their channel
# ============================================================================

# The soft-bit and decoded-output ports reach the column through 300 um of
# channel that holds no cell, so their registers must stand at its mouth.
# Global placement leaves some of them 150 um deeper, and the repeaters
# that it inserts on the channel wire can only be legalised at the mouth,
# where each adds 30 ps and buys nothing. So the port buffer is kept, the
# repeaters behind it are removed, the register and buffer go to the mouth
# in line with their pin, and the channel net is kept from later repair.
# The scan chains are stitched afterwards.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# mouth of the channel between u_engine_0 and u_engine_1
set north   [[$block findInst u_engine_0] getBBox]
set mouth_x [expr {[$north xMax] + round(($::env(LDPC_CHANNEL) + 0.5) * $dbu)}]
set step    [expr {round(1.5 * $dbu)}]

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}
proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# Cells from an input pin forward, or from an output pin back, up to the
# register, in order from the pin.
proc port_cells {port} {
  set found {}
  set net [$port getNet]
  set direction [$port getIoType]
  for {set depth 0} {$depth < 16 && $net ni {"" NULL}} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {$direction eq "INPUT" && ![$iterm isInputSignal]} continue
      if {$direction eq "OUTPUT" && ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        lappend found $inst
      } elseif {[is_buffer $inst] && [llength [$net getITerms]] <= 2} {
        lappend found $inst
        foreach other [$inst getITerms] {
          if {[$other getSigType] ni {POWER GROUND} && [$other getIoType] ne [$iterm getIoType]} {
            set next [$other getNet]
          }
        }
      }
    }
    set net $next
  }
  return $found
}

# repeaters behind the port buffer
set repeaters {}
set ports {}
foreach port [$block getBTerms] {
  if {![regexp {^(sb|dec)_} [$port getName]] || [$port getNet] eq "NULL"} continue
  lappend ports $port
  foreach inst [lrange [port_cells $port] 1 end] {
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend repeaters [$inst getName]
    }
  }
}
if {[llength $repeaters]} {
  remove_buffers {*}$repeaters
}

# registers and port buffers in line with their pins
set moved 0
foreach port $ports {
  set pin_box [$port getBBox]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set x $mouth_x
  foreach inst [port_cells $port] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED}} continue
    $inst setLocation $x $y
    set x [expr {$x + $step}]
    incr moved
  }
  [$port getNet] setDoNotTouch 1
}
utl::info FLW 920 "Port registers: [llength $repeaters] repeaters removed, $moved cells of [llength $ports] west ports moved to the channel mouth."

source $::env(FLOW_COMMON)/scan_stitch.tcl
