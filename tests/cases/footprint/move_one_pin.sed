# Moves reg_ack 0.48 um west in the block's LEF
/^  PIN reg_ack$/,/^  END reg_ack$/ s/RECT  1257.98 0 1258.18 0.72 ;/RECT  1257.5 0 1257.7 0.72 ;/
