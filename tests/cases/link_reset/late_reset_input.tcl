# -----------------------------------------------------------------------------
# late_reset_input.tcl  Bad input: rst_mac_n reaches the link synchronizer late
# -----------------------------------------------------------------------------

# A net delay of 9 ns from the port to the clk_core link synchronizer, more
# than one clk_core period after the toggles that the clk_mac side clears
set_annotated_delay -net -from [get_ports rst_mac_n] \
  -to [get_pins u_clkrst/u_link_core_rst_sync/meta*/D] 9.0
