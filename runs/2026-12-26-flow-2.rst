=================================================================
Run flow-2: release 2.0 laid out with its register clock gates
=================================================================

Release 2.0 was laid out in the one flow of the 2.0 base, from the RTL of
commit 11b167e (98 register clock gates, run synth-2), at the outline and
pins of release 1.2's footprint record. The flow changes of commit de7cd3b
let the stitcher trace a flop's tree through a gate and buffer every gate
that drives flops directly, and ``make gate-trial`` judges the gates on
the built trees before routing. The layout was built six times in the
working build on 8 threads, each from synthesis to the final database in
about 13 minutes, because every stage's stamp holds the clock settings.

Gate trial
==========

The trial on the first build's trees, at placement estimates, gave the
figures below (build/flow/reports/gate_trial_func.rpt and
gate_trial_capture.rpt)::

   clk_core     2.613   2.730   2.686   0.116     0.413    -0.030
   clk_mac      2.289   2.541   2.513   0.253     0.089     0.159
   worst enable setup slack, slow corner: 0.557 ns          (func)
   worst enable setup slack, slow corner: 15.784 ns         (capture)
   gated         0.150  u_ingress/handover_tsi[31]$_DFF_P_/D (hold, fast, func)
   gated         0.106  u_ingress/stream_id_copy[0]$_DFF_PP0_/D (hold, fast, capture)

The tree builder put one buffer or more behind every gate on its own, so
the flow's buffer step added none. The latest ``clk_core`` sinks were
gated ones, 0.04 ns after the mean, and the enables met setup with more
margin than the design's worst path (0.557 ns, the playout's
``decided_linear`` gate). Hold into gated flops was met at both corners,
and the capture mode's negative hold at placement, as in the base, lay
between free trees and was repaired by the ECO's capture pass. The flow
therefore went on to route.

Clock aims
==========

The gated branches widen ``clk_core``'s spread from 0.12 ns in the base to
0.16 ns, and the sample FIFO's gated entries arrive 0.1 ns before the
clock's mean while the resampler's gated history is among clk_div2's
latest sinks, so the base's aims no longer fitted. The builds below
changed only the delay-line aims and, from build 4, trimmed each line cell
to its aim (commit of this record). Figures are from the clock report of
the final database at the slow corner.

.. table::

   =====  =========  ======  ==============  ==============  ==========  ==================================
   Build  clk_core   Offset  clk_core (ns)   clk_div2 (ns)   Difference  Cause of the next change
          aim (ns)   (ns)                                    (ns)
   =====  =========  ======  ==============  ==============  ==========  ==================================
   1      2.67       0.39    2.301 to 2.482  2.718 to 2.844  0.465       difference 0.035 ns from the limit,
                                                                         clk_div2 0.156 ns inside with no
                                                                         room for the fill
   2      2.67       0.33    2.428 to 2.587  2.734 to 2.873  0.386       the ECO could not move clk_core
                                                                         earlier, latest sink 2.587 ns
   3      2.57       0.37    2.342 to 2.510  2.740 to 2.878  0.457       clk_div2 line 0.041 ns past its aim
                                                                         (cells of 0.08 ns and more)
   4      2.58       0.35    2.362 to 2.519  2.711 to 2.842  0.415       lines trimmed, clk_div2 still
                                                                         0.158 ns inside
   5      2.56       0.33    2.354 to 2.517  2.663 to 2.799  0.389       clk_core 0.183 ns inside, under
                                                                         the fill allowance of 0.09 ns
   6      2.53       0.36    2.294 to 2.456  2.638 to 2.772  0.414       three leaves of eight early sinks
                                                                         left unpadded, 0.094 ns inside
   7      2.53       0.36    2.333 to 2.501  2.638 to 2.772  0.414       none, every sink inside the aims
   =====  =========  ======  ==============  ==============  ==========  ==================================

Build 1 met every target, and the sign-off command's power check on it
(``signoff run --only power``) read 22.178 mW against 43.79 mW for the
base. Its ECO had moved ``clk_core`` 0.11 ns earlier through the shared
delay line, so the divided clocks kept their offset and the difference
grew. Build 2 lowered the offset, after which the ECO found no line change
that kept clk_div2's early sinks inside and left ``clk_core`` late. Builds
3 to 5 lowered ``clk_core``'s aim. The delay cells step by 0.08 ns and
more, and the lines missed their aims by up to 0.041 ns, so from build 4
each line cell takes, in turn, the master of ``CLOCK_TRIM_CELLS`` that
brings its clock closest to the aim.

In build 6 the ECO could not pad three full leaves of early ``clk_core``
sinks, among them reorder-buffer capture flops, because an
``sg13g2_buf_1`` ahead of eight sinks adds over 0.2 ns and would have
made them the clock's latest::

   clk_core: sg13g2_buf_1 ahead of 8 sinks on clknet_leaf_61__1293_ not kept, they would arrive at 2.633 ns

The ECO now tries ``sg13g2_buf_2``, ``_4`` and ``_8`` in turn before it
gives a pad up (``CLOCK_PAD_STRONGER``), and in build 7 it placed 35 pads
of the stronger cells and left no sink outside its aims::

   clk_core: sg13g2_buf_4 ahead of 8 sinks on clknet_leaf_61__1293_, earliest 2.283 ns, aim 2.320 ns
   clock sinks outside the aims              0

Build 7
=======

Build 7 was the layout of run signoff-12. Its figures from the flow's final
stage and clock report at the slow corner, with extracted wires, are
listed below beside the 2.0 base (runs flow-1 and signoff-11).

.. table::

   ===================================  ==============  ==============
   Figure                               2.0 base        Build 7
   ===================================  ==============  ==============
   setup slack, func, slow              0.381 ns        0.669 ns
   hold slack, func, fast               0.073 ns        0.052 ns
   clk_core insertion                   2.327 to 2.446  2.333 to 2.501
   clk_mac insertion                    2.336 to 2.453  2.337 to 2.477
   clk_div2 insertion                   2.656 to 2.760  2.638 to 2.772
   clk_div4 insertion                   2.632 to 2.759  2.641 to 2.727
   clk_core to divided clock latency    0.392 ns        0.414 ns
   difference
   ===================================  ==============  ==============

The widest pair runs from the resampler's gated ``phase`` (2.747 ns) to
the playout's gated ``pair_phase`` (2.333 ns), and the next from a gated
sample FIFO entry (2.358 ns) to the gated resampler history (2.757 ns).
The whole sign-off of this layout is run signoff-12.

Builds 8 to 11, 95 gates
========================

Run signoff-12 stopped on the reorder buffer's pair registers (run record
signoff-12), and commit 3190b51 put them behind one gate. The new netlist
built new trees, and the ECO then left ``clk_core`` late in build 8
(2.432 to 2.602 ns), since a move of its line would have taken the divided
clocks, which hang below it, under their early aims::

   clk_core: latest sink 2.593 ns, no line cell change brings it inside the aim

The ECO now judges a line change by the clock's own sinks, late or early,
and then resizes the divided clocks' own lines to put their mean back at
the offset after ``clk_core``'s mean that the tree aimed at (commit of
this record). Build 9 moved ``clk_core`` as wanted but still judged the
divided lines by their windows, which left ``clk_div2`` at 2.726 to
2.852 ns and the latency difference at 0.471 ns. Build 10 tried to feed
the divider gates ahead of the ``clk_core`` line and changed nothing,
because the gates hang inside the tree, and was taken back. Build 11, with
the divided lines aimed at the offset, is the layout of release 2.0.

.. table::

   ===================================  ==============  ==============
   Figure                               Build 8         Build 11
   ===================================  ==============  ==============
   setup slack, func, slow              0.566 ns        0.658 ns
   hold slack, func, fast               0.078 ns        0.078 ns
   clk_core insertion                   2.432 to 2.602  2.335 to 2.504
   clk_mac insertion                    2.356 to 2.498  2.335 to 2.506
   clk_div2 insertion                   2.674 to 2.800  2.660 to 2.786
   clk_div4 insertion                   2.721 to 2.822  2.707 to 2.808
   latency difference                   0.333 ns        0.416 ns
   sinks outside the ECO's aims         2,263           10
   ===================================  ==============  ==============

The gate trial of build 11's trees (``make gate-trial``, placement
estimates) gave a worst enable setup slack of 1.323 ns in func (the
playout's ``decided_linear`` gate) and 14.097 ns in capture, and hold into
gated flops of 0.150 ns in func and 0.024 ns in capture at the fast
corner, before the ECO's capture pass, which the sign-off's capture hold
of signoff-13 shows repaired.

In build 11 every sink lies at least 0.135 ns inside its window before
fill, and the widest pair between the clocks runs from ``clk_core`` to
``clk_div4`` (0.416 ns). Its whole sign-off is run signoff-13.
