======================================================
Run m4-fill-1: the fill's effect on the first layout
======================================================

``make m4-fill-timing`` measured the fill of the derivative's first layout
(final DEF a92e59a1, run m4-signoff-1) as the block's run fill-9 did:
Magic extracts the GDS with and without fill, each net's change of
capacitance is added to the sign-off corners' parasitics, and the worst
paths and the clock insertion are timed again with the fill floating and
grounded. The fill's clock wires were the whole clock networks (run
m4-route-1). It took 81 min, most of it the two extractions in series.

The fill adds 18.5% (floating) and 20.9% (grounded) to the total net
capacitance. The slacks are listed below (build/m4/fill-timing).

.. table::

   ========  =====  ======  ==========  ==========  ==========
   Mode      Check  Corner  Unfilled    Floating    Grounded
   ========  =====  ======  ==========  ==========  ==========
   func      setup  slow    0.546       0.347       0.278
   func      hold   fast    0.080       0.062       0.063
   shift     hold   fast    0.098       0.099       0.099
   capture   hold   fast    0.098       0.099       0.099
   ========  =====  ======  ==========  ==========  ==========

Hold with the fill stays positive in every mode, and in shift and capture
it no longer falls with the fill, as it did by 0.14 ns on the block before
release 2.1: the scan clock's branches are clock wires for this fill.

The clock report with the fill grounded met every window, but three
clocks came closer to the late edge than the aim of 0.1 ns: ``clk_core``
0.092 ns (2.608 ns latest, 0.098 ns added by the fill), ``clk_div2`` 0.056
ns (2.944 ns) and ``clk_div4`` 0.052 ns (2.948 ns, 0.099 ns added). The
latency difference fell with the fill, from 0.486 to 0.445 ns, because
the fill delays ``clk_core`` by more than the divided clocks, so the fill
does not add to the difference on this layout as it did on the block.

The second layout (run m4-cts-2), with the divided clocks 0.06 ns
earlier, was already being built from the difference before the fill.
Its divided sinks end 0.078 and 0.084 ns earlier, which also brings them
back inside the aim with the fill, and its ``clk_core`` sinks end 0.018 ns
earlier. Its own fill measurement is run m4-fill-2.
