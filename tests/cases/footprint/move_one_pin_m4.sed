# Moves reg_ack 0.48 um west in the derivative's LEF
/^  PIN reg_ack$/,/^  END reg_ack$/ s/RECT  1250.78 0 1250.98 0.72 ;/RECT  1250.3 0 1250.5 0.72 ;/
