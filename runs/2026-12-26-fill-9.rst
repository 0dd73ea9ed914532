===============================================
Run fill-9: the fill of release 2.1, measured
===============================================

``make -j4 eco-fill-timing`` measured the fill of the release 2.1 layout in
the working build: the ECO's changed DEF (sha256 d42c37ea) with its final
GDS, in which the metal-fix method has redone the fill of
Metal1 to Metal4 around the two changed spare cells and the fill's own stage
has taken the fill off ``scan_clock_west11461``. Both GDS files were
extracted again, since the ECO changed wires, side by side in 48 minutes,
and the run took about an hour with the ECO's views. The method is that of
runs fill-2 to fill-8.

The fill adds 17.82% to the wire capacitance with the fill floating and
20.07% with it grounded, against 17.91% and 20.17% in release 2.0 (run
fill-6)::

   unfilled  45911 nodes, 0 of them fill
   filled    727904 nodes, 681993 of them fill
   fill floating  total       493517.5 fF (+17.82%)
   fill grounded  total       502931.3 fF (+20.07%)

Timing
======

Setup and hold are met in every mode at both corners, with the fill
floating and grounded (build/eco/fill-timing/fill_timing.rpt)::

   mode     check corner            unfilled  floating  grounded
   func     setup slow_1p08V_125C     0.6482    0.5224    0.5080
   func     prod45 slow_1p08V_125C    0.8674    0.7578    0.7450
   func     hold  fast_1p32V_m40C     0.0779    0.0925    0.0932
   shift    setup slow_1p08V_125C    14.2868   13.5754   13.4917
   shift    hold  fast_1p32V_m40C     0.0815    0.1139    0.1139
   capture  setup slow_1p08V_125C    14.2868   13.5754   13.4917
   capture  hold  fast_1p32V_m40C     0.0815    0.1139    0.1138

Hold in shift and capture at the fast corner is 0.114 ns with the fill in
either form, against the target of 0 and the aim of 0.05 ns. Four endpoints
lie under 0.12 ns with the fill grounded (build/eco/fill-timing/paths), three
resampler ``history`` registers fed from the sample FIFO and
``s_axis_tdata[13]`` into the ingress::

   u_resampler/history[0][5]$_DFF_P_/D    u_playout/u_sample_fifo/entry[15][5]$_DFF_PP0_/Q   0.1138
   u_resampler/history[0][2]$_DFF_P_/D    u_playout/u_sample_fifo/entry[5][2]$_DFF_PP0_/Q    0.1160
   u_ingress/word_data[13]$_DFF_P_/D      s_axis_tdata[13]                                   0.1178
   u_resampler/history[0][21]$_DFF_P_/D   u_playout/u_sample_fifo/entry[13][21]$_DFF_PP0_/Q  0.1196

Clocks
======

Every sink lies at least 0.105 ns inside its window at the slow corner with
the fill, and the latency difference between ``clk_core`` and the divided
clocks is 0.451 ns grounded and 0.449 ns floating, against the limit of
0.5 ns (clock_grounded_slow.rpt)::

   clock       sinks   min_ns   max_ns  mean_ns  skew_ns
   clk_core     4195    2.400    2.595    2.458    0.194
   clk_mac       580    2.393    2.564    2.516    0.171
   clk_div2      708    2.757    2.876    2.849    0.119
   clk_div4      458    2.762    2.860    2.821    0.098

   crossing              pairs  difference_ns  margin_ns result
   clk_core>clk_div2       533          0.451      0.049   pass
   clk_div2>clk_core        35          0.404      0.096   pass
   clk_core>clk_div4       180          0.424      0.076   pass
   clk_div4>clk_core        13          0.407      0.093   pass

Before and after
================

The figures of release 2.0 (run fill-6) and of release 2.1 are listed below,
with the fill grounded unless noted.

.. table::

   ==============================  ==============  ==============
   Figure                          2.0 (fill-6)    2.1 (fill-9)
   ==============================  ==============  ==============
   shift and capture hold, fast    -0.015 ns       0.114 ns
   same, fill floating             0.005 ns        0.114 ns
   func hold, fast                 0.093 ns        0.093 ns
   func setup, slow                0.506 ns        0.508 ns
   smallest margin to a window     0.105 ns        0.105 ns
   latency difference              0.451 ns        0.451 ns
   Metal5 global density           35.46%          35.23%
   ==============================  ==============  ==============

What was not done
=================

The figures rest on Magic's extraction and the ratio method of run fill-2,
not on a sign-off extraction with fill, as in every fill run before. The
densities are those of flow/fill_keepout.py's report on the ECO's GDS,
which equal fill-8's, and the kit's rules on that GDS are judged by the
sign-off runs of release 2.1.
