==================================================
Run fill-3: fill clear of the clock tree, measured
==================================================

Run fill-2 found the delivered fill too close to the clock and port wires:
with its capacitance, functional setup at the slow corner was -0.319 ns and
every clock missed its insertion window. Its clock trial, which kept fill
2.0 um from clock wires on their layer and 0.5 um beside them on the next
layers, still left ``clk_core`` 0.138 ns above its window and missed two
density windows at the centre of the block. This run found where that trial
still added delay, changed flow/fill.py (commit 85e02a0) and measured three
settings of it with ``make fill-trial-NAME`` in the working build, whose
release DEF is that of run signoff-5 (sha256 9b522163).

Cause
=====

The clock path to the latest ``clk_core`` sink with the clock trial's SPEF
(OpenSTA, ``report_checks -format full_clock_expanded``) showed the delay
added on the trunk, where every net of the tree's upper levels gained 20 to
60% in capacitance::

   net driven by          no fill     clock trial
   clkbuf_0__1293_        0.081 pF    0.133 pF
   clkbuf_leaf_0__1293_   0.230 pF    0.310 pF
   clkbuf_2_0_0__1293_    0.218 pF    0.270 pF
   clkbuf_6_9_0__1293_    0.148 pF    0.189 pF

The trunk is long and runs on Metal4 (36.9 mm) and Metal5 (38.9 mm), while
the leaf nets run mostly on Metal2 and Metal3 (29.8 and 27.2 mm). Fill two
levels above and below a trunk wire, which that trial did not keep out, and
fill 0.5 um beside it on the next layers made up most of the change. The two
density windows missed because the far keep-out of 1.0 um applied
everywhere, and the centre of the block, crowded with wires and the trunk,
has little ground left at that distance.

Fix
===

flow/fill.py now fills in two ways, tile by tile (200 um):

- far: 1.0 um from every wire of Metal2 to Metal5,
- near: at the rules' 0.42 um, in a tile only while an 800 um density window
  that covers it, stepped by 400 um as the kit's deck places them, is under
  28%, or the layer's global density under 37%. The tile that gains the most
  switches first.

In both ways the clock nets, read from the routed DEF, keep fill away on
their own layer, the next layers and the layers two levels off: 4.0, 3.0
and 2.0 um from a trunk net (one that reaches no register or macro clock
pin, 237 nets) and 2.0, 1.0 and 0.5 um from a leaf net (781 nets).

Trials
======

The three settings below were filled and measured side by side in 70
minutes. The densities are fill.py's own, which equalled a separate count of
the trial's GDS with the deck's window placement; the timing is the floating
estimate of ``make fill-timing`` (run fill-2, section Method).

.. table::

   ==========================  ============  ============  ============
   Figure                      delivered     narrow        wide
   ==========================  ============  ============  ============
   trunk keep-outs (um)        4.0 3.0 2.0   3.0 2.0 1.0   6.0 4.0 3.0
   leaf keep-outs (um)         2.0 1.0 0.5   1.5 0.75 0    3.0 1.5 1.0
   near tiles, Metal2 to       33 32 17 86   23 19 10 30   35 33 33 86
   Metal5
   lowest window, Metal2       26.8%         28.0%         24.0%
   lowest window, Metal3       27.5%         28.1%         24.8%
   global density, Metal5      36.7%         37.0%         34.0%
   added capacitance           +17.95%       +18.47%       +15.89%
   func setup, slow            0.199 ns      0.218 ns      0.227 ns
   shift hold, fast            0.066 ns      0.083 ns      0.061 ns
   clk_core insertion          2.514-2.665   2.570-2.712   2.489-2.643
   clk_div2, clk_div4 max      2.855 2.864   2.904 2.906   2.836 2.846
   result                      delivered     clk_core      density
                                             over          under
   ==========================  ============  ============  ============

The delivered setting meets every window of insertion delay, and setup and
hold in every mode at both corners, with the fill floating and grounded
(build/fill-trial-delivered)::

   mode     check corner            unfilled  floating  grounded
   func     setup slow_1p08V_125C     0.4334    0.1994    0.1624
   func     hold  fast_1p32V_m40C     0.0898    0.1137    0.1196
   shift    setup slow_1p08V_125C    15.5226   14.7815   14.6887
   shift    hold  fast_1p32V_m40C     0.1085    0.0664    0.0626
   capture  setup slow_1p08V_125C    15.5226   14.7815   14.6887
   capture  hold  fast_1p32V_m40C     0.1085    0.0664    0.0626

   clock       sinks   min_ns   max_ns  mean_ns  skew_ns  slew_ns      target_ns result
   clk_core     4195    2.514    2.665    2.596    0.151    0.105        2.2-2.7   pass
   clk_mac       580    2.378    2.605    2.571    0.227    0.087        2.2-2.7   pass
   clk_div2      708    2.732    2.855    2.828    0.122    0.088        2.5-3.0   pass
   clk_div4      457    2.764    2.864    2.846    0.100    0.081        2.5-3.0   pass

The smallest hold slack moves to the scan-mode input ``s_axis_tvalid`` into
``u_ingress/word_valid`` (0.066 ns floating, 0.063 ns grounded), since the
fill delays ``scan_clk`` at the capturing register more than the port's
path. The largest added capacitance stays on long signal nets of the
playout (``net3887``, 304 fF to 480 fF, as in the clock trial of fill-2),
with fill 1.0 um beside them and on the layers above and below.

The trial's GDS equals the one that ``make`` builds from commit 85e02a0
(``strmcmp``, no difference), so these figures are those of the delivered
fill. The ``fill-timing`` row left signoff/pending. The make targets of
fill-2's trials (keep1, clock) gave way to these three, since the settings
they named are gone from flow/fill.py. The density rules of the
kit are checked on this GDS by the whole sign-off run signoff-6.

What was not done
=================

The estimate rests on Magic's extraction and the ratio method of run fill-2,
not on a sign-off extraction with fill. The latest ``clk_core`` sink lies
0.035 ns inside its window, under the project's aim of 0.1 ns of margin,
and the wide trial gained only 0.022 ns more at the cost of two density
rules. Metal5 reaches 36.7% only with every
tile near the wires, so a later change of the trunk keep-outs on Metal4 and
Metal5 has about 1.7 points of global density to give.
