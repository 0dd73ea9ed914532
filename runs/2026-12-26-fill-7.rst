=====================================================
Run fill-7: the cause of the scan hold miss with fill
=====================================================

Run fill-6 found hold in scan shift and capture at the fast corner at
0.005 ns with the fill floating and -0.015 ns with it grounded, at 52
endpoints of the ingress on the ``clk_mac`` tree. This run measured the
cause on the same layout, release 2.0 (final DEF sha256 119b6c59, the
layout of runs signoff-13 and fill-6), before any change. It reads the
extractions and SPEFs of fill-6 and times the 52 endpoints again with
``make fill-paths FILL_TIMING=build/fill-6`` (scripts/fill_paths.tcl, 10
sessions of the open timer, about 6 minutes at -j6). The nets of the
capturing clock branch were then read with scripts/fill_cause.py, which
takes each net's use and wires from the DEF, its capacitance from the three
SPEFs, and its coupling to fill shapes from Magic's extraction of the
filled GDS, split by the fill's layer into shapes beside a wire of the same
layer and shapes above or below.

Endpoints
=========

The 52 endpoints under 0.12 ns with the fill grounded fall into three
groups. The table below gives, for each group at the fast corner, the
launch arrival (the input budget's reference for a port, the launching
clock pin for a register), the data delay and the capture clock's arrival,
in ns, without fill, floating and grounded.

.. table::

   ===============  =======  ========  =============  ============  =============  ===============
   Group            Mode     Fill      Launch         Data          Capture        Hold slack
   ===============  =======  ========  =============  ============  =============  ===============
   ``s_axis``       shift,   none      1.198          0.123-0.262   1.227-1.268    0.127 to 0.254
   inputs (32)      capture  floating  1.302          0.151-0.277   1.470-1.509    0.005 to 0.129
                             grounded  1.313          0.157-0.282   1.503-1.542    -0.015 to 0.112
   ``s_axis``       func     none      0.949          0.123-0.262   1.020-1.060    0.086 to 0.213
   inputs (32)               floating  0.973          0.151-0.277   1.040-1.079    0.106 to 0.230
                             grounded  0.974          0.157-0.282   1.041-1.080    0.108 to 0.235
   return and ack   shift,   none      1.341-1.368    0.000-0.002   1.237-1.249    0.161 to 0.188
   synchronizers    capture  floating  1.448-1.488    0.000-0.002   1.479-1.498    0.034 to 0.065
   (17)                      grounded  1.460-1.500    0.000-0.002   1.512-1.531    0.013 to 0.045
   resampler        shift,   none      1.315-1.326    0.162-0.172   1.473-1.475    0.124 to 0.127
   ``history``      capture  grounded  1.434-1.451    0.157-0.177   1.618-1.619    0.114 to 0.120
   (3)
   ===============  =======  ========  =============  ============  =============  ===============

The synchronizers' first stages have no hold check in func, where their
crossing is bounded by a maximum delay alone.

In shift and capture every flop is clocked by ``scan_clk``, and the input
budget counts from the mean ``scan_clk`` arrival over all registers, which
the ``clk_core`` tree's 4,200 sinks set. The fill moves that mean by 0.115
ns (grounded), and the capture clock of the ingress flops by 0.273 ns, so
hold falls by 0.142 ns at the worst endpoint, ``s_axis_tdata[13]`` into
``u_ingress/word_data[13]``. The return-toggle synchronizers lose the same
way, since their launching flops sit on the ``clk_core`` tree. In func the
input budget counts from the mean ``clk_mac`` arrival, which the fill moves
with the capture clock (+0.025 and +0.020 ns), while the fill adds 0.02 to
0.03 ns to the data nets, so functional hold rises from 0.086 to 0.108 ns.

Capture branch
==============

The capture clock of the worst endpoint in shift, stage by stage (ns)::

   stage                                      unfilled  floating  grounded
   input2095/X (scan_clk port buffer)          0.1091    0.1828    0.1918
   scan_clock_west11460/X (west branch)        0.2024    0.3213    0.3363
   u_clkrst/u_mac_mux/u_cell/X                 0.3254    0.5477    0.5797
   clk_mac_delay11468/X (end of delay line)    0.7557    0.9800    1.0122
   clkbuf_leaf_28__1294_/X                     1.2579    1.4985    1.5313
   u_ingress/word_data[13]/CLK                 1.2614    1.5020    1.5348

Of the 0.273 ns, 0.083 ns lie ahead of the fork into the ``clk_core`` and
``clk_mac`` branches and are shared with the launch side. 0.120 ns lie on
the single net from the west branch's buffer to the MAC clock multiplexer,
and a further 0.05 ns in that buffer's and the multiplexer's slower slews.
The ``clk_mac`` tree behind the multiplexer adds 0.019 ns. The nets of the
branch are listed below (scripts/fill_cause.py, build/fill-7/paths/
cause_shift.rpt): capacitance in the SPEF in pF, and coupling to fill shapes
in fF, beside the net on its own layer and above or below it.

.. table::

   ==========================  ======  ===============  ========  ========  ========  ======  =====
   Net                         DEF     Wires (um)       Unfilled  Floating  Grounded  Beside  Over
   ==========================  ======  ===============  ========  ========  ========  ======  =====
   ``scan_clk`` (port)         signal  M3 9, M4 149     0.0124    0.0424    0.0454    0.00    0.00
   ``net2095`` (shared)        signal  M2 128, M3 69,   0.0309    0.0710    0.0760    20.97   27.88
                                       M5 138
   ``scan_clock_west11461``    signal  M4 525, M5 813   0.1088    0.3338    0.3743    146.11  116.74
   ``clk_mac_delayed*`` (4)    clock   M2 and M3, 48    0.0044    0.0047    0.0047    0.27    0.51
   ``clknet_0__1294_``         clock   M4 129, M5 449   0.0495    0.0577    0.0582    6.45    16.43
   ``clknet_leaf_1__1294_``    clock   M4 673, M5 769   0.1658    0.1777    0.1781    6.16    12.56
   other tree nets (4)         clock   M4 and M5        0.2111    0.2207    0.2211    4.60    16.59
   ==========================  ======  ===============  ========  ========  ========  ======  =====

``scan_clock_west11461`` gains 0.266 pF grounded, 3.4 times its own
capacitance. Of its coupling to fill, 114 fF lie beside its Metal5 run and
32 fF beside its Metal4 run, on the same layer, and 117 fF above and below
(Metal3 30, Metal4 39, Metal5 22, TopMetal1 18 fF). The clock-tree stage
inserted this net with the west branch's buffer (flow/cts.tcl, section Scan
clock branches), and the DEF marks it ``USE SIGNAL``, like the scan clock's
port net and the shared ``net2095``. flow/fill.py keeps fill clear only of
nets marked ``USE CLOCK`` (4.0, 3.0 and 2.0 um from a trunk net), so it
filled beside this 1.3 mm run at the rules' 0.42 um, in the 85 of 110 Metal5
tiles that the density needs near the wires. The ``clk_mac`` tree's nets,
marked ``USE CLOCK``, gain 3 to 17% only. The scan clock's branch to the
``clk_core`` multiplexer (``scan_clock_core*``, three nets of 3 to 7 um,
marked ``USE SIGNAL``) gains 0.02 to 0.14 fF a net, since it is short.

With the capacitance of ``scan_clock_west11461`` alone put back to its
unfilled value in the grounded and floating SPEFs of fill-6, shift hold at
the fast corner is 0.114 ns in both, and the worst endpoint moves to the
resampler's ``history[0][5]`` (build/fill-7/whatif)::

   hold  fast_1p32V_m40C     0.1139    0.0000  u_resampler/history[0][5]$_DFF_P_/D

Run fill-3
==========

The wider keep-outs of run fill-3 (6.0, 4.0 and 3.0 um from trunk nets)
applied to ``USE CLOCK`` nets alone. They took fill off the ``clk_core``
tree, which moved the mean ``scan_clk`` arrival that the input budget counts
from earlier, and left the west branch's net as filled as before. They also
cost density, which the fill made up with near tiles: Metal4 went from 17
to 33 of 110 tiles filled at 0.42 um from the wires, and the west branch's
net runs 525 um on Metal4. Both lowered shift hold (0.066 to 0.061 ns in
that run). This explanation rests on fill-3's recorded tile counts and on
this run's stage delays. fill-3's trial layouts were not kept, so its nets
were not measured again.

The estimate
============

The fill-timing estimate counts this net's fill as the GDS holds it. Magic
extracts every fill shape of the filled GDS as a node of its own, and
``scan_clock_west11461`` carries a label, so each of its 4,800 couplings to
fill shapes enters its total, in full with the fill grounded and in series
with the rest of the shape's capacitance with the fill floating. The
estimate then scales the net's ground capacitances in the sign-off SPEF by
the ratio of the two extractions (3.07 floating, 3.44 grounded), spread along
the net as its own ground capacitance is. The fill lies along the whole run,
so that spread matches where the fill is. None of the branch's nets is among
the 61 SPEF nets without a label.

Conclusion
==========

The miss comes from one net that the fill treats as a signal net. Keeping
fill off ``scan_clock_west11461`` as off a clock trunk removes it without
a new layout, and costs Metal5 about 8,600 um2 (0.23 points), inside the
0.46 points that Metal5 has above its minimum. The fix is therefore tried as
a metal-only ECO first, in run fill-8.
