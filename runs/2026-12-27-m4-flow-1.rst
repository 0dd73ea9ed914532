===========================================================================
Run m4-flow-1: the derivative laid out again with the slot link reset (5.0)
===========================================================================

The derivative was rebuilt from synthesis with the same RTL change as the
block (run flow-3): ``rst_mac_n`` sampled by the ``clk_core`` link
synchronizer, the event toggles taken one cycle late, the link registers'
clear arcs timed in the flow's repairs, and ``ID`` 0xD1F0_0500. Its
settings, outline, floorplan, pins and fill stage are those of release
3.0. The final DEF is e0e6673f.

.. table::

   ===================================  ==================  ==================
   Figure                               3.0 (signoff-15)    5.0 (m4-flow-1)
   ===================================  ==================  ==================
   synthesized cells                    34,841              34,776
   setup, func, slow (flow)             0.676 ns            0.813 ns
   hold, func, fast (flow)              0.063 ns            0.073 ns
   setup through link clear arcs, slow  not timed           0.814 ns (*)
   hold through link clear arcs, fast   not timed           0.073 ns (*)
   order margin, slow and fast          not measured        1.748, 0.694 ns
   clk_core insertion                   2.325-2.492 ns      2.351-2.491 ns
   clk_mac insertion                    2.343-2.504 ns      2.350-2.533 ns
   clk_div2 insertion                   2.628-2.794 ns      2.679-2.780 ns
   clk_div4 insertion                   2.662-2.765 ns      2.667-2.778 ns
   latency difference                   0.381 ns            0.400 ns
   ===================================  ==================  ==================

(*) the worst endpoint that the link reset keeps; no path from the link
synchronizer is among the ten worst.

The first build of this layout stopped in the clock report, whose search
for register pairs between ``clk_core`` and the divided clocks now found a
path from the input port ``rst_core_n``, which drives the link
synchronizer's reset pin directly, and asked for the one instance of a
port. The report now skips paths from input ports, which join no register
pair.
