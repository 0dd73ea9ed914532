# Leaves s_axis_tready without an output delay
/^set_output_delay.*s_axis_tready/d
