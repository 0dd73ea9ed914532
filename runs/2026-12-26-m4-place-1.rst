============================================
Run m4-place-1: first placement of difrx_m4
============================================

The derivative was placed with the block's placement settings on its own
floorplan (``make m4-place``, commit d832e08): one reorder-buffer macro at
each core corner with its pin edge to the middle band, the coefficient
macro in the south gap, pins in bit order on the block's edges and 56
spare-cell clusters on the 180 um grid (the block has 75 on its larger
core). Global placement reported 31.3% of the free area in movable cells,
timing-driven repair added 5.4% of area, and detailed placement ended at
56.2% of the core with macros. Every slack was positive with ideal clocks.

.. table::

   ============  ===========  ==========
   Group         Placed (ns)  Stitched
                              (ns)
   ============  ===========  ==========
   clk_core      1.326        1.330
   clk_mac       2.973        1.847
   clk_div2      4.977        4.846
   clk_div4      4.192        3.711
   ============  ===========  ==========

The picture (build/m4/flow/results/placed.png) shows the capture and write
registers in strips along the four pin edges, the ingress in the west of
the middle band, the concealment and resampler to its east and the register
port in the south gap. The scan stitcher built eight chains of 458 to 786
flops on the trees of the block's chain table, with 56 spare flops left
off them. The floorplan check (``make m4-check-floorplan``) passed all 25
items.
