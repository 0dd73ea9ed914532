# -----------------------------------------------------------------------------
# func.sdc  Functional mode constraints for difrx_m4
# -----------------------------------------------------------------------------

# =============================================================================
# Clocks
# =============================================================================

# Core clock, north edge
create_clock -name clk_core -period 8.333 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold  0.05 [get_clocks clk_core]

# Divided clocks on the outputs of the divider clock gates. Their edges are
# clk_core rising edges and their high phase is half a clk_core period. The
# gate cell's only arc to its output is from its clock pin, so the source
# latency follows the clk_core tree and needs no -combinational master.
create_generated_clock -name clk_div2 -source [get_ports clk_core] -edges {1 2 5} \
  [get_pins u_clkrst/u_div2_gate/u_cell/GCLK]

# Second divided clock, as above at a quarter of the rate
create_generated_clock -name clk_div4 -source [get_ports clk_core] -edges {1 2 9} \
  [get_pins u_clkrst/u_div4_gate/u_cell/GCLK]
set_clock_uncertainty -setup 0.50 [get_clocks clk_div2]
set_clock_uncertainty -hold  0.05 [get_clocks clk_div2]
set_clock_uncertainty -setup 1.00 [get_clocks clk_div4]
set_clock_uncertainty -hold  0.05 [get_clocks clk_div4]

# MAC clock, west edge
create_clock -name clk_mac -period 8.000 [get_ports clk_mac]
set_clock_uncertainty -setup 0.24 [get_clocks clk_mac]
set_clock_uncertainty -hold  0.05 [get_clocks clk_mac]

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

# Test mode off: the root clock multiplexers select the functional clocks and
# the reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]

# Scan enable off: every scan flop loads its functional data.
set_case_analysis 0 [get_ports scan_en]

# =============================================================================
# Port budgets
# =============================================================================

source /opt/signoff/sdc.tcl

# Packet ingress, clk_mac
set mac_timing [at_mean_arrival clk_mac]
set_input_delay  {*}$mac_timing -max 3.6 [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay  {*}$mac_timing -min 0.0 [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_output_delay {*}$mac_timing -max 3.6 [get_ports s_axis_tready]
set_output_delay {*}$mac_timing -min 0.0 [get_ports s_axis_tready]

# Sample output, clk_div2
set div2_timing [at_mean_arrival clk_div2]
set_output_delay {*}$div2_timing -max 7.5 [get_ports {smp_data[*] smp_valid smp_fill}]
set_output_delay {*}$div2_timing -min 0.0 [get_ports {smp_data[*] smp_valid smp_fill}]

# Register port, clk_div4
set div4_timing [at_mean_arrival clk_div4]
set_input_delay  {*}$div4_timing -max 11.7 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay  {*}$div4_timing -min 0.0  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$div4_timing -max 11.7 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$div4_timing -min 0.0  [get_ports {reg_ack reg_rdata[*]}]

# Divider sync, resets and test ports, half a period
set core_timing [at_mean_arrival clk_core]
set north_inputs [get_ports {div_sync rst_core_n test_mode scan_clk scan_en}]
set_input_delay  {*}$core_timing -max 4.167 $north_inputs
set_input_delay  {*}$core_timing -min 0.0   $north_inputs

# Scan data, half a period of the tree that each chain lies in. The
# stitcher fixes chain 2 to clk_mac, chain 4 to clk_div4, chain 5 to
# clk_div2 and the others to clk_core, and stops if placement changes that.
set core_chains {scan_in[0] scan_in[1] scan_in[3] scan_in[6] scan_in[7]}
set_input_delay  {*}$core_timing -max 4.167 [get_ports $core_chains]
set_input_delay  {*}$core_timing -min 0.0   [get_ports $core_chains]
set core_chains {scan_out[0] scan_out[1] scan_out[3] scan_out[6] scan_out[7]}
set_output_delay {*}$core_timing -max 4.167 [get_ports $core_chains]
set_output_delay {*}$core_timing -min 0.0   [get_ports $core_chains]
set_input_delay  {*}$mac_timing  -max 4.0    [get_ports {scan_in[2]}]
set_input_delay  {*}$mac_timing  -min 0.0    [get_ports {scan_in[2]}]
set_output_delay {*}$mac_timing  -max 4.0    [get_ports {scan_out[2]}]
set_output_delay {*}$mac_timing  -min 0.0    [get_ports {scan_out[2]}]
set_input_delay  {*}$div4_timing -max 16.667 [get_ports {scan_in[4]}]
set_input_delay  {*}$div4_timing -min 0.0    [get_ports {scan_in[4]}]
set_output_delay {*}$div4_timing -max 16.667 [get_ports {scan_out[4]}]
set_output_delay {*}$div4_timing -min 0.0    [get_ports {scan_out[4]}]
set_input_delay  {*}$div2_timing -max 8.333  [get_ports {scan_in[5]}]
set_input_delay  {*}$div2_timing -min 0.0    [get_ports {scan_in[5]}]
set_output_delay {*}$div2_timing -max 8.333  [get_ports {scan_out[5]}]
set_output_delay {*}$div2_timing -min 0.0    [get_ports {scan_out[5]}]
set_input_delay  {*}$mac_timing  -max 4.0   [get_ports rst_mac_n]
set_input_delay  {*}$mac_timing  -min 0.0   [get_ports rst_mac_n]

# =============================================================================
# Exceptions
# =============================================================================

# rst_core_n is asserted asynchronously and released through a synchronizer
# in every domain. rst_mac_n clears the clk_mac side at once and is sampled
# by the clk_core side's synchronizer. Both inputs are bounded to one clk_mac
# period.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_mac_n}]

# Reset inputs keep no hold check, since their release is synchronized.
set_false_path -hold -from [get_ports {rst_core_n rst_mac_n}]

# clk_mac is asynchronous to clk_core and its divided clocks. Every crossing
# passes a synchronizer or a handshake whose data is held until its toggle has
# crossed, so each is bounded to one clk_mac period.
set_max_delay 8.0 -ignore_clock_latency \
  -from [get_clocks clk_mac] -to [get_clocks {clk_core clk_div2 clk_div4}]

# Crossings into clk_mac, bounded as above
set_max_delay 8.0 -ignore_clock_latency \
  -from [get_clocks {clk_core clk_div2 clk_div4}] -to [get_clocks clk_mac]

# Crossings from clk_mac keep no hold check, since the capture is synchronized.
set_false_path -hold -from [get_clocks clk_mac] -to [get_clocks {clk_core clk_div2 clk_div4}]

# Crossings into clk_mac, as above
set_false_path -hold -from [get_clocks {clk_core clk_div2 clk_div4}] -to [get_clocks clk_mac]

# The reorder buffer reads a 1024x32 macro at one clk_core edge and captures
# B_DOUT at the second edge after it, since the read access at the slow
# corner takes almost a whole period. The edge between is a no-operation at
# which the macro holds its output, and the capture registers load at no
# other edge. The bench's read check on the macro pins asserts both.
set read_macros [get_pins u_rob/u_ram*/u_macro/B_CLK]
set_multicycle_path -setup 2 -from $read_macros
set_multicycle_path -hold  1 -from $read_macros
