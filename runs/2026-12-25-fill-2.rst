===================================================
Run fill-2: TopMetal2 density again, fill timing
===================================================

This run took up the two items that run fill-1 left: the open TopMetal2
density item was tried again with the installed sign-off command, and the
fill's effect on timing was measured with an extraction that sees the fill.
Every figure below comes from the layout of commit e349c61 in the working
build, whose release DEF and GDS equal those of run signoff-5 (release DEF
sha256 9b522163).

TopMetal2 density
=================

``signoff run signoff/difrx.toml --only drc`` (signoff 1.6d, 8 cores,
26 min 35 s) on the delivered GDS gave the same single item as fill-1::

   fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1029.36, 920.43) in difrx

Every other main, extra and density rule passed. The command still holds the
block to the global TopMetal2 density of the whole chip, although the locked
limits set ``top_supply_layer`` to TopMetal1, so the row in signoff/pending
stays, with its 'tool:' reason and a note of this run.

Method
======

The flow and sign-off extract the DEF, which carries no fill. ``make
fill-timing`` therefore extracts the GDS itself, with Magic and the kit's
extraction rules, once without and once with the fill:

- scripts/fill_labels.py writes a copy of each GDS with a label on the first
  wire of every routed net (55,154 nets), the router's vias copied into the
  top cell so that each net is one node, the SRAMs emptied and the filler
  cells left out. Both copies lose the same shapes.
- The kit's extraction rules have no capacitance for the fill datatype, so
  the metal fill is moved to the drawing datatype of its layer, where each
  of the 901,388 shapes is a floating node.
- scripts/fill_spef.py sums each net's capacitance in both extractions.
  Coupling to a fill shape is counted whole (grounded) and in series with
  the rest of that shape's capacitance, every other node held at ground
  (floating). The ratio of each net is applied to the ground capacitances of
  the sign-off corners' SPEF of the views.
- scripts/fill_timing.tcl times func, shift and capture at the slow and
  fast corners with each SPEF, and scripts/clock_report.tcl gives the
  insertion delays at the slow corner.

Without fill, Magic's net totals lie within 6 to 8% of the views' SPEF on the
nets compared (``_0001_``: 15.85 fF against 14.96 fF). The floating model
treats neighbouring fill shapes as ground, so it stands between the true
floating fill and the grounded bound, and nearer the bound where fill is
dense. Both are estimates, not a sign-off extraction. The whole measurement
took 55 min 46 s, most of it the filled extraction on one core.
``make fill-timing-cases`` stops three bad inputs (an unfilled GDS given as
filled, a net without its label, a filled extraction without fill) and
checks two nets of known result. Its first run showed that the layout
viewer ends with status 0 on ``sys.exit`` with a message, so the labelling
script now exits with status 1.

Delivered fill
==============

The fill as delivered adds the following to the labelled nets' total of
491.3 pF (build/fill-timing/fill_capacitance.rpt)::

   fill floating   630696.4 fF (+28.38%)   ratio at 50%, 90%, 99% of nets  1.177  1.485  2.102
   fill grounded   649259.2 fF (+32.16%)   ratio at 50%, 90%, 99% of nets  1.198  1.551  2.246

The largest additions are on long isolated wires: port nets, clock trunks
(``clknet_leaf_0__1293_``, 164.9 fF to 362.5 fF floating) and the divider
gate's output (66.9 fF to 230.9 fF). Fill lies 0.42 um from such a wire on
both sides, where it adds about 0.1 fF per um and side, and over and under
it on the layers next to it.

The worst slack of each mode and corner is listed below, in ns.

.. table::

   =======  =====  ===============  ========  ========  ========
   Mode     Check  Corner           No fill   Floating  Grounded
   =======  =====  ===============  ========  ========  ========
   func     setup  slow_1p08V_125C  0.433     -0.319    -0.419
   func     hold   fast_1p32V_m40C  0.090     0.090     0.076
   shift    setup  slow_1p08V_125C  15.523    13.819    13.580
   shift    hold   fast_1p32V_m40C  0.109     0.090     0.076
   capture  setup  slow_1p08V_125C  15.523    13.819    13.580
   capture  hold   fast_1p32V_m40C  0.109     0.090     0.076
   =======  =====  ===============  ========  ========  ========

The functional setup misses are the 8 ns bound on ``rst_core_n`` and
``rst_mac_n`` into the reset synchronizers of ``clk_mac`` (eight endpoints,
TNS -1.640 ns floating), where the clock's added latency and the port nets'
added load meet. The register-to-register paths keep 0.55 ns. Hold stays
met at every corner. The clock report with the floating SPEF is the larger
finding, since every window is missed::

   clock       sinks   min_ns   max_ns  mean_ns  skew_ns  slew_ns      target_ns result
   clk_core     4195    3.159    3.423    3.243    0.264    0.161        2.2-2.7   FAIL
   clk_mac       580    2.641    2.884    2.837    0.243    0.094        2.2-2.7   FAIL
   clk_div2      708    3.411    3.596    3.538    0.185    0.104        2.5-3.0   FAIL
   clk_div4      457    3.449    3.504    3.484    0.055    0.087        2.5-3.0   FAIL

Without fill the same report gives 2.423 to 2.585 ns for ``clk_core`` and
2.661 to 2.795 ns for the divided clocks (run signoff-5).

Trials
======

Two trials, chosen from the cause above, filled the unfilled GDS again with
wider keep-outs (``make fill-trial-keep1``, ``make fill-trial-clock``). They
were first run by hand with the same settings of flow/fill.py, before the
make targets were written.

.. table::

   ===========================  ==============  ==============  ==============
   Figure                       Delivered       keep1           clock
   ===========================  ==============  ==============  ==============
   keep-out from wires (um)     0.42            1.0             1.0, Metal1
                                                                0.42
   keep-out from clock wires    0.42            1.0             2.0 on the
   (um)                                                         layer, 0.5 on
                                                                the next
   fill shapes                  901,388         816,498         646,136
   added capacitance, floating  +28.4%          +17.2%          +16.0%
   func setup, slow, floating   -0.319 ns       -0.063 ns       0.177 ns
   func setup, slow, grounded   -0.419 ns       -0.111 ns       0.156 ns
   every hold, floating         met             met             met
   clk_core insertion,          3.159 to 3.423  2.948 to 3.135  2.691 to 2.838
   floating (ns)
   clk_div2 and clk_div4        3.411 to 3.596  3.173 to 3.330  2.917 to 3.045
   insertion, floating (ns)
   global density, Metal1 to    42.8 to 48.5    35.5 to 43.5    35.9 to 46.6
   Metal5 (%)
   ===========================  ==============  ==============  ==============

The clock trial met setup and hold in every mode at both corners and
``clk_mac``'s window, but ``clk_core`` still ends 0.138 ns and the divided
clocks 0.045 ns above their windows (0.149 and 0.058 ns grounded). Its GDS
passed lvs (11 of 11) and missed two density windows of 800 um at the
centre of the block, where the playout, the read multiplexer and the clock
trunk crowd Metal2 and Metal3 (``signoff run ... --only drc,lvs`` with
``-D layout`` pointed at the trial, 30 min)::

   fail rule/M2Fil.h: 2 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (800.00, 800.00) in difrx, (1200.00, 800.00) in difrx
   fail rule/M3Fil.h: 2 of '5.18. M3Fil.h: Min. Metal3 and Metal3:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (800.00, 800.00) in difrx, (1200.00, 800.00) in difrx

Neither trial is delivered. The delivered GDS keeps the fill of signoff-5,
and flow/fill.py gives it unchanged with no trial setting (the same shape
count on every layer).

Result and next step
====================

With the fill as delivered, the estimate misses functional setup by 0.32 ns
and every clock insertion window by up to 0.72 ns at the slow corner. The
item stands in signoff/pending under ``fill-timing``. Sign-off's own timing
reads the DEF and does not see it. The next fill must keep clear of the
clock nets as the clock trial does, fall back to the rules' spacing only in
windows below their density, and leave the clock trunk's neighbourhood
emptier still, or the clock tree's root delay lines must give up the 0.14 ns
that the remaining fill adds. Each trial is judged by ``make fill-trial-NAME``
and the density windows before a whole sign-off run.
