=====================================================
Run fill-4: the fill's effect on the first 2.0 base
=====================================================

``make fill-timing`` measured the fill of the first 2.0 base layout (final
DEF b669edef, commit 963ca88, the layout of run signoff-9) in the working
build, in 96 min 8 s, most of it the two extractions with Magic on one core
each, one after the other. The method is that of run fill-2: the GDS is
extracted with and without fill, and each net's change of capacitance is
added to the sign-off corners' parasitics, with the fill floating and with
it grounded.

Results
=======

The fill adds 17.9% to the wire capacitance with the fill floating and
20.1% with it grounded (build/fill-timing/fill_capacitance.rpt)::

   total, unfilled            483507.8 fF
   fill floating  total       569971.9 fF (+17.88%)
   fill grounded  total       580668.5 fF (+20.09%)

Setup and hold stay met in every mode at both corners
(build/fill-timing/fill_timing.rpt)::

   mode     check corner            unfilled  floating  grounded
   func     setup slow_1p08V_125C     0.4130    0.1851    0.1586
   func     hold  fast_1p32V_m40C     0.0692    0.0921    0.0972
   shift    setup slow_1p08V_125C    14.8699   13.9469   13.8448
   shift    hold  fast_1p32V_m40C     0.0790    0.0110    0.0014
   capture  hold  fast_1p32V_m40C     0.0790    0.0110    0.0014

The insertion delay with the fill floating, at the slow corner, is listed
below with the delay that the fill adds to each clock's latest sink and the
margin of the latest sink to its window.

.. table::

   ==========  ===============  ===============  ==========  ===========
   Clock       Without fill     With fill        Fill adds   Late margin
               (ns)             (ns)             (ns)        (ns)
   ==========  ===============  ===============  ==========  ===========
   clk_core    2.326 to 2.443   2.392 to 2.506   0.063       0.194
   clk_mac     2.377 to 2.551   2.451 to 2.620   0.069       0.080
   clk_div2    2.663 to 2.806   2.733 to 2.870   0.064       0.130
   clk_div4    2.634 to 2.757   2.698 to 2.815   0.058       0.185
   ==========  ===============  ===============  ==========  ===========

``clk_mac`` missed the aim of 0.1 ns: 93 of its 580 sinks, the reorder
buffer's write registers, lay within 0.1 ns of the late edge, the latest
at 2.620 ns (``u_rob/write_data[3][30]``). With the fill grounded it was
2.623 ns.

Cause and fix
=============

The flow kept each clock's latest sink further inside its window by the
delay that the fill had added in run fill-3, and for ``clk_mac`` that was
0.03 ns. The fill of this layout adds 0.069 ns there, about as much as on
the other clocks, so the allowance was too small. It is now 0.07 ns
(``CLOCK_FILL_DELAY``), and the line of ``clk_mac`` aims 0.06 ns earlier
(``CLOCK_MAC_LATENCY`` 2.55 ns), since with the old aim the ECO could not
bring the latest sink under its new limit of 2.51 ns: its one line change
moved it 0.013 ns and no other brought it closer. The ECO may now change up
to three line cells of a clock in turn. The other allowances stay at their
fill-3 values, which are larger than this run measured.

Commit 3716b2a built the layout again, with every sink inside the ECO's
aims. Run fill-5 measures its fill.

The smallest hold slack with the fill is 0.0014 ns in shift and capture at
the fast corner with the fill grounded, into the first stage of the
slot-return synchronizer (``u_ingress/u_return_sync/meta[6]``), where both
flops are clocked by ``scan_clk`` from different trees. It is met, with
almost no margin, and is watched in fill-5.
