# Clocks a spare flop from the div_sync input in place of its tie cell
/sg13g2_sdfrbp_1 spare_00_sdfrbp_0 (/,/;/s/\.CLK(spare_00_low_0)/.CLK(div_sync)/
