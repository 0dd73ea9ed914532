# The monitor line of the fourth slot time is lost
/\.u_playout\.u_activity_slot_linear_3 /d
