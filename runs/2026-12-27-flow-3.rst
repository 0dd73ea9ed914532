======================================================================
Run flow-3: the block laid out again with the slot link reset (4.0)
======================================================================

The block was rebuilt from synthesis with ``rst_mac_n`` sampled by the
``clk_core`` link synchronizer (specification, section 4.3), ``ID``
0xD1F0_0400, and the fill's clock-net stage of the derivative. The first
layout (final DEF cabd94e8) met every clock window and the functional
timing of the flow (setup 0.523 ns, hold 0.088 ns at the fast corner).

The new layout check (``make link-reset-timing``) then timed the paths
from the link synchronizer through the link registers' clear arcs, which
the timer leaves out by default, into the registers that ``rst_mac_n``
keeps. They missed at the slow corner::

    u_rob/pair_data[0][2]$_DFF_P_/D                    -0.321
    u_playout/u_decided_linear_gate/u_cell/GATE        -0.242
    u_playout/u_push_linear_gate/u_cell/GATE           -0.213
    u_conceal/sample_q[2]$_DFFE_PP_/D                  -0.181
    u_playout/u_sample_fifo/g_entry[15].u_gate/u_cell/GATE  -0.025

The link reset's tree fans out to 2,056 reset pins, about 2 ns from the
synchronizer, and the cleared playout state then passes up to 4 ns of
logic. The flow now times those clear arcs, and no others, in its repairs
after the tree, at global route and in the functional ECO
(flow/link_clear_arcs.tcl), with the link registers' own endpoints left
out since they are held in reset. The playout also takes the ingress's
event toggles one cycle late (design review, L2). The rebuilt layout
(final DEF fd84f382) meets every path.

.. table::

   ===================================  ==============  ==============
   Figure                               cabd94e8        fd84f382
   ===================================  ==============  ==============
   setup through link clear arcs, slow  -0.321 ns       0.765 ns (*)
   hold through link clear arcs, fast   not run         0.071 ns (*)
   order margin, slow and fast          not run         2.056, 0.811 ns
   setup, func, slow (flow)             0.523 ns        0.765 ns
   hold, func, fast (flow)              0.088 ns        0.071 ns
   clk_core insertion                   2.363-2.521 ns  2.345-2.511 ns
   clk_div2 insertion                   2.736-2.841 ns  2.726-2.846 ns
   latency difference                   0.392 ns        0.457 ns
   synthesized cells                    35,017          35,017
   ===================================  ==============  ==============

(*) the worst endpoint that the link reset keeps; no path from the link
synchronizer is among the ten worst. The order margin is the time by which
the earliest toggle change reaches its synchronizer after ``rst_mac_n``
reaches the link synchronizer, each less its flop's clock arrival; the
design needs more than 0.5 ns less one ``clk_core`` period.

The latency difference rose to 0.457 ns, 0.043 ns inside the limit, on
the pair from ``u_playout/u_sample_fifo/entry[1][2]`` (2.386 ns) to
``u_resampler/history[0][2]`` (2.843 ns). A trial with the divided clocks
aimed 0.30 ns after ``clk_core``, as in the derivative, brought that pair
to 0.374 ns but a ``clk_div4`` pair to 0.459 ns, so the block's aim of
0.36 ns stays. The fill's effect on it is measured in run fill-10.
