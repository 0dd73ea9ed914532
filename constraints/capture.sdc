# -----------------------------------------------------------------------------
# capture.sdc  Scan capture mode constraints for difrx
# -----------------------------------------------------------------------------

# =============================================================================
# Clock
# =============================================================================

# Scan clock, north edge. In capture every flop is clocked by it, through the
# functional trees below the root multiplexers.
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

# Test mode on: the root clock multiplexers select scan_clk and the reset
# synchronizers are bypassed. The divider gates follow the divider's own
# enables, since their test enable is scan_en.
set_case_analysis 1 [get_ports test_mode]

# Scan enable off: every scan flop loads its functional data.
set_case_analysis 0 [get_ports scan_en]

# =============================================================================
# Port budgets
# =============================================================================

source /opt/signoff/sdc.tcl

# Every port against scan_clk, 40% of its period outside
set scan_timing [at_mean_arrival scan_clk]
set capture_inputs [concat [get_ports {clk_core clk_mac}] $data_inputs]
set_input_delay  {*}$scan_timing -max 16.0 $capture_inputs
set_input_delay  {*}$scan_timing -min 0.0  $capture_inputs
set_output_delay {*}$scan_timing -max 16.0 [all_outputs]
set_output_delay {*}$scan_timing -min 0.0  [all_outputs]

# =============================================================================
# Exceptions
# =============================================================================

# The resets reach every flop directly in test mode and are held inactive
# through shift and capture, so their inputs are bounded to one scan_clk
# period.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_mac_n}]

# Reset inputs keep no hold check, since they do not change during a pattern.
set_false_path -hold -from [get_ports {rst_core_n rst_mac_n}]
