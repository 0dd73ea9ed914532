=====================================================
Run power-2: power of release 2.0, measured and split
=====================================================

The tables of power-1 were made again by the same scripts from the
sign-off output of run signoff-13 (commit 28cd2bc, 95 register clock
gates), with the activity of the gated RTL (``make activity``) and the
estimate of the gates on the synthesized netlist with power-1's activity
(``make power-plan-gates``), against the base's tables, sign-off output
and layout of power-1 and signoff-11::

   make power-plan-gates POWER_RUN=power-2 POWER_TABLES=build/power-2 POWER_REGISTERS=<power-1 registers.csv> POWER_BASE_...=<signoff-11>
   make power-tables power-cases POWER_RUN=power-2 POWER_RUN_DIR=<signoff-13>/signoff/difrx POWER_DEF=<signoff-13>/flow/results/final.def POWER_TABLES=build/power-2 POWER_BASE_...=<signoff-11>

Each table adds up to the command's 21.996 mW within 1%, as the script
checks, and every bad input of ``make power-cases`` was stopped for its
own reason.

The parts
=========

The command's parts are listed below beside the 2.0 base's (power-1).

.. table::

   ==================  ==========  ==========  ==========
   Part                Base (mW)   2.0 (mW)    Change (mW)
   ==================  ==========  ==========  ==========
   internal            33.137      14.833      -18.304
   switching           10.638      7.151       -3.487
   leakage             0.013       0.012       -0.001
   clock group         11.486      5.873       -5.613
   sequential group    25.328      9.522       -15.806
   combinational       5.644       5.279       -0.365
   macro               1.329       1.322       -0.007
   total               43.787      21.996      -21.791
   ==================  ==========  ==========  ==========

By kind of cell (build/power-2/units.txt), the flops fell from 25.33 to
9.52 mW, the clock tree's buffers from 11.47 to 5.66 mW, the logic from
4.30 to 4.19 mW and the repair and port buffers from 1.35 to 1.09 mW. The
95 register gates draw 0.19 mW.

Clock trees
===========

The clock trees are listed below, with the trunk buffers, the register
gates and the buffers behind them apart (build/power-2/clock_trees.txt).
The flop clock-pin power belongs to the flops above.

.. table::

   ========  =======  ========  =====  ========  =======  ========  ==========  ========
   Tree      Trunk    Trunk mW  Gates  Gates mW  Gated    Gated     Flop clock  Total mW
             buffers                             buffers  buffers   pins mW
                                                          mW
   ========  =======  ========  =====  ========  =======  ========  ==========  ========
   clk_core  435      3.417     71     0.156     822      0.277     4.019       7.873
   clk_mac   84       1.324     8      0.015     48       0.002     1.596       2.941
   clk_div2  55       0.255     8      0.017     110      0.203     0.742       1.225
   clk_div4  72       0.183     8      0.004     40       0.000     0.329       0.521
   total     651      5.179     95     0.192     1,020    0.483     6.686       12.559
   ========  =======  ========  =====  ========  =======  ========  ==========  ========

In the base the trees drew 34.62 mW with the flops' clock pins, now 12.56
mW. 1,020 of the 1,671 tree buffers sit behind a register gate and draw
0.48 mW, since they switch only on enabled edges.

Savings by planned change
=========================

Each planned change is listed below with its measured saving, the base's
power of the gated flops' clock pins and leaf buffers less 2.0's power of
the same flops' clock pins, their gates and the buffers behind the gates
(build/power-2/savings.txt), beside the estimate of specification section
11.3.

.. table::

   ======  ================================  =====  =====  =========  =========  ===========  ==========
   Change  Banks                             Gates  Flops  Base (mW)  2.0 (mW)   Saving (mW)  Estimate
                                                                                              (mW)
   ======  ================================  =====  =====  =========  =========  ===========  ==========
   1       playout registers                 44     2,078  12.611     0.138      12.473       8.50-11.38
   2       sample FIFO entries               16     528    2.780      0.055      2.725        2.09-2.82
   3       reorder buffer                    2      160    0.916      0.145      0.770        0.64-0.86
   4       predictor                         9      595    3.197      0.635      2.562        2.03-2.71
   5       ingress                           8      223    1.441      0.023      1.418        0.93-1.31
   6       resampler, register port, loop    16     788    1.923      0.692      1.232        0.91-1.22
   total                                     95     4,372  22.868     1.688      21.180       15.10-20.29
   ======  ================================  =====  =====  =========  =========  ===========  ==========

No measured saving differs from the high estimate, which counts the leaf
buffers as the measurement does, by more than a quarter of it. The largest
difference is change 1, 1.09 mW (10%) above the estimate, because the
buffers behind the playout's gates switch on 0.003 to 0.2% of the edges,
where the estimate counts one ``sg13g2_buf_2`` on every edge.

The 21.18 mW of the gated flops and their branches is most of the 21.79 mW
saved. The remaining 0.61 mW comes from the hold multiplexers that the
gated banks no longer need (9,518 cells fewer in synthesis, run synth-2),
which shows as 0.11 mW less logic and 0.25 mW less repair, and from the
clock trunks, net of the ECO's early pads.

Gated banks
===========

build/power-2/gated_banks.txt lists each gate with its enable's share of
its clock's edges on the workload, the share that the gate passes in the
sign-off's own activity, and the power of the gate, of the buffers behind
it and of its flops' clock pins. The enables range from 0.000% (the
ingress's malformed counters and the coefficient read data) to 89% (the
resampler's bank and accumulator), and the passed share equals the enable
share within 0.03% for every gate. The predictor's gates, enabled on 11 to
45% of the edges, draw 0.64 mW with their flops and are the largest gated
remainder.

What is left
============

Of the 22.0 mW, the flops draw 9.52 mW, 6.69 mW of it at their clock pins,
mostly the free flops that change on most edges: the predictor's products
and stage counter, the resampler's multiply-accumulate, the reorder
buffer's capture registers and the divider counter. The trunks of the
trees draw 5.18 mW, the logic 4.19 mW, the repair and port buffers 1.09 mW
and the SRAMs 1.32 mW, the coefficient SRAM 1.26 mW of it.
