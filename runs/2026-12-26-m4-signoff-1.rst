===================================================================
Run m4-signoff-1: first sign-off of difrx_m4, figures recorded
===================================================================

The first complete layout of the derivative (final DEF a92e59a1, runs
m4-place-1 to m4-route-1) was signed off in the working build with
``make m4-signoff-run SIGNOFF_FLAGS=--record`` at commit d832e08, in 26 min
31 s at 8 threads. The command passed 28 checks and failed drc on TM2.c
alone::

   FAIL  drc          3 of 4 items passed, 1527 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
   SIGNOFF FAIL difrx_m4 (not signed off): 28 passed; failed: drc

TM2.c is the kit's global TopMetal2 density, a rule of the whole chip, as
for the block. Its row for ``difrx_m4`` was added to signoff/pending during
the run (commit 140f334), so later runs give SIGNOFF OPEN. The run wrote the
derivative's 17 figures to runs/signoff.csv, which the ``record`` check of
later runs compares. The main figures are listed below.

.. table::

   ===================================  ====================================
   Check                                Result
   ===================================  ====================================
   setup, func, slow                    0.660 ns (recovery 0.534 ns)
   hold, func, fast                     0.080 ns
   setup, shift and capture, slow       16.003 ns
   hold, shift and capture, fast        0.098 ns
   static drop                          0.042% VDD, 0.038% VSS
   power, workload, typical             20.64 mW (goal 35.0)
   output rate                          15.001 Msps
   die area                             3,315,100 um2 (at most 3,450,000)
   synthesized cells                    34,841
   lines and branches                   98.8%, 97.8%
   mutants (all, control)               30 of 30, 19 of 20
   LVS                                  11 of 11, 159,706 instances
   DRC                                  TM2.c only, 862 rules
   ===================================  ====================================

The command noted the read multicycle path of constraints/m4/func.sdc as
in need of the project's proof or assertion, which the read check of the
derivative's bench runs gives (``make m4-bench m4-read-cases``).

The clock report of the same layout (``make m4-clock-report``) met every
window, with ``clk_core`` 2.336 to 2.510 ns, ``clk_mac`` 2.359 to 2.528 ns,
``clk_div2`` 2.706 to 2.872 ns and ``clk_div4`` 2.746 to 2.849 ns, but the
latency difference between ``clk_div2`` and ``clk_core`` at the registers
that exchange data was 0.486 ns against the limit of 0.5 ns, from
``u_resampler/phase[26]`` (2.826 ns) to ``u_playout/pair_phase[26]`` (2.340
ns). The fill adds about 0.035 ns to that difference (run fill-9 on the
block), which would take it over the limit. Run m4-cts-2 follows from that.
