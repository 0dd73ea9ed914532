===================================================
Run fill-5: the fill's effect on the 2.0 base
===================================================

``make -j4 fill-timing`` measured the fill of the 2.0 base layout of commit
3716b2a (final DEF sha256 097ac877, the layout of run signoff-11) in the
working build, in 52 min 52 s with the two extractions side by side. The
method is that of runs fill-2 and fill-4.

The fill adds 17.7% to the wire capacitance with the fill floating and
19.9% with it grounded (build/fill-timing/fill_capacitance.rpt)::

   total, unfilled            489317.8 fF
   fill floating  total       575827.3 fF (+17.68%)
   fill grounded  total       586589.9 fF (+19.88%)

Every sink of every clock lies at least 0.176 ns inside its insertion
window at the slow corner with the fill, against the aim of 0.1 ns, and no
sink is within 0.1 ns of an edge. The clocks with the fill floating and
grounded (build/fill-timing/clock_floating_slow.rpt and
clock_grounded_slow.rpt) are listed below with the smallest margin of each
to its window.

.. table::

   ==========  ===============  ===============  ===============  ==========
   Clock       Without fill     Fill floating    Fill grounded    Smallest
               (ns)             (ns)             (ns)             margin (ns)
   ==========  ===============  ===============  ===============  ==========
   clk_core    2.327 to 2.446   2.396 to 2.508   2.399 to 2.510   0.190
   clk_mac     2.336 to 2.453   2.387 to 2.513   2.390 to 2.517   0.183
   clk_div2    2.656 to 2.760   2.721 to 2.821   2.724 to 2.824   0.176
   clk_div4    2.632 to 2.759   2.693 to 2.810   2.696 to 2.813   0.187
   ==========  ===============  ===============  ===============  ==========

Against run fill-4, the latest ``clk_mac`` sink with the fill moved from
2.620 to 2.513 ns, and its margin from 0.080 to 0.187 ns.

Setup and hold stay met in every mode at both corners
(build/fill-timing/fill_timing.rpt)::

   mode     check corner            unfilled  floating  grounded
   func     setup slow_1p08V_125C     0.3814    0.1169    0.0580
   func     hold  fast_1p32V_m40C     0.0744    0.0890    0.0902
   shift    setup slow_1p08V_125C    14.6351   13.7490   13.6501
   shift    hold  fast_1p32V_m40C     0.1129    0.0382    0.0290
   capture  hold  fast_1p32V_m40C     0.1129    0.0382    0.0290

What was not done
=================

The figures rest on Magic's extraction and the ratio method of run fill-2,
not on a sign-off extraction with fill. Functional setup at the slow corner
falls from 0.381 to 0.058 ns with the fill grounded, more than in fill-4
(0.159 ns), at a predictor multiplier product (``u_conceal/product[2][30]``),
and is the smallest margin with the fill.
