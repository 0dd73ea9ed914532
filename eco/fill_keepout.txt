# -----------------------------------------------------------------------------
# fill_keepout.txt  Release 2.1: nets that the fill keeps clear of
# -----------------------------------------------------------------------------

# Keep-out on the net's own layer, the layers next to it and the layers two
# levels off (um), as the fill keeps from a clock trunk net
distances 4.0 3.0 2.0

# In shift and capture, scan_clk reaches the MAC clock multiplexer through
# this net, 813 um on Metal5 and 525 um on Metal4. The DEF marks it a signal
# net, so the fill came to the rules' spacing beside it (run fill-7).
net scan_clock_west11461   scan_clk branch to the MAC clock multiplexer
