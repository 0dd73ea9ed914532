===================================================================
Run signoff-17: whole sign-off of releases 4.0 and 5.0
===================================================================

A clean clone of commit a6d06c4 with an empty build folder, beside the
locked files, ran ``make -k -j2 signoff SIGNOFF_FLAGS=--record``: the
block's part and the derivative's part side by side, each rebuilt from
synthesis with the slot link fix (specification, section 14). It took
74 min 55 s and ended with status 0, so every own check of both levels
passed. The verdicts were::

   SIGNOFF OPEN difrx_m4 (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN difrx (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

drc was open on TM2.c alone in both, under its 'tool:' row; the command's
density deck still holds the block to the chip's TopMetal2 density. The
run recorded its figures (``record``: 17 figures written to
runs/signoff.csv, not compared), since the new layouts move them; the file
is committed with this record. The rebuilt layouts are the block's final
DEF fd84f382 and the derivative's e0e6673f, those of runs flow-3 and
m4-flow-1.

The crossing check passed with the narrowed entries at both levels::

   PASS  crossings    11 of 11 items passed
         unlisted/func: 0 crossings with no [[crossing]] entry

The figures of both levels are listed below, with the own checks' capture
hold between two trees, clock report and link reset timing.

.. table::

   ===================================  ==================  ==================
   Check                                difrx (4.0)         difrx_m4 (5.0)
   ===================================  ==================  ==================
   setup, func, slow                    0.644 ns            0.706 ns
   recovery, func, slow                 0.563 ns            0.558 ns
   hold, func, fast                     0.071 ns            0.073 ns
   setup, shift and capture, slow       15.808 ns           13.886 ns
   hold, shift and capture, fast        0.098 ns            0.047 ns
   capture hold between two trees       0.125 ns            0.051 ns
   link clear arcs, setup slow          0.765 ns            0.814 ns
   link clear arcs, hold fast           0.071 ns            0.073 ns
   toggle order margin, fast            0.811 ns            0.694 ns
   clk_core insertion                   2.345 to 2.511 ns   2.351 to 2.491 ns
   clk_mac insertion                    2.355 to 2.528 ns   2.350 to 2.533 ns
   clk_div2 insertion                   2.726 to 2.846 ns   2.679 to 2.780 ns
   clk_div4 insertion                   2.718 to 2.834 ns   2.667 to 2.778 ns
   latency difference                   0.457 ns            0.400 ns
   static drop, VDD and VSS             0.091%, 0.052%      0.040%, 0.029%
   power, workload, typical             22.18 mW            20.85 mW
   synthesized cells                    35,008              34,771
   lines and branches                   98.8%, 97.8%        98.8%, 97.8%
   mutants (all, control)               29 of 30, 19 of 20  30 of 30, 19 of 20
   output rate                          15.0006 Msps        15.001 Msps
   ===================================  ==================  ==================

The link clear-arc figures are the worst endpoints that the link reset
keeps, none of them on a path from the link synchronizer. The toggle order
margin is the time by which the earliest toggle change that ``rst_mac_n``
causes reaches its synchronizer after ``rst_mac_n`` reaches the link
synchronizer, each less its flop's clock arrival.

Against releases 2.1 and 3.0, the block's hold in shift and capture moved
from 0.101 to 0.098 ns and the derivative's from 0.103 to 0.047 ns, and
the derivative's capture hold between two trees from 0.125 to 0.051 ns, on
``u_playout/packet_tsi[13]`` from ``clk_mac``; both stay positive, with
scan chains and repairs of a new placement. The block's latency difference
rose from 0.416 to 0.457 ns (run flow-3).

CI
==

``.ci/run`` passed on clean clones with an empty HOME at commit a5d8957
(11 min 28 s) and at commit 740b2b0 (10 min 48 s), with the two new bench
cases (link_reset and link_ignored) in ``make bench-cases``.

Not run
=======

The release runs (``--release``) of the two configurations, which fail on
TM2.c as in runs release-7 and m4-release-1. The fill's effect on timing
is measured outside the whole sign-off, in runs fill-10 and m4-fill-3.
