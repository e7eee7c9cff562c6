# ============================================================================
# ldpc_engine.sdc
# Engine partition constraints by mode, in ps and fF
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
  error "ldpc_engine.sdc: unknown mode $mode"
}

# ============================================================================
# Clock
# ============================================================================

set core_period 1000.0
if {$mode eq "shift"} {
  set core_period 10000.0
}

create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks clk_core]
set_clock_uncertainty -hold  8.0                           [get_clocks clk_core]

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

  # The SRAM and register-file views are typical only, so they get 10%.
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
}

# ============================================================================
# Port budgets
# ============================================================================

# Every port is registered inside the engine, which keeps 35% of the period
# for its pin-to-flop and flop-to-pin paths and leaves 65% to the top.
source /opt/signoff/sdc.tcl

# Each budget is a late delay with an early delay of zero.
proc port_budget {command reference late ports} {
  $command {*}$reference -max $late $ports
  $command {*}$reference -min 0.0   $ports
}
set outside [at_mean_arrival clk_core]
set budget  [expr {0.65 * $core_period}]

set job_inputs  [get_ports {job_start job_cap[*] job_offset[*] job_stop job_abort}]
set job_outputs [get_ports {job_busy job_done job_status[*] job_stopped}]
port_budget set_input_delay  $outside $budget $job_inputs
port_budget set_output_delay $outside $budget $job_outputs

port_budget set_input_delay  $outside $budget [get_ports {ld_data[*] ld_valid}]

port_budget set_input_delay  $outside $budget [get_ports ul_grant]
port_budget set_output_delay $outside $budget [get_ports {ul_data[*] ul_valid ul_req}]

port_budget set_input_delay  $outside $budget [get_ports rst_core_n]

# scan_en and test_mode are held constant in both modes and reach every
# flop and clock gate, so the flow may spend the whole period on their trees.
port_budget set_input_delay  $outside 0.0     [get_ports {scan_en test_mode}]

# The chain ports carry data only while shifting, with 65% of the shift
# period outside. In the other modes they carry no data and keep 10% of the
# period outside, as the top's chain ports do: the stitch ends each chain on
# the flop nearest its port, and the flow's timing repair buffers the rest.
set chain_budget [expr {$mode eq "shift" ? $budget : 0.1 * $core_period}]
port_budget set_input_delay  $outside $chain_budget [get_ports {scan_in[*]}]
port_budget set_output_delay $outside $chain_budget [get_ports {scan_out[*]}]
