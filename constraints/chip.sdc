# -----------------------------------------------------------------------------
# chip.sdc  Divided-clock ports of difrx instances in chip timing
# -----------------------------------------------------------------------------

# Read after the chip's clocks are created, with difrx_instances naming the
# instances, difrx_div2_clock the chip clock of the registers on the sample
# port and difrx_div4_clock that of the registers on the register port. Both
# must be divided from the clk_core that reaches the instances and rise with
# its rising edge at time zero (-divide_by 2 and 4), which is the phase that
# div_sync gives every divider of the chip.

foreach difrx $difrx_instances {
  set sample_outputs   [get_pins [list $difrx/smp_data\[*\] $difrx/smp_valid $difrx/smp_fill]]
  set register_outputs [get_pins [list $difrx/reg_ack $difrx/reg_rdata\[*\]]]
  set register_inputs  [get_pins [list $difrx/reg_req $difrx/reg_we $difrx/reg_addr\[*\] \
                                       $difrx/reg_wdata\[*\]]]

  # ===========================================================================
  # Sample port, clk_div2
  # ===========================================================================

  # The block launches smp_* only at the clk_core edges where its clk_div2
  # rises, and these are the edges where the chip's clk_div2 rises. The model
  # refers the outputs to clk_core, so setup is moved out to the second
  # clk_core period and hold is checked at the launch edge.
  set_multicycle_path -setup -start 2 -through $sample_outputs -to [get_clocks $difrx_div2_clock]

  # Hold at the launch edge, as above
  set_multicycle_path -hold -start 1 -through $sample_outputs -to [get_clocks $difrx_div2_clock]

  # ===========================================================================
  # Register port, clk_div4
  # ===========================================================================

  # reg_ack and reg_rdata change only at the clk_core edges where the block's
  # clk_div4 rises, the edges where the chip's clk_div4 rises. Setup is moved
  # out to the fourth clk_core period.
  set_multicycle_path -setup -start 4 -through $register_outputs -to [get_clocks $difrx_div4_clock]

  # Hold at the launch edge, as above
  set_multicycle_path -hold -start 3 -through $register_outputs -to [get_clocks $difrx_div4_clock]

  # The block captures the register port's inputs only at the clk_core edges
  # where its clk_div4 rises, so data from the chip's clk_div4 registers has
  # four clk_core periods.
  set_multicycle_path -setup -end 4 -from [get_clocks $difrx_div4_clock] -to $register_inputs

  # Hold at the launch edge, as above
  set_multicycle_path -hold -end 3 -from [get_clocks $difrx_div4_clock] -to $register_inputs
}
