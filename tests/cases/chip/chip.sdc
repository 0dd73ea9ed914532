# -----------------------------------------------------------------------------
# chip.sdc  Clocks of the small chip around difrx
# -----------------------------------------------------------------------------

create_clock -name clk_core -period 8.333 [get_ports clk_core]
create_clock -name clk_mac  -period 8.000 [get_ports clk_mac]

# Neighbour dividers of clk_core, in the phase that div_sync gives them
create_generated_clock -name demod_div2 -source [get_ports clk_core] -divide_by 2 \
  [get_pins u_demod_div/Q]
create_generated_clock -name bus_div4 -source [get_ports clk_core] -divide_by 4 \
  [get_pins u_bus_div4/Q]

set_propagated_clock [all_clocks]

# clk_mac is asynchronous to clk_core, and the block synchronizes every crossing.
set_clock_groups -asynchronous -group {clk_mac} -group {clk_core demod_div2 bus_div4}

set difrx_instances  {u_rx0}
set difrx_div2_clock demod_div2
set difrx_div4_clock bus_div4
