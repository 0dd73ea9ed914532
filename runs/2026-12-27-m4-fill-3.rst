=================================================================
Run m4-fill-3: the fill's effect on release 5.0 of the derivative
=================================================================

``make m4-fill-timing`` measured the fill of the derivative's layout of
release 5.0 (final DEF e0e6673f, rebuilt in run signoff-17), beside run
fill-10 and at low priority. The fill adds 18.1% (floating) and 20.4%
(grounded) to the total net capacitance.

.. table::

   ========  =====  ======  ==========  ==========  ==========
   Mode      Check  Corner  Unfilled    Floating    Grounded
   ========  =====  ======  ==========  ==========  ==========
   func      setup  slow    0.547       0.425       0.366
   func      hold   fast    0.073       0.085       0.085
   shift     hold   fast    0.047       0.057       0.057
   capture   hold   fast    0.047       0.057       0.057
   ========  =====  ======  ==========  ==========  ==========

Hold rises slightly with the fill in every mode. Every clock sink stays
at least 0.101 ns inside its window with the fill grounded (``clk_mac``'s
latest sink) and 0.103 ns floating, and the latency difference between
``clk_core`` and the divided clocks is 0.408 ns with the fill, against
0.400 ns without it. The figures are estimates, as for the block.
