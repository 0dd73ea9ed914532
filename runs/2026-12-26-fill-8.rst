=================================================
Run fill-8: fill kept off the scan clock's branch
=================================================

Run fill-7 traced the scan hold miss with fill to one net,
``scan_clock_west11461``, the scan clock's branch to the MAC clock
multiplexer, which the fill treats as a signal net. This run tried the
metal-only fix on the release 2.0 layout itself (final DEF sha256
119b6c59): the fill's own stage of the ECO (flow/fill_keepout.py with
eco/fill_keepout.txt) took off the 2.0 GDS every fill shape that reaches
within 4.0 um of that net on its own layers, 3.0 um on the layers next to
them and 2.0 um two layers off, the keep-outs that the fill gives a clock
trunk net. ``make fill-timing FILL_TIMING=build/fill-8`` then measured it,
with the unfilled extraction of fill-6 copied in, since the wires are those
of fill-6. The filled extraction took 48 minutes, and ``make fill-paths``
timed the 52 endpoints of fill-7 again.

Density
=======

Every layer's density before and after, globally and in the lowest 800 um
window stepped by 400 um (build/fill-8/keepout.rpt)::

   layer        shapes    area_um2    global    global    window    window
               removed     removed    before     after    before     after
   Activ             0         0.0    36.56%    36.56%    34.13%    34.13%
   Metal1            4        40.0    46.42%    46.42%    43.89%    43.89%
   Metal2          179      2339.0    39.51%    39.45%    27.04%    27.04%
   Metal3          507      6744.0    39.87%    39.70%    25.69%    25.69%
   Metal4         1035      8088.0    40.37%    40.16%    26.78%    26.78%
   Metal5         1169      8645.0    35.46%    35.23%    31.55%    31.55%
   TopMetal1        80      7600.0    28.12%    27.92%    24.10%    24.10%

Metal5 gives 0.23 of its 0.46 points above the kit's global minimum of 35%,
and no lowest window moves, since the net runs through windows with fill to
spare. The kit's density rules on the ECO's GDS, which carries the same
fill change, are judged by the sign-off runs of release 2.1.

Capacitance
===========

``scan_clock_west11461`` now carries 0.126 pF with the fill floating and
0.127 pF grounded, against 0.109 pF without fill and 0.334 and 0.374 pF in
fill-6. Its coupling to fill beside it on its own layers fell from 146 fF to
0.85 fF, and above and below from 117 to 43 fF (build/fill-8/paths/
cause_shift.rpt). The whole layout's added capacitance is +17.83% floating
and +20.07% grounded, against +17.91% and +20.17%.

Timing
======

Setup and hold with and without the fill (build/fill-8/fill_timing.rpt)::

   mode     check corner            unfilled  floating  grounded
   func     setup slow_1p08V_125C     0.6482    0.5224    0.5080
   func     prod45 slow_1p08V_125C    0.8674    0.7578    0.7450
   func     hold  fast_1p32V_m40C     0.0779    0.0925    0.0932
   shift    setup slow_1p08V_125C    14.2854   13.5739   13.4903
   shift    hold  fast_1p32V_m40C     0.0815    0.1139    0.1138
   capture  setup slow_1p08V_125C    14.2854   13.5739   13.4903
   capture  hold  fast_1p32V_m40C     0.0815    0.1139    0.1138

Hold in shift and capture at the fast corner is 0.114 ns with the fill
floating and grounded, against the target of 0 and the aim of 0.05 ns, and
the worst endpoint is the resampler's ``history[0][5]``, not the ingress.
The 52 endpoints of fill-7 are listed below by group, grounded, in ns.

.. table::

   ========================  ==========  ==========  =============  ============
   Group                     fill-6      fill-8      Capture clock  Launch
                             slack       slack       fill-8         fill-8
   ========================  ==========  ==========  =============  ============
   ``s_axis`` inputs (32)    -0.015      0.118       1.343-1.382    1.286
   synchronizers (17)        0.013       0.144       1.353-1.372    1.433-1.473
   resampler (3)             0.114       0.114       1.588-1.590    1.408-1.425
   ========================  ==========  ==========  =============  ============

Clocks
======

Every sink of every clock stays at least 0.105 ns inside its window at the
slow corner with the fill, and the latency difference between ``clk_core``
and the divided clocks is 0.451 ns grounded, as in fill-6
(clock_grounded_slow.rpt)::

   clock       sinks   min_ns   max_ns  mean_ns  skew_ns
   clk_core     4195    2.400    2.595    2.458    0.194
   clk_mac       580    2.393    2.564    2.516    0.171
   clk_div2      708    2.757    2.876    2.849    0.119
   clk_div4      458    2.762    2.860    2.821    0.098

   crossing              pairs  difference_ns  margin_ns result
   clk_core>clk_div2       533          0.451      0.049   pass

Result
======

The metal-only fix meets the target at the first attempt, so release 2.1 is
made as a metal-only ECO (specification, section 12) and no base-layer
release is built. The fill of the ECO's own layout is measured in run fill-9.
