# The write port of the sixth ROB macro sees no clock edge
s/^(ACTIVITY port [^ ]+\.u_rob\.u_ram5\.u_macro\.u_activity_a) [0-9]+/\1 0/
