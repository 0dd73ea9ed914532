==========================================================
Run m4-cts-2: divided clocks aimed 0.30 ns after clk_core
==========================================================

Run m4-signoff-1 met every insertion window but left the latency
difference between ``clk_div2`` and ``clk_core`` at 0.486 ns, 0.014 ns under
the limit before the fill, which adds about 0.035 ns to it on the block
(run fill-9). The divided trees' delay lines aim at ``clk_core``'s mean
latency plus ``CLOCK_DIVIDED_OFFSET``, 0.36 ns in the block's settings. On
the derivative's shorter trees the divided clocks ended 0.391 ns after
``clk_core``'s mean (2.805 against 2.414 ns), and the widest pair, from
``u_resampler/phase[26]`` to ``u_playout/pair_phase[26]``, joined a late
``clk_div2`` sink to an early ``clk_core`` one.

The derivative's settings now aim the divided clocks 0.30 ns after
``clk_core`` (m4/config.mk). The run rebuilt the derivative from
synthesis in a folder of its own with that offset and measured the clock
report on the extracted final layout (``make m4-clock-report``). The
delay lines behind the divider gates came out at 2.840 ns for both divided
clocks at the clock-tree stage, against 2.930 and 2.897 ns before.

.. table::

   ==========================  ====================  ====================
   Figure (slow corner, ns)    Offset 0.36           Offset 0.30
                               (m4-signoff-1)        (m4-cts-2)
   ==========================  ====================  ====================
   clk_core sinks              2.336 to 2.510        2.325 to 2.492
   clk_mac sinks               2.359 to 2.528        2.343 to 2.504
   clk_div2 sinks              2.706 to 2.872        2.628 to 2.794
   clk_div4 sinks              2.746 to 2.849        2.662 to 2.765
   clk_core>clk_div2           0.447                 0.344
   clk_div2>clk_core           0.486                 0.381
   clk_core>clk_div4           0.428                 0.348
   clk_div4>clk_core           0.452                 0.380
   setup, func, slow           0.660                 0.675
   hold, func, fast            0.080                 0.063
   ==========================  ====================  ====================

Every divided sink stays 0.128 ns or more inside its window, and the
widest pair keeps 0.119 ns of the latency limit before the fill. Hold at
the fast corner fell by 0.017 ns on ``clk_mac``, whose tree did not
change, which is the placement and repair noise of a new run. The final
DEF of this layout is e38c57d2, which the clean-clone run signoff-15
rebuilds.

The fill measurement of the first layout, which ended after this run had
started (run m4-fill-1), showed that the fill lowers the derivative's
latency difference (0.486 to 0.445 ns) rather than raising it as on the
block, so the difference alone would have met the limit with the fill.
The same run found the divided sinks 0.052 and 0.056 ns from their
windows' late edge with the fill, below the aim of 0.1 ns, and this
layout brings them to 0.135 and 0.124 ns (run m4-fill-2). The change is
kept for that reason.
