=========================================
Run signoff-4: whole sign-off, PASS
=========================================

``make -k signoff SIGNOFF_FLAGS=--record`` was run in a fresh clone of
commit c3fc583, with an empty build folder and an empty home folder. It
rebuilt the block from synthesis through the ECO stage to GDS and the
hand-off views, ran the project's own checks and then the whole sign-off on
8 cores, in 45 min 52 s. The sign-off command ended::

   SIGNOFF PASS difrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The ``goals`` check passed with the outline goal of the locked limits (die
area 3,789,815 um2 against at most 3,790,000). The ``record`` check was not
applicable because the run wrote runs/signoff.csv, which is committed with
this record. A rehearsal of the same flow on commit 8ed17c7, whose ECO read
the router's own extraction, also ended in SIGNOFF PASS, with 30 checks and
``record`` compared against the file of signoff-3.

Timing
======

The slack of each mode and corner is listed below, in ns.

.. table::

   =====  ===============  ======  =====
   Mode   Corner           Setup   Hold
   =====  ===============  ======  =====
   func   slow_1p08V_125C  0.422   0.285
   func   typ_1p20V_25C    1.748   0.167
   func   fast_1p32V_m40C  2.456   0.094
   shift  slow_1p08V_125C  15.488  0.393
   shift  typ_1p20V_25C    18.731  0.217
   shift  fast_1p32V_m40C  20.564  0.122
   =====  ===============  ======  =====

The worst setup path in functional mode is the 8 ns bound on ``rst_mac_n``
into its synchronizer, and the worst hold path is a write-data register of
the reorder buffer into an SRAM, from the sign-off timing reports
(timing/func, setup.rpt and hold.rpt)::

   Startpoint: rst_mac_n (input port clocked by clk_mac)
   Endpoint: u_clkrst/u_link_mac_rst_sync/meta$_DFF_PN0_
   Path Group: path delay
                                           7.7640   data required time
                                          -7.3416   data arrival time
                                           0.4225   slack (MET)

   Startpoint: u_rob/write_data[3][9]$_DFFE_PP_
   Endpoint: u_rob/u_ram6/u_macro
   Path Group: clk_mac
                                           1.3170   data required time
                                          -1.4113   data arrival time
                                           0.0943   slack (MET)

In shift, the worst setup path is ``rst_core_n`` into the playout's event
counter (15.488 ns) and the worst hold path is ``s_axis_tvalid`` into the
ingress's first register::

   Startpoint: s_axis_tvalid (input port clocked by scan_clk)
   Endpoint: u_ingress/word_valid$_DFF_PP0_
   Path Group: scan_clk
                                           1.2733   data required time
                                          -1.3957   data arrival time
                                           0.1224   slack (MET)

Clocks
======

The clock report on the final layout, at the slow corner with the
maximum-RC parasitics of the views, is excerpted below (make clock-report,
build/flow/reports/clock_slow.rpt)::

   clock       sinks   min_ns   max_ns  mean_ns  skew_ns  slew_ns      target_ns result
   clk_core     4195    2.423    2.585    2.520    0.162    0.099        2.2-2.7   pass
   clk_mac       580    2.352    2.581    2.544    0.229    0.086        2.2-2.7   pass
   clk_div2      708    2.661    2.782    2.755    0.120    0.086        2.5-3.0   pass
   clk_div4      457    2.689    2.795    2.775    0.105    0.080        2.5-3.0   pass

   crossing              pairs  difference_ns  margin_ns result
   clk_core>clk_div2       533          0.327      0.173   pass
   clk_div2>clk_core        35          0.290      0.210   pass
   clk_core>clk_div4       180          0.289      0.211   pass
   clk_div4>clk_core        13          0.312      0.188   pass

The margin of every clock to its window is listed below, in ns. Every sink
lies at least 0.1 ns inside its window.

.. table::

   ========  ==========  ===========  ==============================
   Clock     Low margin  High margin  Latest sink
   ========  ==========  ===========  ==============================
   clk_core  0.223       0.115        u_rob/capture[7][8]
   clk_mac   0.152       0.119        u_rob/write_enable[0]
   clk_div2  0.161       0.218        u_resampler/acc_q[29]
   clk_div4  0.189       0.205        u_recovery/nco_word[4]
   ========  ==========  ===========  ==============================

Other Figures
=============

The other figures of the run are listed below.

.. table::

   ==========================  ==============================
   Figure                      Value
   ==========================  ==============================
   synthesized cells           44,672 (41,328 logic)
   placed cells                54,503
   utilization                 56.39%, ceiling 65%
   power on the workload       44.2 mW (clock 11.8 mW)
   static drop                 0.062% (0.75 mV)
   router violations, DRC      0, 0 (main and extra rules)
   LVS                         11 of 11 items
   clock-pin slew, typical     61 ps
   lines, branches covered     98.5%, 97.5%
   mutants caught              96.7% (90.0% in control logic)
   output rate                 15.0006 Msps
   ==========================  ==============================

The project's own checks in the same run all passed: the clock report, the
utilization and TopMetal2 checks, the scan shift simulation of all 8
chains (837, 837, 572, 838, 457, 707, 837 and 838 flops), the four-state
simulations of the RTL and of the routed netlist, the reset sweeps (450
points), the CNT_LATE saturation run (65,535 after 65,540 late packets),
the random-start runs (12 of 12), and the recovery loop's settling on the
model (from packets 2,599 and 2,677) and on the RTL (from packets 2,524 and
2,790, within 9.26 ppm after 16 lost packets). Each of these checks also
failed on its bad input in the same run.

What this run does not show is listed here. The static drop is taken with
ideal supplies at the 27 TopMetal1 pin shapes of each rail, so it leaves out
the chip's own grid above the block. Density rules were not checked, and no
metal fill is drawn. The SRAMs are black boxes in DRC and LVS. The
equivalence and rtl checks compare functional mode only, and 320 of 20,488
compare points of rtl rest on 20,000 random cycles. Two mutants of the
sign-off command's draw survive (an SRAM enable stuck at 1 in functional
mode, and the playout's unreset copy of RUN), each with its reason in run
record bench-2. The hand-off views were built in this run, and their checks
(make views-check, make views-cases) passed on the identical layout (final
DEF sha256 8511b76d) in the working build, not in this run.
