# -----------------------------------------------------------------------------
# shift.sdc  Scan shift mode constraints for difrx
# -----------------------------------------------------------------------------

# =============================================================================
# Clock
# =============================================================================

# Scan clock, north edge. In shift every flop is clocked by it.
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.20 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.05 [get_clocks scan_clk]

# =============================================================================
# Derates, drivers and loads
# =============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set clock_ports [get_ports {clk_core clk_mac scan_clk}]
set data_inputs [get_ports {
  rst_core_n rst_mac_n div_sync test_mode
  s_axis_tdata[*] s_axis_tvalid s_axis_tlast
  reg_req reg_we reg_addr[*] reg_wdata[*]
  scan_en scan_in[*]
}]

set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
set_load 0.020 [all_outputs]

# =============================================================================
# Mode
# =============================================================================

# Test mode on: the root clock multiplexers select scan_clk, the divider gates
# are held open and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]

# Scan enable on: every scan flop loads its scan data input.
set_case_analysis 1 [get_ports scan_en]

# =============================================================================
# Port budgets
# =============================================================================

source /opt/signoff/sdc.tcl

# Every port against scan_clk, 40% of its period outside
set scan_timing [at_mean_arrival scan_clk]
set shift_inputs [concat [get_ports {clk_core clk_mac}] $data_inputs]
set_input_delay  {*}$scan_timing -max 16.0 $shift_inputs
set_input_delay  {*}$scan_timing -min 0.0  $shift_inputs
set_output_delay {*}$scan_timing -max 16.0 [all_outputs]
set_output_delay {*}$scan_timing -min 0.0  [all_outputs]

# =============================================================================
# Exceptions
# =============================================================================

# The resets reach every flop directly in shift and must be held inactive
# there, so their inputs are bounded to one scan_clk period.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_mac_n}]

# Reset inputs keep no hold check, since they do not change during shift.
set_false_path -hold -from [get_ports {rst_core_n rst_mac_n}]
