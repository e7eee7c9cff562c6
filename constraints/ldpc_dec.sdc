# ============================================================================
# ldpc_dec.sdc
# Decoder top-level constraints by mode, in ps and fF
# ============================================================================

# LDPC_MODE (or else SIGNOFF_MODE) selects func or shift. Without either
# the flow mode is read: func clocks with scan_en and test_mode left free,
# so that the flow also times and repairs the shift paths.
set mode flow
foreach mode_variable {LDPC_MODE SIGNOFF_MODE} {
  if {[info exists ::$mode_variable]} {
    set mode [set ::$mode_variable]
    break
  } elseif {[info exists ::env($mode_variable)]} {
    set mode $::env($mode_variable)
    break
  }
}
if {$mode ni {flow func shift}} {
  error "ldpc_dec.sdc: unknown mode $mode"
}

# ============================================================================
# Clocks
# ============================================================================

set core_period 1000.0
set ds_period   1286.0
set cfg_period  10000.0
if {$mode eq "shift"} {
  set core_period 10000.0
  set ds_period   10000.0
}

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ds   -period $ds_period   [get_ports clk_ds]
create_clock -name clk_cfg  -period $cfg_period  [get_ports clk_cfg]

set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks clk_core]
# 3% of 1,286 ps is 38.58 ps, rounded up to the specification's 38.6 ps.
set_clock_uncertainty -setup [expr {ceil(0.3 * $ds_period) / 10.0}] [get_clocks clk_ds]
set_clock_uncertainty -setup [expr {0.03 * $cfg_period}]  [get_clocks clk_cfg]
set_clock_uncertainty -hold  8.0 [get_clocks {clk_core clk_ds clk_cfg}]

# ============================================================================
# Test mode
# ============================================================================

if {$mode eq "func"} {
  # Scan shift and clock-gate bypass are off in functional operation.
  set_case_analysis 0 [get_ports scan_en]
  # Clock gates gate in functional operation.
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # The chains shift, every flop takes its scan input.
  set_case_analysis 1 [get_ports scan_en]
  # Every clock gate is held open while shifting.
  set_case_analysis 1 [get_ports test_mode]
}

# ============================================================================
# Drivers, loads and derates
# ============================================================================

set_load 5.0 [all_outputs]

# Views are written without port drivers and derates: the timing model
# would otherwise carry the clock driver's delay into every arc, and the
# level above derates the model again.
if {![info exists ::env(LDPC_SDC_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late  1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late  1.05 -net_delay

  # The SRAM view is typical only, so it gets 10%.
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x256]
}

# ============================================================================
# Port budgets
# ============================================================================

source /opt/signoff/sdc.tcl

# Each budget is a late delay with an early delay of zero.
proc port_budget {command reference late ports} {
  $command {*}$reference -max $late $ports
  $command {*}$reference -min 0.0   $ports
}
set core_outside [at_mean_arrival clk_core]
set ds_outside   [at_mean_arrival clk_ds]
set cfg_outside  [at_mean_arrival clk_cfg]

# soft-bit input, west
port_budget set_input_delay  $core_outside 450.0 [get_ports {sb_data[*] sb_valid sb_flush}]
port_budget set_output_delay $core_outside 450.0 [get_ports sb_ready]

# decoded output, west
port_budget set_output_delay $core_outside 400.0 [get_ports {dec_data[*] dec_valid dec_last dec_status[*]}]
port_budget set_input_delay  $core_outside 400.0 [get_ports dec_ready]

# register port, east
port_budget set_input_delay  $cfg_outside 3500.0 [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
port_budget set_output_delay $cfg_outside 3500.0 [get_ports {cfg_ack cfg_rdata[*]}]

# pass-through, north to south
port_budget set_input_delay  $ds_outside 600.0 [get_ports {ds_in_data[*] ds_in_parity[*] ds_in_valid}]
port_budget set_output_delay $ds_outside 600.0 [get_ports {ds_out_data[*] ds_out_parity[*] ds_out_valid}]

# test control, held constant in both modes, so the flow may spend the
# whole period on the trees to every flop and clock gate
port_budget set_input_delay  $core_outside 0.0 [get_ports {scan_en test_mode}]
if {$mode eq "flow"} {
  # Both pins change only in test, where every clock runs at 10 ns, and the
  # flow mode leaves them free only so that the shift paths get hold repair.
  # Their setup is bounded by the shift period: at 1 ns the engine's own
  # enable tree (about 820 ps) would leave the top 180 ps across the die.
  set_max_delay 10000.0 -from [get_ports {scan_en test_mode}]
}

# Chains 0 to 11 and every engine chain shift on clk_core, 12 to 14 on clk_ds
# and 15 on clk_cfg. While shifting half a period is left outside. In the
# other modes the chain ports carry no data and get 10% of the period.
set core_chains {}
set ds_chains   {}
for {set chain 0} {$chain < 272} {incr chain} {
  if {$chain >= 12 && $chain <= 14} {
    lappend ds_chains $chain
  } elseif {$chain != 15} {
    lappend core_chains $chain
  }
}
proc chain_ports {direction chains} {
  set names {}
  foreach chain $chains {
    lappend names "${direction}\[$chain\]"
  }
  return [get_ports $names]
}
set chain_share [expr {$mode eq "shift" ? 0.5 : 0.1}]
port_budget set_input_delay  $core_outside [expr {$chain_share * $core_period}] [chain_ports scan_in $core_chains]
port_budget set_output_delay $core_outside [expr {$chain_share * $core_period}] [chain_ports scan_out $core_chains]
port_budget set_input_delay  $ds_outside   [expr {$chain_share * $ds_period}]   [chain_ports scan_in $ds_chains]
port_budget set_output_delay $ds_outside   [expr {$chain_share * $ds_period}]   [chain_ports scan_out $ds_chains]
port_budget set_input_delay  $cfg_outside  [expr {$chain_share * $cfg_period}]  [get_ports {scan_in[15]}]
port_budget set_output_delay $cfg_outside  [expr {$chain_share * $cfg_period}]  [get_ports {scan_out[15]}]

# ============================================================================
# Resets
# ============================================================================

# Each reset input is asynchronous and enters its domain through a two-stage
# synchroniser, so it gets a bound of one period of that domain and no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
# Asynchronous input into its synchroniser; hold is not meaningful.
set_false_path -hold -from [get_ports rst_core_n]
# Asynchronous input into its synchroniser, bounded by one clk_ds period.
set_max_delay $ds_period -ignore_clock_latency -from [get_ports rst_ds_n]
# Asynchronous input into its synchroniser; hold is not meaningful.
set_false_path -hold -from [get_ports rst_ds_n]
# Asynchronous input into its synchroniser, bounded by one clk_cfg period.
set_max_delay $cfg_period -ignore_clock_latency -from [get_ports rst_cfg_n]
# Asynchronous input into its synchroniser; hold is not meaningful.
set_false_path -hold -from [get_ports rst_cfg_n]

# ============================================================================
# Register port crossing
# ============================================================================

set crossing_bound [expr {min($core_period, $cfg_period)}]

# The request is synchronised into clk_core and the address and write data
# are held by the handshake. One core period keeps every bit settled before
# the synchronised request is used.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# Crossing into clk_core behind a synchroniser; hold is not meaningful.
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# The acknowledge is synchronised into clk_cfg and the read data are held
# until the request falls. One core period keeps the word's skew small.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
# Crossing into clk_cfg behind a synchroniser; hold is not meaningful.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
