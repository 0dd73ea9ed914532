==========================================================
Run fill-10: the fill's effect on release 4.0 of the block
==========================================================

``make fill-timing`` measured the fill of the block's layout of release
4.0 (final DEF fd84f382, rebuilt in run signoff-17), the first block
layout whose fill keeps clear of every net of the clock networks
(flow/clock_nets.tcl). It ran in the working build folder, after the
layout, at low priority beside run signoff-17, in about 100 min. The fill
adds 16.4% (floating) and 18.4% (grounded) to the total net capacitance.

.. table::

   ========  =====  ======  ==========  ==========  ==========
   Mode      Check  Corner  Unfilled    Floating    Grounded
   ========  =====  ======  ==========  ==========  ==========
   func      setup  slow    0.596       0.448       0.435
   func      hold   fast    0.071       0.076       0.077
   shift     hold   fast    0.088       0.129       0.129
   capture   hold   fast    0.088       0.129       0.129
   ========  =====  ======  ==========  ==========  ==========

Hold rises with the fill in every mode, shift and capture from 0.088 to
0.129 ns, so the scan clock's branches now keep clear of it (release 2.0
fell to -0.015 ns there, run fill-7). The latency difference between
``clk_core`` and the divided clocks falls from 0.457 to 0.431 ns with the
fill.

Every clock sink stays inside its window, but not every one by the aim
of 0.1 ns. With the fill grounded, the latest ``clk_mac`` sink,
``u_ingress/malformed_holdoff[0]``, arrives at
2.673 ns, 0.027 ns inside the late edge (0.032 ns floating), and two sinks
are under the aim. Without the fill the latest ``clk_mac`` sink was at
2.528 ns. The sink hangs on the net ``clk_mac_window14219``, driven by a
``sg13g2_buf_2`` that the functional ECO's window repair added, and that
net is marked as a clock net in the DEF that the fill reads. Its
capacitance still rises from 33.1 to 52.5 fF with the fill grounded, so
the fill's keep-out does not hold the fill off it. The rest of the sink's
0.145 ns of added delay was not traced. ``clk_core`` keeps 0.105 ns and
the divided clocks more.

The figures are estimates: Magic's extraction and the ratio method of the
fill measurement on the sign-off corners' parasitics. Not done: a search
of the path to that sink with the fill's parasitics, and any change to the
fill, which would change the GDS and need a new sign-off run.
